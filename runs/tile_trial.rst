T1: first tile placement
========================

At the time the committed tile synthesis failed on the partition black
box, so this run placed a tile netlist synthesized outside the committed
flow from the RTL of b627479 with the partition's abstract from P1. Its
figures decided an RTL change only.

::

   PLACE worst setup slack at the slow corner -1137 ps   (test ports free)
   core clock alone: -80.6 ps, out_tready -> u_stream_out head_valid_q

Diagnosis. The -1137 ps path runs from ``presetn`` through the test-mode
reset bypass to ``pready`` and exists only with ``test_mode`` free; the
func SDC holds ``test_mode`` at 0, so it is not a functional path. From
T2 on the placement report times each mode with its own SDC.

The functional miss was ``out_tready``: it had 500 ps of outside delay and
drove the FIFO pops of all four lanes, the credit flops and four clock-gate
enables (91 register pins), which took about 10 levels once buffered.

Fix (a4fc6b0). ``out_tready`` now only steers the port register and a spare
register behind it; the FIFO pop sees registered state alone. From
``out_tready`` the logic is 3 levels to 13 register pins. The cost is 513
flops. The bench's codeword_cycles stayed at 3,348.
