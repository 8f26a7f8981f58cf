Interface
=========

This chapter defines what is seen at the ports of ``soest_tex`` and of the
``sector`` partition: signals, word formats, the configuration register map,
the test access port, and the outcome wherever two requests can meet on one
address or resource. Arithmetic is given bit-exactly in
:doc:`specification`. Every valid/ready port transfers a word in a cycle in
which both ``valid`` and ``ready`` are high at the rising edge of the port's
clock. ``valid`` may not fall, and ``data`` may not change, until the word is
taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 136 MHz (7.352 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``trk_clk``
     - in
     -
     - outer-track clock, 127 MHz (7.874 ns), asynchronous to ``clk``
   * - ``trk_rst_n``
     - in
     - async
     - track-port reset, active low
   * - ``strip{S}_{u,v}_valid``
     - in
     - ``clk``
     - strip link word valid, sector S = 0 to 3, side u or v
   * - ``strip{S}_{u,v}_ready``
     - out
     - ``clk``
     - strip link ready, registered
   * - ``strip{S}_{u,v}_data[31:0]``
     - in
     - ``clk``
     - strip link word (`Strip link words`_)
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - ``trk_clk``
     - outer-track handshake
   * - ``trk_data[63:0]``
     - in
     - ``trk_clk``
     - track word (`Track words`_)
   * - ``roi_valid``, ``roi_ready``
     - out, in
     - ``clk``
     - ROI handshake
   * - ``roi_data[47:0]``
     - out
     - ``clk``
     - ROI word or event trailer (`ROI words`_)
   * - ``scan_en``
     - in
     - all
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - static
     - test mode: reset synchronizers bypassed
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - see :doc:`specification`
     - scan chains, 4 for each sector (bits 4S to 4S+3), 16 to 19 on ``clk``
       at the top, 20 on ``trk_clk``
   * - ``jtag_tck``
     - in
     -
     - test clock, 25 MHz at most
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - changes on the falling edge
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, active low

The sector partition
--------------------

All sector ports are on ``clk``. Every output is driven by a register inside
the partition, and every input is captured by one, so no path crosses a
partition combinationally.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - clock, and reset asserted asynchronously and released on a clock edge
   * - ``packet_rst_n``
     - in
     - reset of the links' place in a configuration packet, asserted
       asynchronously and released on a clock edge, and asserted only while
       the top's ``rst_n`` and ``trk_rst_n`` are both low
   * - ``sector_id[1:0]``
     - in
     - tied at the top level
   * - ``masked``
     - in
     - the sector's bit of ``SECTOR_MASK``
   * - ``strip_u_{valid,ready,data[31:0]}``
     - in, out, in
     - u strip link
   * - ``strip_v_{valid,ready,data[31:0]}``
     - in, out, in
     - v strip link
   * - ``u_hdr_valid``, ``u_hdr_event[11:0]``
     - out
     - the u link holds an event header and its bank has a free half
   * - ``v_hdr_valid``, ``v_hdr_event[11:0]``
     - out
     - the same for the v link
   * - ``evt_admit``
     - in
     - one-cycle pulse: both links take their headers
   * - ``u_hdr_skip``, ``v_hdr_skip``
     - in
     - one-cycle pulse: the link drops its header and the event behind it
   * - ``pt_{valid,ready,data[63:0]}``
     - out, in, out
     - points and sector trailers (`Point words`_)
   * - ``cfg_up_{valid,ready,data[31:0]}``
     - out, in, out
     - configuration words from the u link (used in sector 0 only)
   * - ``cfg_{valid,ready}``, ``cfg_addr[15:0]``, ``cfg_data[31:0]``
     - in, out, in, in
     - configuration writes broadcast by the top
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - one-cycle pulses from the sector's three SRAM wrappers (OR)
   * - ``bist_start``
     - in
     - level: run memory BIST while high
   * - ``bist_done``, ``bist_fail[2:0]``
     - out
     - BIST finished, and failures of the u bank, v bank and geometry table
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

Strip link words
----------------

Bits 31 to 28 give the word type.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - type
     - name
     - fields
   * - 0
     - idle
     - none; dropped at the first register
   * - 1
     - header
     - ``[11:0]`` event number
   * - 2
     - cluster
     - ``[25:20]`` sensor, ``[19:10]`` strip, ``[9:4]`` charge, ``[3:0]`` time
   * - 3
     - trailer
     - ``[11:0]`` event number, equal to the header's
   * - 4
     - configuration
     - ``[15:0]`` register address. The next word on the link is the 32-bit
       data, taken whole whatever its top bits.
   * - 5 to 15
     -
     - reserved: dropped and counted as link protocol errors

An event on a link is a header, up to 128 clusters in ascending sensor order,
and a trailer. Sensors 0 to 31 lie on strip layer 0 and sensors 32 to 63 on
strip layer 1. Clusters of one sensor are consecutive. Configuration words
are read only on sector 0's u link, and only outside an event. The link reads
them between a trailer and the next header, and also while it drops words
after a reset or a skip, so the tables can be loaded before the first event.
Elsewhere they are dropped and count as protocol errors. A header that
arrives inside an event ends that event with the protocol-error flag and then
waits for admission. Words dropped while a link looks for its next header,
after a reset, an unmask or a skip, raise no error.

Event admission
^^^^^^^^^^^^^^^

A link that reaches a header stops with the header in its input register and
``*_ready`` low. The top admits an event when every link of every unmasked
sector holds a header, and every such header carries the same event number.
If the numbers differ, each link whose number is older than the newest (by
12-bit serial-number comparison) drops its header and the words up to its
next header. The newest then stands, and ``SKIPPED`` counts the round. A
masked sector's links take and drop every word and do not join admission.
After a reset, and when a sector is unmasked, its links drop words up to the
next header. Sector 0's u link reads configuration words meanwhile
(`Strip link words`_). Sector 0 can't be masked, because its u link carries
configuration.

Cluster limits
^^^^^^^^^^^^^^

A sensor side keeps its first 16 clusters and an event side its first 128
kept clusters. Further clusters are dropped and set the overflow flag of the
sector trailer. Clusters dropped for their sensor's limit or their order do
not count.

Track words
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - ``[63:52]``
     - event number
   * - ``[51]``
     - last track of the event
   * - ``[50]``
     - empty: the event has no tracks, and this word carries none (with
       ``[51]`` set). It is never counted as a stored track, and counts in
       ``LATE_TRACKS`` when its event is closed or counts as closed.
   * - ``[49:45]``
     - track index, 0 to 31
   * - ``[44:33]``
     - curvature ``kappa``, signed
   * - ``[32:21]``
     - azimuth ``phi0`` at the beam line, unsigned, 4096 units to a turn
   * - ``[20:9]``
     - ``z0``, signed
   * - ``[8:0]``
     - ``tanl`` (cot theta), signed

The sender gives an event's tracks in index order from 0, and flags the
final one. An event's tracks are complete when the word flagged last has been
stored and the number of stored tracks equals its index plus one. A track is
dropped and counted in ``LATE_TRACKS`` when its event is closed, or when
admission has passed over the event and it counts as closed
(:doc:`specification`, track receive and store). A track whose slot is held by
an older event that is still in flight, or not yet admitted or passed over,
waits in the FIFO, and ``trk_ready`` falls once the FIFO is full.

Point words
-----------

Points leave a sector at most one a cycle, in the order in which they are
paired, then the event's sector trailer.

.. list-table:: Point (``[63:62]`` = 01)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - ``[61:60]``
     - sector
   * - ``[59:54]``
     - sensor (bit 59 is the strip layer)
   * - ``[53:50]``
     - u cluster's place in its sensor, 0 to 15
   * - ``[49:46]``
     - v cluster's place in its sensor, 0 to 15
   * - ``[45:34]``
     - azimuth ``phi``
   * - ``[33:22]``
     - ``z``
   * - ``[21:11]``
     - ``lx`` = u strip + v strip
   * - ``[10:0]``
     - ``ly`` = u strip - v strip, signed

.. list-table:: Sector trailer (``[63:62]`` = 10)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - ``[61:60]``
     - sector
   * - ``[59:48]``
     - event number
   * - ``[47]``, ``[46]``
     - u side and v side overflow
   * - ``[45]``
     - an uncorrectable error was read for the event
   * - ``[44]``
     - tables not loaded: the event was dropped unpaired
   * - ``[43]``
     - link protocol error during the event
   * - ``[42:35]``
     - number of points
   * - ``[34:0]``
     - zero

ROI words
---------

For each event the ROI port gives two words for each track, in track index
order, pixel layer 0 before layer 1, and then the event trailer. An event that
is closed with an error (track timeout or tables not loaded) gives only its
trailer, with the track, ROI and point counts at 0. Events leave in admission
order. The point count is the number of points that the merge passed to
matching.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - ROI (``[47:46]`` = 01)
     - event trailer (``[47:46]`` = 10)
   * - ``[45]``
     - pixel layer
     - ``[45:34]`` event number
   * - ``[44:40]``
     - track index
     - ``[33]`` track timeout, ``[32]`` tables not loaded
   * - ``[39:32]``
     - module number
     - ``[31]`` uncorrectable error read, ``[30]`` cluster overflow,
       ``[29]`` link protocol error, ``[28:25]`` sector mask
   * - ``[31:24]``
     - azimuth low edge
     - ``[24:19]`` track count, ``[18:12]`` ROI count
   * - ``[23:16]``
     - azimuth high edge
     - ``[11:0]`` points merged (saturating)
   * - ``[15:8]``
     - ``z`` low edge
     -
   * - ``[7:0]``
     - ``z`` high edge
     -

Configuration
-------------

A configuration write is two words on sector 0's u link: a type 4 word with
the address, then the data word. The top takes a write only at the
configuration barrier, once no admitted event is in flight anywhere (every
event admitted has left the ROI port). While sector 0's u link carries
configuration words no event can be admitted, so the barrier holds for a
whole packet. Writes take effect in arrival order. Addresses that no row
names are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - address
     - register
     - reset
     - fields
   * - 0x0000
     - ``SECTOR_MASK``
     - 0
     - ``[3:1]`` masked sectors (bit 0 reads as 0)
   * - 0x0001
     - ``TABLES_LOADED``
     - 0
     - ``[0]`` tables valid. Cleared by reset and by memory BIST. Written
       also to every sector.
   * - 0x0002
     - ``TRACK_TIMEOUT``
     - 1024
     - ``[15:0]`` cycles that an event may wait for its tracks
   * - 0x0003
     - ``MATCH_WINDOW``
     - 0
     - ``[7:0]`` azimuth and ``[15:8]`` z half-width at strip layer 0,
       ``[23:16]`` and ``[31:24]`` at strip layer 1
   * - 0x0004
     - ``STRIP_PROJ``
     - 0
     - ``[11:0]`` and ``[27:16]``: azimuth lever ``b`` at strip layers 0 and 1
   * - 0x0005
     - ``STRIP_RADIUS``
     - 0
     - ``[11:0]`` and ``[27:16]``: z lever ``r`` at strip layers 0 and 1
   * - 0x0006
     - ``PIXEL_PROJ``
     - 0
     - ``[11:0]`` and ``[27:16]``: azimuth lever ``a`` at pixel layers 0, 1
   * - 0x0007
     - ``PIXEL_RADIUS``
     - 0
     - ``[11:0]`` and ``[27:16]``: z lever ``c`` at pixel layers 0 and 1
   * - 0x0008 + p
     - ``REFIT_COEF[p]``
     - 0
     - hit pattern p = 0 to 3: ``[7:0]`` ``k0``, ``[15:8]`` ``k1``,
       ``[23:16]`` ``q0``, ``[31:24]`` ``q1``, all signed
   * - 0x000C + p
     - ``ROI_WINDOW[p]``
     - 0
     - ``[7:0]`` azimuth and ``[15:8]`` z half-width for hit pattern p
   * - 0x0010
     - ``TOP_INJECT``
     - 0
     - error injection (`Error injection`_): ``[16]`` arms the track store,
       ``[17]`` the pixel table
   * - 0x0100
     - ``PAIR_WINDOW``
     - 0
     - sector, broadcast: ``[3:0]`` charge-ratio window ``rw`` in eighths,
       ``[7:4]`` time window ``tw``, ``[9:8]`` time weight shift ``ts``
   * - 0x0103
     - ``SECTOR_INJECT``
     - 0
     - sector, broadcast: ``[16]`` arms the u banks, ``[17]`` the v banks,
       ``[18]`` the geometry tables
   * - 0x1000 + 0x200 s + 2w + h
     - geometry word w of sector s
     -
     - h = 0: bits 31 to 0 of the word, held; h = 1: bits 56 to 32, then the
       word is written
   * - 0x2000 + 2w + h
     - pixel table word w
     -
     - h = 0: bits 31 to 0, held; h = 1: bits 40 to 32, then written

Writes to 0x0001, 0x0100 to 0x01FF and 0x1000 to 0x17FF are passed to every
sector on the ``cfg_*`` bus, and a sector keeps the geometry words whose
bits 10 and 9 equal its ``sector_id``.

Each sector holds one low half for its geometry words and the top one for the
pixel table. A write with h = 1 writes its own word w with the last low half
held there.

Geometry and pixel tables
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - word
     - fields (12 bits each, coefficients signed)
   * - geometry 2n (sensor n)
     - ``[11:0]`` ``oz``, ``[23:12]`` ``ophi``, ``[35:24]`` ``czu``
   * - geometry 2n + 1
     - ``[11:0]`` ``czv``, ``[23:12]`` ``cpu``, ``[35:24]`` ``cpv``
   * - pixel ``{layer, phi[11:5]}``
     - ``[7:0]`` module number, ``[19:8]`` ``phi_base``, ``[31:20]``
       ``z_base``

Geometry words 128 to 255 and the other bits of every word are stored and
protected, and no function reads them.

Error injection
^^^^^^^^^^^^^^^

Both injection registers have ``[5:0]`` first bit position, ``[6]`` first
enable, ``[13:8]`` second bit position, ``[14]`` second enable, and the arm
bits. Bit positions count over the stored word, data bits first and then the
check bits. Writing the register arms each selected memory. Its next write
stores the word with the enabled bits inverted, and disarms it. One
enabled bit gives a corrected read, and two give an uncorrectable one.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It captures
0001 in Capture-IR. Test-Logic-Reset selects ``IDCODE``. Codes that no row
names select ``BYPASS``. The TAP has no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - code
     - instruction
     - DR bits
     - function
   * - 0001
     - ``IDCODE``
     - 32
     - 0x10C5_7001: version 1, part 0x0C57, manufacturer field 0. The
       version field ``[31:28]`` is set by tie cells that a metal revision
       can reconnect, and reads 1 in this release.
   * - 0100
     - ``MBIST_CTRL``
     - 1
     - Update-DR with 1 requests memory BIST, with 0 withdraws the request.
       A run starts only when the request changes from 0 to 1, so a
       request left at 1 after a complete run starts nothing more.
   * - 0101
     - ``MBIST_STAT``
     - 17
     - ``[0]`` running, ``[1]`` done, ``[2]`` any failure, ``[14:3]``
       sector S's u bank, v bank and geometry table at ``3+3S`` to ``5+3S``,
       ``[15]`` track store, ``[16]`` pixel table. A stopped run shows
       running 0, done 0 and no failure.
   * - 0110
     - ``STATUS``
     - 64
     - counters (below), from a snapshot taken when the instruction is
       loaded in Update-IR. Capture-DR may follow Update-IR after one
       Run-Test/Idle cycle at the least.
   * - 1111
     - ``BYPASS``
     - 1
     -

.. list-table:: STATUS
   :header-rows: 1
   :widths: 16 84

   * - bits
     - counter (8 bits, saturating, cleared by ``rst_n``)
   * - ``[7:0]``
     - corrected reads, every SRAM
   * - ``[15:8]``
     - uncorrectable reads, every SRAM
   * - ``[23:16]``
     - ``SKIPPED``: admission rounds that dropped an older event
   * - ``[31:24]``
     - ``LATE_TRACKS``: tracks of closed or passed-over events
   * - ``[39:32]``
     - events closed by the track timeout
   * - ``[47:40]``
     - sector trailers with a link protocol error
   * - ``[55:48]``
     - events sent on the ROI port (wraps)
   * - ``[63:56]``
     - tracks stored (wraps)

``MBIST_STAT`` is read through the same snapshot, taken when ``MBIST_STAT``
is loaded.

``rst_n`` does not change the snapshot registers. Instead a renewal crosses
to ``jtag_tck``, after which ``STATUS`` and ``MBIST_STAT`` read as zeros, the
cleared values, until one of them is loaded again in Update-IR. A read
returns either the snapshot held before or zeros, never a mix of the two.

.. list-table:: Reads around ``rst_n``
   :header-rows: 1
   :widths: 64 36

   * - timing of the read
     - ``STATUS`` and ``MBIST_STAT`` read
   * - Capture-DR less than four TCK cycles after ``rst_n`` falls
     - the snapshot held before, or zeros
   * - Capture-DR at least four TCK cycles after ``rst_n`` falls, with no
       load since
     - zeros
   * - loaded in Update-IR at least five TCK cycles after ``rst_n`` rises
       and seven after it falls
     - a new snapshot
   * - loaded earlier, after ``rst_n`` fell
     - zeros, until the next load

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - outcome
   * - cluster bank
     - The link writes one half while the engine reads the other, so a read
       never meets a write on one address. A half is freed when the engine
       has read the event's last word.
   * - geometry table and pixel table
     - Priority is write-back, then configuration write, then read. A
       corrected read schedules a write-back of the corrected word, which
       is cancelled if a write to the same address is accepted between the
       read and the write-back, so the configured value stands.
   * - track store
     - Priority is write-back, then track write, then window read, then
       refit read. The order of window and refit reads is free, and each
       read returns the word as it stood when the read was accepted.
   * - track FIFO
     - each side resets with its own domain (below)
   * - 4-to-2 merge
     - The order in which the four sectors' points are merged is free. The
       matching result does not depend on it (:doc:`specification`).
   * - configuration barrier
     - A configuration write waits until no admitted event is in flight. No
       event is admitted while configuration words are pending.
   * - memory BIST against traffic
     - A request stops admission. Links finish the admitted event, every
       event drains, then every ``*_ready`` and the track port's ready are
       held low while BIST runs. The track store is emptied.

       A BIST request and configuration writes meet in either order. A table
       word written before the run may be overwritten by it.
       ``TABLES_LOADED`` is cleared when the run ends, and writes after that
       stand.
   * - ``rst_n`` alone
     - Events in flight and stored tracks are discarded at once, and the
       registers of the configuration map take their reset values. Each
       ``strip*_ready`` and ``roi_valid`` is low from the assertion until the
       first rising edge after release plus two. ``trk_ready`` falls within
       three ``trk_clk`` edges of the assertion, and tracks in the FIFO are
       discarded.

       Each link keeps its place in a configuration packet. A link that took
       a type 4 word before the reset takes that packet's data word next,
       whatever its top bits, and drops it without a protocol error, so a
       packet cut by ``rst_n`` writes nothing. Links then drop words up to
       their next header, and sector 0's u link reads configuration packets
       meanwhile.

       A memory BIST run ends at once, and none starts while ``rst_n`` is
       low. A request that stands from before the assertion, after a
       complete run or one that the reset ended, counts as served, so a new
       run needs Update-DR with 0 and then 1. A request raised while
       ``rst_n`` is low starts a run after the release, as one raised at
       any other time. Until a run starts ``MBIST_STAT`` reads 0, and the
       SRAMs hold what the last run left.

       ``rst_n`` leaves the tables' contents as they are. They count as not
       loaded until ``TABLES_LOADED`` is written with 1.

       A held low half is kept, and so are the ``STATUS`` and ``MBIST_STAT``
       snapshot registers (`Test access port`_).
   * - ``trk_rst_n`` alone
     - The track FIFO's write side is cleared at once and ``trk_ready`` is
       low. The read side discards the FIFO's contents within three ``clk``
       edges. Stored tracks stay. ``trk_ready`` rises once both sides are
       running again.
   * - ``jtag_trst_n`` alone
     - The TAP enters Test-Logic-Reset and the BIST request is cleared. A
       running memory BIST stops at its next safe cycle, after which the
       tables count as not loaded, and the next Update-DR with 1 starts a
       run. Traffic is unaffected otherwise.
