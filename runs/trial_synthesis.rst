S1: trial synthesis of both levels
==================================

ORFS synthesis at the slow corner with LVT flops and clock buffers, LVT and
RVT logic, no adder map and no ABC area recovery, run on the RTL of commit
f4f64ce (partition at 97d9cf6, tile glue at b627479). The tile was first
synthesized with the partition as a black box inside ORFS, which failed once
the partition's LEF existed; since fbcb0e8 it reads a port-only stub.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - plan
     - size limit (1.5 x locked cells)
   * - afft_coset
     - 35,838 (35,829 standard, 9 register files)
     - 4,703
     - about 26,000
     - 78,000
   * - afft_tile, own logic
     - 38,909 (38,900 standard)
     - 12,197
     - about 16,000 plus 5,000 FIFO flops
     - 48,000
   * - all levels
     - 182,216 standard cells
     - 31,009
     - about 120,000
     -

The counts above are from the netlists that P2 and T2 placed; the first
partition run gave 35,966 cells before the RTL settled.

BUTTERFLIES stays at 2. One butterfly per partition would take 5,888 cycles
per row against the 3,400-cycle codeword, so 1 cannot meet the throughput
target. Of the partition, the two GF(2^64) multipliers are about 16,400
cells, the two output basis changes about 4,000 and the twiddle caches 1,280
flops. In the tile, the output FIFOs and the output stage hold about 5,700
flops and the Taylor engine about 3,800.

SLVT was offered once: ABC put 39.4% of the partition's cells on it, over the
35% limit, for 46 ps. It is left out of synthesis and kept for timing repair.

Not run: equivalence and the sign-off size check on these netlists.
