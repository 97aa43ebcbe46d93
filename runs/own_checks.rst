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
   * - ``checks/scan_shift`` (``make own-scan_shift``)
     - partition netlist with SI of the 600th flop of chain 2 cut
     - ``scan_shift FAIL afft_coset: chain 2: net _03188_ after 599 flops
       reaches 0 chain elements instead of one``, exit 2
   * - ``checks/scan_shift``
     - the same flop with SE tied low
     - ``X or Z on 1240 of 1240 cycles`` on chain 2 and ``1 of 4 chains do
       not flush (2)``; under the tile, ``4 of 21 chains do not flush (7,
       11, 15, 19)``
   * - ``checks/flat_timing`` (``make own-flat-timing``)
     - copy of the shift SDC with a 1 ns ``clk`` period
     - ``shift slow setup WNS -5775.9 ps ... 3487 endpoints failing FAIL``
       and ``FLAT TIMING FAIL``
   * - ``checks/flat_timing`` (``make own-insertion``)
     - limit lowered to 1,500 ps on a netlist without a tile tree
     - ``(limits 1500 and 2000 ps) FAIL``, ``FLAT INSERTION FAIL``, exit 2
   * - ``checks/flat_timing``
     - no sign-off run yet
     - ``missing input build/signoff/afft_tile/layout/final.v`` and ``did
       not finish FAIL`` for every session
   * - ``checks/layout`` (``make own-slvt``)
     - partition with 45% of its cells swapped to SLVT
     - ``FAIL slvt_afft_coset: 45.0% SLVT`` and ``FAIL slvt_flat: 36.4%
       SLVT``
   * - ``checks/layout`` (``make own-keepout``)
     - a ``clk`` wire on M5 across the keep-out; a sensor net leaving the
       corridor on M4; another net's via in the corridor; a flop moved into
       the keep-out
     - ``FAIL keep_out_signal_shapes`` for the first three and ``FAIL
       keep_out_cells: 1 instances in the keep-out`` for the last; a sensor
       net's via inside the corridor passes
   * - ``checks/layout`` (``make own-utilization``)
     - buffers upsized, a partition pin 5 nm off track, ``u_coset3`` 24 nm
       low, an SRAM 1 um west, a stream pin 1 nm off track
     - ``FAIL partition_utilization: 58.72%``, ``FAIL partition_pins``,
       ``FAIL partitions``, ``FAIL sram_channels: 12.982 um``, ``FAIL
       tile_pins``
   * - ``checks/layout`` (``make own-ir``)
     - hand-made reports with a partition drop of 0.62%, a tile drop of
       1.88%, VDDA missing and VSS fed at the pins
     - fails those four, and the per-bump power of the hand-made solver
       files (``worst 6.716 mW``)

Inputs for the last four rows were modified copies under build/, not
committed.

The partition's floorplan check also failed on the real netlist in run P1
(utilization 48.0% at placement, outside the band of 40% to below 48% then
set), which led to the resize of R3-1; the band is now 40 to 46%.

The tile pin rule followed the floorplan in run T4: the input stream now
enters under the row channel, and against the old rule (within 60 um west of
the spine axis) the T4 layout failed ``tile_pins`` with 259 of 903 ports
(``in_tdata[0] M7 (87.936, 0.000)`` first). The rule now requires the input
pins between the two row-buffer halves; the same layout passes it. A copy
of the T4 layout with ``in_tdata[0]`` moved 40 um east, over the near half
(a whole number of M7 pitches, so still on track), fails it:
``FAIL tile_pins: 1 of 903 ports off their edge, layer or band, or off
track: in_tdata[0] M7 (127.936, 0.000)`` (copy under build/, not
committed).
