Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to show that
it can fail. None of these inputs is committed or switched on by default.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``model/test_model.py``
     - ``--fault bank`` (bank matrix column c7 = 001)
     - ``FAIL bank_mapping: ... 8192 conflicts, first: butterfly read cycle
       768 indices [0, 128, 1, 129] banks [0, 1, 1, 0]``, exit 1
   * - ``model/test_model.py``
     - ``--fault twiddle`` (bit 0 of entry 12 of coset 1 flipped)
     - ``twiddle_table`` fails with 128 mismatches and
       ``fft_against_direct`` fails for both random rows, exit 1
   * - ``tests/four_state.sh``
     - ``+no_apb_reset`` (``presetn`` never asserted)
     - ``pready unknown in 34 of 34 samples from pclk edge 6`` and the same
       for ``pslverr``; ``FAIL four_state_tb: 2 of 6 outputs unknown after
       reset``, exit 1
   * - ``tests/check_floorplan.tcl``
     - copy of the placed partition with ``u_bank3.u_macro`` turned R180
     - ``FAIL macro_orientation: ... u_bank3.u_macro R180``, with
       ``macros_flush`` and ``utilization`` failing too; exit 1
   * - ``tests/sram_model_tb.sv``
     - the stock register-file behaviour (write ORed into the word)
     - fails the overwrite case (0x5 overwritten with 0x2 must read 0x2)

The partition's floorplan check also failed on the real netlist in run P1
(utilization 48.0% at placement, outside the band of 40% to below 48% then
set), which led to the resize of R3-1; the band is now 40 to 46%.
