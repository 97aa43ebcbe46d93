Ainslie-AFFT interface
======================

The tile ``afft_tile`` encodes rows of 1,024 coefficients over GF(2^64) into
codewords of 4,096 symbols (rate 1/4). Rows enter on a 256-bit AXI4-Stream,
codewords leave on a 512-bit AXI4-Stream, and software controls the tile over
APB on its own clock. This note gives everything that is seen at the ports and
in the registers. The arithmetic (field, bases, evaluation points) is in the
specification, and the reference model in ``model/`` computes every codeword
from a row and a twiddle table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz (10 ns in shift mode)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to everything
   * - ``pclk``
     - in
     - APB clock, 200 MHz (10 ns in shift mode), asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to everything

Each reset is sampled by a two-stage synchronizer in its own clock domain, for
assertion as well as release, so every port handshake changes only after an
edge of its own clock. While a reset is low, and until the logic behind a port
has left reset, that port accepts no transfer.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` falls
     - ``in_tready`` and ``out_tvalid`` are low from the fourth ``clk`` edge after
       the fall at the latest. Every row in the tile (input buffer, Taylor
       engine, partitions, output FIFO) is discarded. ``CTRL.ENABLE`` and
       ``ERROR`` clear. The twiddle tables keep their contents.
   * - ``rst_n`` rises
     - The core leaves reset on the fifth ``clk`` edge after the rise at the
       latest and the port gates reopen one edge after that. The tile is
       disabled, so ``in_tready`` stays low until software sets
       ``CTRL.ENABLE``.
   * - ``presetn`` falls
     - ``pready`` is held low from the fourth ``pclk`` edge after the fall at
       the latest. An APB access in progress is abandoned. The APB holding
       registers (``TWIDDLE_LOW``, ``TWIDDLE_HIGH``, sensor result) clear. The
       core keeps running with its enable and errors unchanged. A sensor
       conversion that is running, or that the APB logic starts before the
       reset reaches it (at power-up too), finishes on its own and its result
       is dropped: ``SENSOR_RESULT`` reads 0 and ``STATUS.SENSOR_BUSY`` is low
       until the next request.
   * - ``presetn`` rises
     - APB accesses are accepted from the sixth ``pclk`` edge after the rise.
       An access started earlier waits, with ``pready`` low, until then.

Minimum reset lengths:

- ``rst_n`` low for at least 40 ns. That covers the core synchronizer and
  reset tree (8 ``clk`` cycles) and lasts 8 ``pclk`` cycles, so that the APB
  side sees the core reset through its synchronizer (3 ``pclk`` cycles) and a
  pending core access ends with ``pslverr`` before the core leaves reset.
- ``presetn`` low for at least 200 ns (40 ``pclk`` cycles). That covers a
  sensor conversion already started (at most 32 ``pclk`` cycles), which the
  sensor finishes on its own, and the core's view of the APB handshake
  (3 ``clk`` cycles).

A write whose handshake is cut by either reset may or may not take effect.
Its access ends with ``pslverr`` when only the core is reset, and is simply
abandoned when the APB side is reset.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``in_tdata[255:0]``
     - in
     - four coefficients, ``in_tdata[64k+63:64k]`` is coefficient ``4p+k`` of beat ``p``
   * - ``in_tvalid``
     - in
     - AXI4-Stream valid
   * - ``in_tlast``
     - in
     - last beat of a row, expected on beat 255
   * - ``in_tready``
     - out
     - AXI4-Stream ready

A row is 256 beats (1,024 coefficients, lowest degree first) in the external
polynomial basis. A beat is taken on a ``clk`` edge where ``in_tvalid`` and
``in_tready`` are both high. ``in_tready`` can fall at any time, because the
two row buffers can both be full.

Framing. The tile counts beats from 0. Where the source and the count
disagree, the tile realigns to the source:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``in_tlast`` on beat 255
     - normal row, encoded
   * - ``in_tlast`` on beat k < 255 (early)
     - the partial row is discarded, ``ERROR.EARLY_LAST`` is set, and the
       next beat is beat 0 of a new row
   * - beat 255 without ``in_tlast`` (missing or late)
     - the row is discarded, ``ERROR.MISSING_LAST`` is set, and every later
       beat up to and including the next beat with ``in_tlast`` is discarded;
       the beat after that is beat 0 of a new row

The core sets the bit in ``ERROR`` within three ``clk`` cycles of the
offending beat. A discarded row produces no codeword. After a core reset in
the middle of a row the tile starts at beat 0 while the source may still be
sending the old row: the source's ``in_tlast`` then comes early, and the rule
above drops the rest of the old row.

Enable. ``in_tready`` is high only while the tile is enabled, or while a row
that was started before the tile was disabled is still arriving. Clearing
``CTRL.ENABLE`` in the middle of a row accepts that row to its end (its
``in_tlast`` beat, or the end of a discard), then lowers ``in_tready``. Every
accepted row is encoded and drained whatever the enable does. The tile is
idle when no row remains anywhere, from the input buffer to the output FIFO,
and no row or discard is being received. The core's idle flag rises within
six ``clk`` cycles of the last output beat, or of the ``in_tlast`` that ends a
dropped row.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``out_tdata[511:0]``
     - out
     - two symbols of each coset, see below
   * - ``out_tvalid``
     - out
     - AXI4-Stream valid
   * - ``out_tlast``
     - out
     - beat 511 of a codeword
   * - ``out_tready``
     - in
     - AXI4-Stream ready

A codeword is 512 beats. Symbol ``k`` of the codeword is the row polynomial
evaluated at the point whose Cantor coordinates are the bits of ``k``
(``k = 1024c + j`` for coset ``c``). Beat ``p`` carries symbols ``2p`` and
``2p+1`` of every coset:

.. list-table::
   :header-rows: 1

   * - bits
     - symbol
   * - ``out_tdata[128c+63:128c]``
     - ``1024c + 2p``
   * - ``out_tdata[128c+127:128c+64]``
     - ``1024c + 2p + 1``

Symbols are in the external polynomial basis. Codewords leave in the order in
which their rows were accepted. ``out_tvalid`` can be low between beats.
Once ``out_tvalid`` is high, ``out_tdata`` and ``out_tlast`` hold until the
beat is taken. ``out_tready`` may stay low for any time, during a drain
too: the partitions stop sending and no symbol is lost.

Throughput. With ``in_tvalid`` and ``out_tready`` held high, successive
``out_tlast`` beats are at most 3,400 ``clk`` cycles apart.

APB
---

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - APB control
   * - ``paddr[11:0]``
     - in
     - byte address; bits 1:0 must be zero
   * - ``pwdata[31:0]``
     - in
     - write data
   * - ``prdata[31:0]``
     - out
     - read data, valid in the cycle where ``pready`` is high
   * - ``pready``
     - out
     - wait states while low
   * - ``pslverr``
     - out
     - error response, valid in the cycle where ``pready`` is high

Accesses follow APB3 (setup phase, access phase, wait states while ``pready``
is low). ``pslverr`` is returned in these cases, and the write has no effect
except where the table says otherwise:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - address not in the map, or ``paddr[1:0]`` not zero
     - ``pslverr``, read data 0
   * - write to a read-only register
     - ``pslverr``
   * - write to ``CTRL``, ``ERROR`` or ``TWIDDLE_WRITE`` that starts while
       ``STATUS.CORE_RESET`` reads 1
     - ``pslverr``, no effect
   * - write to ``CTRL``, ``ERROR`` or ``TWIDDLE_WRITE`` cut by a core reset,
       that is pending, or started, before ``STATUS.CORE_RESET`` reads 1 (up
       to about 21 ns after ``rst_n`` falls)
     - ``pslverr``, and the write may have taken effect
   * - ``TWIDDLE_WRITE`` while the tile is enabled or not idle
     - ``pslverr``, no table changes
   * - ``SENSOR_REQUEST`` write while a conversion is running
     - ``pslverr``, the running conversion goes on

Writes to ``CTRL``, ``ERROR`` and ``TWIDDLE_WRITE`` are carried to the core by
a request and acknowledge handshake, so their access has wait states (at most
four). Every other access completes in its first access cycle. Reads never
wait and never fail for a core reset: they return status synchronized into
``pclk``, which lags the core by at most three ``pclk`` cycles.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - [0] ``ENABLE``. A write sets the core's enable; a read returns the
       core's enable.
   * - 0x004
     - ``STATUS``
     - ro
     - see fields
     - [0] ``ENABLED`` (same as ``CTRL.ENABLE``), [1] ``IDLE``, [2]
       ``CORE_RESET`` (the core is in reset), [3] ``SENSOR_BUSY``
   * - 0x008
     - ``ERROR``
     - rw1c
     - 0
     - [0] ``EARLY_LAST``, [1] ``MISSING_LAST``, [2] ``COSET`` (a partition
       saw a malformed broadcast). Sticky; writing 1 to a bit clears it.
   * - 0x010
     - ``TWIDDLE_LOW``
     - rw
     - 0
     - bits 31:0 of the next table entry
   * - 0x014
     - ``TWIDDLE_HIGH``
     - rw
     - 0
     - bits 63:32 of the next table entry
   * - 0x018
     - ``TWIDDLE_WRITE``
     - wo, reads 0
     - 0
     - [5:0] ``ENTRY``, [11:8] ``COSETS`` (one bit per coset). A write stores
       ``{TWIDDLE_HIGH, TWIDDLE_LOW}`` at ``ENTRY`` of each selected coset's
       table.
   * - 0x020
     - ``SENSOR_REQUEST``
     - rw
     - 0
     - [1:0] ``SELECT`` (0 temperature, 1 core supply, 2 sensor supply VDDA,
       3 reserved: it runs a conversion like the others, whose ``CODE`` has
       no meaning). A write starts a conversion; a read returns the last
       ``SELECT``.
   * - 0x024
     - ``SENSOR_RESULT``
     - ro
     - 0
     - [11:0] ``CODE``, [16] ``VALID``, [21:20] ``SELECT`` of the result.
       ``VALID`` clears when the next conversion starts.
   * - 0x0FC
     - ``ID``
     - ro
     - 0x4146_0001
     - tile identifier

Bits not listed read 0, and writes to them are ignored.

Twiddle tables. Each partition has its own table of 55 entries (0 to 54) of
64 bits in the internal basis; the specification gives their values for
each coset, and entries 55 to 63 are unused but writable. A table write is
allowed only while the tile is disabled and idle, so it never meets an FFT
reading the table. Entries keep their values through both resets and are
unknown after power-up and after scan test, so software loads all 55 entries
of every coset before the first row.

Sensor. ``SENSOR_REQUEST`` starts one conversion of the selected quantity.
``STATUS.SENSOR_BUSY`` is high from the write until the result is in
``SENSOR_RESULT`` with ``VALID`` set, at most 32 ``pclk`` cycles later.

Where requests meet
-------------------

Every place where two requests can reach one register, memory or handshake
in the same cycle, or cross each other, is listed here with its outcome. The
last column names the RTL that decides it. Normal traffic comes first, then
resets.

Registers shared by APB and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB carries one access at a time, so two APB accesses never meet. The
meetings are between an APB access and the core, which holds the enable,
the errors and the twiddle tables.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - RTL
   * - ``CTRL`` write while rows arrive
     - The core applies the new enable when its request synchronizer has seen
       the request. After a clear, a row whose first beat is taken up to one
       ``clk`` edge later is still a started row, and every started row is
       accepted to its end, encoded and drained. After a set, the first beat
       can be taken on the second ``clk`` edge after the core applies it.
     - ``afft_control`` ``enable_q``; ``afft_stream_in`` ``ready_q`` is
       registered from ``accept_rows``
   * - ``CTRL``, ``STATUS`` or ``ERROR`` read after a ``CTRL`` or ``ERROR``
       write
     - The write completes only after the core has applied it, and the
       acknowledge and the status cross by synchronizers of equal depth, so
       every read that starts after the write completes returns the new
       enable. An ``ERROR`` read that starts after a W1C write completes
       returns the bit cleared, unless a new error of that kind has been
       raised since.
     - ``afft_control`` ``ack`` rises with ``enable_q`` and ``errors_q``;
       ``afft_apb`` ``u_ack_sync``, ``u_status_sync``
   * - ``ERROR`` write of 1 to a bit and a new error of that kind in the same
       ``clk`` cycle
     - The new error wins, the bit stays set.
     - ``afft_control`` ``errors_q <= (errors_q & ~error_clear) | error_set``
   * - ``ERROR`` read while an error is raised
     - Each bit is exact on its own and at most three ``pclk`` cycles old, so
       a read can miss an error raised in the last few cycles. It is seen on
       the next read.
     - ``afft_apb`` ``u_status_sync``
   * - ``TWIDDLE_WRITE`` while the tile is enabled or not idle (a run)
     - ``pslverr``, no table changes. The core checks ``enable_q`` low and
       ``idle_q`` high in the cycle in which it acts on the request.
     - ``afft_control`` ``twiddle_allowed``, ``ack_ok``
   * - ``TWIDDLE_WRITE`` that is allowed, then ``CTRL.ENABLE`` set
     - The table write reaches every selected partition two ``clk`` edges
       after the core acts, before the acknowledge has crossed back, so it is
       always in the table before the enable can be set. No row can reach a
       partition between the check and the write, because a disabled, idle
       tile keeps ``in_tready`` low.
     - ``afft_control`` ``cfg_valid``; ``afft_coset`` ``cfg_valid_q``
   * - ``TWIDDLE_LOW`` or ``TWIDDLE_HIGH`` written right after a
       ``TWIDDLE_WRITE``
     - Free order. ``TWIDDLE_WRITE`` copies both holding registers when its
       access starts and holds the copy until the core acknowledges, so later
       writes change only the next entry.
     - ``afft_apb`` ``req_twiddle``
   * - A core write while the previous request's acknowledge is still high
       (after an APB reset cut that request)
     - The new request is raised only when the old acknowledge has fallen, so
       the core never takes one request for another. The access waits.
     - ``afft_apb`` ``req <= ~ack_sync``

Sensor
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - RTL
   * - ``SENSOR_REQUEST`` write while a conversion runs
     - ``pslverr``. ``SELECT`` keeps its value and the running conversion goes
       on.
     - ``afft_apb`` ``local_error``
   * - ``SENSOR_RESULT`` read while the result arrives
     - A read returns the registers as they were at the start of its access.
       ``CODE``, ``VALID`` and ``SELECT`` change on one ``pclk`` edge, so a
       read returns either the previous state or the whole new result, never
       a mix. Poll until ``VALID`` is 1.
     - ``afft_apb`` ``prdata`` loaded on ``start``; result registers
   * - ``SENSOR_RESULT`` read after a new ``SENSOR_REQUEST``
     - ``VALID`` reads 0 from the completion of the request until the new
       result is stored. ``STATUS.SENSOR_BUSY`` is 1 over the same time.
     - ``afft_apb`` ``result_valid``, ``sensor_busy``
   * - ``valid`` from the sensor while no conversion is expected
     - Ignored. Only a conversion that the APB logic started is stored.
     - ``afft_apb`` ``sensor_busy && sensor_valid``

Streams and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - RTL
   * - A new row while both row-buffer halves are full
     - ``in_tready`` stays low until the Taylor engine releases a half. The
       first beat of a row is taken no earlier than the fifth ``clk`` edge
       after the previous beat with ``in_tlast``.
     - ``afft_stream_in`` ``start_allowed``, ``SETTLE_CYCLES``;
       ``afft_row_buffer`` ``wr_ready``
   * - Row commit and Taylor release in the same cycle
     - Both take effect, on different halves. A half is never written and read
       in one cycle.
     - ``afft_row_buffer`` ``full``, assertions on ``fill_half`` and
       ``read_half``
   * - ``out_tready`` low during a drain
     - The port register holds its beat, the beat behind it waits in the spare
       register, and the FIFOs stop returning credits, so the partitions stop
       sending. No symbol is lost or repeated. The next row's load waits for
       the drain to end.
     - ``afft_stream_out`` ``advance``, ``spare_load``
   * - Result credit returned and a new result beat in the same cycle
     - Both count. A partition may spend a credit in the cycle in which it
       arrives. The top returns a credit one cycle after the beat leaves its
       FIFO, and a beat never arrives at a full FIFO entry.
     - ``afft_coset_drain``
       ``credits <= credits - issue + credit``; ``afft_stream_out``
       ``credit_q``, ``a_no_overflow``
   * - Beat arriving in a FIFO and the head leaving it in the same cycle
     - Both take effect, on different entries.
     - ``afft_stream_out`` ``write_select``, ``read_select``

Memories
~~~~~~~~

A read of the word that is written in the same cycle is undefined on the
register files (the models return X). The design never does it.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - memory
     - outcome
     - RTL
   * - Row buffer, two single-port 256 x 256 halves
     - The stream writes the fill half, the Taylor engine reads the other.
       They never share a half in a cycle.
     - ``afft_row_buffer`` assertions
   * - Taylor intermediates, two single-port 256 x 256
     - Each pass reads one and writes the other, and passes run one after
       another, so neither is read and written in one cycle.
     - ``afft_taylor`` assertions on ``intermediate_read`` and
       ``intermediate_write``
   * - Coefficient banks, eight 128 x 64, one read and one write port each
     - A bank may be read and written in one cycle, never at one address. In
       natural order a stage reads a word at least 122 cycles after the stage
       before wrote it, the FFT reads a word at least 128 cycles after the
       load wrote it, and the drain reads a symbol at least 250 cycles after
       its last write-back. Load, FFT and drain never overlap, so their writes
       and reads never share a port.
     - ``afft_coset`` ``a_port_collision``, ``a_write_source``
   * - Twiddle table, 64 x 64, one read and one write port
     - A table write reaches a partition only while the tile is disabled and
       idle, when the stage caches are not fetching, so a write never meets
       a read.
     - ``afft_control`` ``a_twiddle_quiet``; ``afft_twiddle``
       ``fetch_active``

Partition ports
~~~~~~~~~~~~~~~

The top never produces the cases below the first row. The partition still
gives them a defined outcome, which its own bench checks (``+test=malformed``).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - RTL
   * - Broadcast row to a partition and its previous row still in the FFT or
       drain
     - Cannot happen. The top starts a row only when all four partitions have
       reported busy and then idle again after the previous one.
     - ``afft_control`` ``broadcast_state``
   * - ``bc_valid`` while the partition is busy
     - The beat is dropped and ``coset_error`` pulses, which sets
       ``ERROR.COSET``.
     - ``afft_coset_load`` ``error``
   * - ``bc_first`` while a row is loading
     - The short row is dropped, a new row starts with this beat, and
       ``coset_error`` pulses.
     - ``afft_coset_load`` ``accept_first``
   * - ``bc_valid`` without ``bc_first`` while no row is loading
     - The beat is dropped and ``coset_error`` pulses.
     - ``afft_coset_load`` ``accept_next``

Resets during traffic
~~~~~~~~~~~~~~~~~~~~~

The reset table under Clocks and resets gives the full effect of each reset.
Where a reset meets traffic:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - requests
     - outcome
     - RTL
   * - ``rst_n`` during an input row
     - ``in_tready`` falls before any logic behind it resets, so no beat is
       taken and then lost. After the reset the tile counts the next beat as
       beat 0, and the source's remaining beats end in an early
       ``in_tlast``, which drops them.
     - ``afft_reset_sync`` ``port_enable``; ``afft_stream_in``
   * - ``rst_n`` during an output codeword
     - ``out_tvalid`` falls before the output logic resets. The beats already
       taken stay with the consumer, no ``out_tlast`` follows for that
       codeword, and the next codeword starts at its beat 0. A consumer that
       is not reset with ``rst_n`` receives the cut beats and the next
       codeword as one packet of more than 512 beats, which it must drop.
     - ``afft_reset_sync`` ``port_enable``; ``afft_stream_out``
   * - ``rst_n`` during an APB write to ``CTRL``, ``ERROR`` or
       ``TWIDDLE_WRITE``
     - The access ends with ``pslverr``. The write may or may not have taken
       effect. The enable and errors are cleared by the reset either way, and
       a twiddle entry may have been written.
     - ``afft_apb`` ``pending`` and ``core_in_reset``
   * - APB access while ``STATUS.CORE_RESET`` reads 1
     - Reads complete normally. Writes to ``CTRL``, ``ERROR`` and
       ``TWIDDLE_WRITE`` that start while it reads 1 end with ``pslverr``
       and no effect. The other registers are written as usual.
     - ``afft_apb`` ``core_write`` with ``core_in_reset``
   * - APB access in the first cycles after ``rst_n`` rises
     - Reads complete. Core writes end with ``pslverr`` until the APB side
       sees the core out of reset, at most three ``pclk`` edges later.
     - ``afft_apb`` ``u_core_reset_sync``
   * - ``presetn`` during a core write
     - The access is abandoned and the request falls. The core acts on the
       request if its synchronizer had already seen it, so the write may or
       may not take effect. The held fields have no reset and stay stable
       while the core may still sample them.
     - ``afft_apb`` held request fields
   * - ``presetn`` during a sensor conversion
     - The conversion finishes and its result is dropped. With ``presetn``
       shorter than its minimum length, that result could be stored as the
       result of the next request, which is why the minimum covers a whole
       conversion.
     - ``afft_apb`` sensor block

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in test modes: resets come straight from ``rst_n`` and
       ``presetn``, bypassing their synchronizers; 0 in functional mode
   * - ``scan_in[20:0]``
     - in
     - chain inputs
   * - ``scan_out[20:0]``
     - out
     - chain outputs; tied low until the chains are stitched

Chains 0 to 3 are the top's core chains, chain 4 is the APB chain, and chains
``5 + 4c`` to ``8 + 4c`` run through partition ``c``.

Partition ports
---------------

``afft_coset`` is placed four times. Every functional port is registered on
both sides of the boundary. ``clk``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` are not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset tree
   * - ``bc_valid``
     - in
     - broadcast beat valid
   * - ``bc_first``
     - in
     - beat 0 of a row
   * - ``bc_data[255:0]``
     - in
     - four subspace-basis coefficients, ``bc_data[64k+63:64k]`` is
       coefficient ``4w+k`` of beat ``w``
   * - ``cfg_valid``
     - in
     - twiddle table write strobe
   * - ``cfg_addr[5:0]``
     - in
     - table entry
   * - ``cfg_data[63:0]``
     - in
     - table value, internal basis
   * - ``res_valid``
     - out
     - result beat valid
   * - ``res_last``
     - out
     - beat 511 of the coset's share of a codeword
   * - ``res_data[127:0]``
     - out
     - ``res_data[63:0]`` is symbol ``2p``, ``res_data[127:64]`` symbol
       ``2p+1``, external basis
   * - ``res_credit``
     - in
     - one pulse returns one credit
   * - ``coset_idle``
     - out
     - no row in the partition
   * - ``coset_error``
     - out
     - one-cycle pulse: a broadcast beat arrived while the partition was busy
       or a row had the wrong beat count
   * - ``scan_en``, ``test_mode``
     - in
     - as at the tile
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the partition's four chains

Broadcast. A row arrives as 256 beats with ``bc_first`` on beat 0, normally
on consecutive cycles. The partition takes it only while idle; it then runs
the FFT and drains the result.

Result flow control. The partition starts with ``CREDITS`` credits (10), spends
one for every result beat and gets one back for every ``res_credit`` pulse.
The top returns a credit when it removes that beat from its output FIFO.
