Ainslie-AFFT integration notes
==============================

Ainslie-AFFT is a Reed-Solomon encoder tile, rate 1/4 over GF(2^64), placed
16 times on the proof accelerator. Rows of 1,024 coefficients arrive on a
256-bit AXI4-Stream and codewords of 4,096 symbols leave on a 512-bit
AXI4-Stream, both at 1.0 GHz, and software controls the tile over APB on its
own clock. The tile is 360 x 298 um. It contains four copies of the hardened
partition ``afft_coset`` and the thermal and voltage sensor as a black box.
What is seen at the ports and registers is specified in *Ainslie-AFFT
interface*, and the design in *Ainslie-AFFT specification*.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - ``afft_tile``
     - ``afft_coset``
     - ``thermal_voltage_sensor``
   * - GDS
     - yes, with the sensor cell left empty
     - yes
     - from the sensor's owners
   * - LEF
     - yes
     - yes
     - yes
   * - Liberty
     - slow, fast, typical
     - slow, fast, typical
     - ss, tt, ff
   * - Verilog
     - netlist
     - netlist
     - stub with ports only, and a behavioural model
   * - SPEF
     - yes
     - yes
     -
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
     -

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layers
   * - input stream
     - ``in_tdata[255:0]``, ``in_tvalid``, ``in_tlast``, ``in_tready``
     - south, just west of the middle (x 180 um)
     - M5, M7
   * - output stream
     - ``out_tdata[511:0]``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - south, just east of the middle
     - M5, M7
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - west, y 40 to 88 um
     - M4
   * - clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - west, top of the group
     - M4
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - west
     - M4
   * - supply
     - ``VDD``, ``VSS``, ``VDDA``
     - bumps over the tile
     - M9

Both streams lie within 60 um of the middle of the south edge, so the router
that serves the tile should face that point.

Clocks and resets
-----------------

- ``clk`` runs at 1.0 GHz, and at 100 MHz in shift mode. Insertion from the
  tile's ``clk`` pin to any flop or SRAM clock pin is at most 595 ps at SS
  (the tile's budget is 550 ps), and skew is at most 100 ps. The tile matches
  its neighbours on the shared clock grid, so ``clk`` must reach our pin in
  step with theirs.
- ``pclk`` runs at 200 MHz, and at 100 MHz in shift mode. It is asynchronous
  to ``clk`` and has no insertion limit.
- ``rst_n`` and ``presetn`` are active low and may change at any time. Each is
  synchronized inside the tile, either can be asserted alone, and their
  minimum lengths are in the interface note.

Power
-----

- VDD and VSS come from bumps in a checkerboard over the whole tile, on its
  M9 mesh. The pitch is at most 22.4 um at the planned 3.5 W/mm^2 over the
  partitions and is fixed from the first workload power.
- VDDA is a separate net at core voltage for the sensor, 0.5 mW, fed from its
  own bump at the centre of the tile. It must not be joined to VDD in the
  chip's grid.
- Static IR drop is at most 2% per rail inside the tile, VDDA included,
  counted from the bumps. The chip must deliver the supply at the bumps.

Port budgets
------------

Budgets are outside delays, counted from the mean clock arrival at the tile's
port registers. A neighbour whose insertion delay matches ours therefore
sees exactly these figures, and one with more insertion loses the
difference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - input stream, both directions
     - ``clk``
     - 400 ps
     - 400 ps
   * - output stream, both directions
     - ``clk``
     - 500 ps
     - 500 ps
   * - APB, both directions
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 4 on ``pclk``)
     - 300 ps
     - 6 ns

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``pclk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

In ``test_mode`` both resets bypass their synchronizers, so the tester drives
the reset trees directly. The tile has 21 scan chains. Chains 0 to 3 run on
``clk`` in the top, chain 4 on ``pclk``, and chains ``5 + 4c`` to ``8 + 4c``
through partition ``c``.

Not yet delivered
-----------------

The first layout is placement only. Routing, the tile GDS, SPEF, the tile's
Liberty and netlist from the routed design, flat timing with extracted
parasitics and sign-off come later. The partition abstract that exists now is
written from the placed partition with estimated parasitics. The SRAM Liberty
views are typical only, so every timing figure through an SRAM is an estimate
that carries a 10% derate.
