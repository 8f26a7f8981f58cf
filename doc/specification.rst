Specification
=============

Soest-TEX pairs double-sided strip clusters into space points and uses the
points to refit outer drift-chamber tracks and extrapolate them to the two
pixel layers. It returns regions of interest (ROIs) that tell the pixel
readout which data to keep. Four identical ``sector`` partitions pair the
clusters, and the ``soest_tex`` top level merges their points, matches them
to the tracks, refits and extrapolates the tracks and forms the ROIs. Ports
and word formats are in :doc:`interface`.

All arithmetic below is on two's complement integers. ``mod 4096`` keeps the
low 12 bits, ``>>>`` is an arithmetic right shift, and a value read as
``signed`` takes its top bit as the sign.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.352 ns
     - everything but the two below; memory BIST runs at speed on it
   * - ``trk_clk``
     - 7.874 ns
     - track port and the track FIFO's write side
   * - ``jtag_tck``
     - 40 ns
     - test access port

In scan shift every clock runs at 40 ns. The modes are ``func``, ``shift``
(``scan_en`` = 1, ``scan_mode`` = 1) and ``bist`` (the SRAMs' BIST selects
held at 1). Crossings are the track FIFO (Gray pointers) and the TAP's
synchronizers for the BIST request, the snapshot request and acknowledge, and
the snapshot's renewal by ``rst_n``.

Sector
------

Link receive
^^^^^^^^^^^^

Each link has an input register. Idle words are dropped there, so nothing
behind it toggles on an idle link. A header stops the link until the top
admits or skips it (:doc:`interface`, event admission). After admission
the link writes clusters into its bank until the trailer. Per side and
event, a cluster past the 16th of its sensor or the 128th of the event is
dropped and sets the side's overflow flag. A cluster whose sensor is lower
than its predecessor's, a reserved type, and a cluster or trailer outside an
event are dropped and set the protocol-error flag of the event (outside an
event, of the link's next admitted event, also after a skip or a mask) and
count in ``STATUS``. A trailer whose number differs from the header's ends
the event with the protocol-error flag.

Each side keeps a sensor list for the event: for each sensor that has
clusters, its number, first bank address and count. The engine reads both
lists in ascending sensor order. A sensor present on one side only gives no
points.

Pairing
^^^^^^^

For a sensor with u clusters ``u[0..nu-1]`` and v clusters
``v[0..nv-1]``, in link order, the engine runs:

.. code-block:: text

   claimed[0..nv-1] = 0
   for i in 0 .. nu-1:
       best = none
       for j in 0 .. nv-1:
           dq = |q(u[i]) - q(v[j])|            6 bits
           sq = q(u[i]) + q(v[j])              7 bits
           dt = |t(u[i]) - t(v[j])|            4 bits
           pass = not claimed[j] and 8*dq <= rw*sq and dt <= tw
           score = dq + (dt << ts)             8 bits
           if pass and (best is none or score < best.score):
               best = (score, j)
       if best is not none:
           claimed[best.j] = 1
           emit point (u[i], v[best.j])

Ties go to the lowest ``j``. ``rw``, ``tw`` and ``ts`` come from
``PAIR_WINDOW``. The engine tests ``LANES`` v clusters a cycle, so a u
cluster takes 16 / ``LANES`` cycles whatever ``nv``, and the claim for
``u[i]`` is visible to ``u[i+1]``'s first slice. ``LANES`` is 8, so a sensor
with 16 clusters a side pairs in 32 cycles. The v clusters of the next sensor
load into a second lane buffer meanwhile.

Point conversion
^^^^^^^^^^^^^^^^

With strips ``su`` and ``sv`` (10 bits each) and the sensor's geometry words
(:doc:`interface`):

.. code-block:: text

   lx  = su + sv                                    11 bits, unsigned
   ly  = su - sv                                    11 bits, signed
   z   = (oz   + ((czu*lx + czv*ly) >>> 10)) mod 4096
   phi = (ophi + ((cpu*lx + cpv*ly) >>> 10)) mod 4096

The products are signed 12 by 12 bits (``lx`` extended with a zero). The
sector reads the sensor's two geometry words once per sensor. The point
carries ``phi`` and ``z``, which the top level matches on, so ``x`` and
``y`` are not formed. The event's sector trailer follows its last point.

A sector whose ``TABLES_LOADED`` is 0 at the event's admission drops the
event's clusters unpaired and sends only the trailer with bit 44 set.

Top level
---------

Point merge
^^^^^^^^^^^

Each sector's points enter a FIFO in the band above the sector and travel on
a pipelined bus to the merge. Events are taken in admission order. For the
current event the merge passes up to two points a cycle, round robin over the
unmasked sectors whose FIFO holds a point, until each has given its trailer.
The trailers' flags are ORed into the event trailer. Points of an event pass
only once its track windows are loaded, or are dropped if the event is closed
with an error.

Track receive and store
^^^^^^^^^^^^^^^^^^^^^^^

Track words cross into ``clk`` through a FIFO of eight words with Gray-coded
pointers. The store has eight event slots of 32 tracks, and slot ``e mod 8``
holds the tracks of event ``e``. They are written in arrival order from the
slot's first address, so stored track ``n``, counted from 0, is at
``32*(e mod 8) + n``, and each word carries its own index. Every reader reads
an event's tracks from the slot's first address up to its count. A track lost to ``trk_rst_n``
or to the end of a BIST hold therefore leaves no gap, and its event ends with
the timeout flag.

Admission never goes back, so an event that it passes over is never admitted
later and sends no trailer. Such an event counts as closed once a newer event
has been admitted and the slot of every admitted event older than it has been
freed. A track is dropped and counted as late when its event is closed or
counts as closed. When its slot holds an older event that is neither, the
track waits. An event's slot, and every slot held by an older event, is freed
once the refit has read the event's tracks (at once for an event closed with
an error). The slot of a passed-over event is freed as soon as the event
counts as closed.

Matching
^^^^^^^^

Two window sets serve the current event and the next. The idle set is loaded
for the next event from the store, and from tracks as they arrive, so
matching never waits on a store read. For track ``t`` and strip layer ``L``:

.. code-block:: text

   pphi[t][L] = (phi0 + ((kappa * b[L]) >>> 8)) mod 4096
   pz[t][L]   = (z0   + ((tanl  * r[L]) >>> 8)) mod 4096

with ``b`` and ``r`` unsigned from ``STRIP_PROJ`` and ``STRIP_RADIUS``. A
point of layer ``L`` with ``phi`` and ``z`` is compared with every track's
window of that layer:

.. code-block:: text

   dphi  = signed((phi - pphi[t][L]) mod 4096)
   dz    = signed((z - pz[t][L]) mod 4096)
   pass  = |dphi| <= wphi[L] and |dz| <= wz[L]
   score = |dphi| + |dz|
   key   = {score (9 bits), dphi + 256 (9 bits), dz + 256 (9 bits)}

Each track keeps, for each layer, the passing point with the smallest
``key``. The result is therefore the same in any merge order. Two points a
cycle are compared. The best points are kept in two sets, so the next event
is matched while the refit reads the last.

Refit and extrapolation
^^^^^^^^^^^^^^^^^^^^^^^

When an event's points are complete, each track is refitted with its hit
pattern ``p = {has layer 1, has layer 0}``, residuals ``d0``, ``d1`` (the
best point's ``dphi``, 0 where the layer has none) and ``REFIT_COEF[p]``:

.. code-block:: text

   kappa' = (kappa + ((k0*d0 + k1*d1) >>> 6)) mod 4096
   phi'   = (phi0  + ((q0*d0 + q1*d1) >>> 6)) mod 4096

and extrapolated to pixel layer ``k`` with ``a`` and ``c`` from
``PIXEL_PROJ`` and ``PIXEL_RADIUS``:

.. code-block:: text

   phik = (phi' + ((signed(kappa') * a[k]) >>> 8)) mod 4096
   zk   = (z0   + ((tanl * c[k]) >>> 8)) mod 4096

ROI forming
^^^^^^^^^^^

The pixel table word at ``{k, phik[11:5]}`` gives the module and its
``phi_base`` and ``z_base``. With ``hw`` and ``hz`` the azimuth and z
half-widths of ``ROI_WINDOW[p]``:

.. code-block:: text

   phi_low  = ((phik - hw - phi_base) mod 4096)[7:0]
   phi_high = ((phik + hw - phi_base) mod 4096)[7:0]
   z_low    = ((zk - hz - z_base) mod 4096)[7:0]
   z_high   = ((zk + hz - z_base) mod 4096)[7:0]

Event closing
^^^^^^^^^^^^^

An event is closed when the refit takes it, either with complete tracks or
with an error. The outcome of an error is as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - tracks incomplete
     - When the event has been the merge's current event for
       ``TRACK_TIMEOUT`` cycles without complete tracks, its points are
       dropped and only its trailer is sent, with bit 33 set.
   * - tables not loaded
     - ``TABLES_LOADED`` = 0 at the top or bit 44 in a sector trailer: only
       the trailer is sent, with bit 32 set, once every sector trailer is in.
   * - uncorrectable read
     - ROIs are sent as computed, and the trailer has bit 31 set.

Configuration barrier
---------------------

Configuration packets arrive on sector 0's u link between events. A write is
applied only when no admitted event is in flight. The other links meanwhile
hold their next headers, because admission needs a header on sector 0's u
link. A change of ``SECTOR_MASK`` or of any window therefore meets empty
pipelines. A sector that is unmasked drops words up to its next header, and
admission lines it up with the others by event number.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 34

   * - use
     - macro
     - count
     - data + check bits
   * - u and v cluster banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - 26 + 6
   * - geometry tables
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 57 + 7
   * - track store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 57 + 7
   * - pixel table
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1
     - 41 + 7

Each word carries the odd-weight-column SEC-DED code of M. Y. Hsiao, "A Class
of Optimal Minimum Odd-Weight-Column SEC-DED Codes", IBM J. Res. Develop. 14
(1970), which D. V. Udalov, "Satellite-borne microprocessor control system
with improved upset tolerance", Vestnik SibGAU 16(1), cites for the memory
controller of its control and computing unit. The parity-check matrix
has the unit vectors for the check bits, then for the data bits every
``r``-bit vector of weight 3 in ascending order, then of weight 5 and 7, as
many as the data bits need. Data occupy the low bits of the stored word and
check bits the high bits. Check bits 0 and 1 are stored inverted, so an
all-zero or all-one word gives an even, non-zero syndrome and reads as
uncorrectable with every code used (a mask of odd weight would let the
64-bit code correct such a word into a false one). A syndrome equal to a
column corrects that bit. Any other non-zero syndrome is uncorrectable.

The macro's read data is registered at its pins with no logic between,
because its slow-corner clock-to-output is about 5.3 ns of the 7.352 ns
period. Decoding happens in the next cycle. The memory enable is asserted
only in cycles with an access, the byte masks are all ones, and ``A_DLY`` and
``B_DLY`` are tied to 1. The tables and the track store write a corrected
word back (:doc:`interface`, where requests meet).

Resets
------

``rst_n``, ``trk_rst_n`` and ``jtag_trst_n`` are each asserted
asynchronously and released through a two-stage synchronizer of their own
domain. The sectors' ``rst_n`` comes from the top's reset pipeline, whose
registers are cleared by the port, so a sector enters reset at once and
leaves it on a clock edge. The track FIFO's sides are each cleared only by
their own domain's reset. The other domain's reset reaches a side as a
synchronized flush that blocks transfers. The flush is synchronized in two
stages and the Gray pointers in three, so the flush always acts before a
cleared pointer is seen. In ``scan_mode`` the synchronizers are bypassed.

After ``rst_n`` alone, with ``trk_rst_n`` high, ``trk_ready`` rises again 15
to 19 cycles of ``clk`` after the release, at the nominal clock periods. The
read side leaves reset through its two stages, waits two cycles for its
acknowledge synchronizer, which resets high, to see the write side's
acknowledge low, and then requests the flush. The request, the acknowledge,
its release and the read side's running flag each cross in two stages, and
the cleared write pointer in three.

A link's place in a configuration packet is cleared only while ``rst_n`` and
``trk_rst_n`` are asserted together, as at power-on, by a reset of its own.
Its synchronizer on ``clk`` releases it when either port rises. ``rst_n``
alone keeps the place (:doc:`interface`, ``rst_n`` alone). A link forwards a
data word only behind an address that it has forwarded since ``rst_n``, so
the top's configuration decoder, which ``rst_n`` returns to its address
phase, never sees half a packet.

The ``clk`` side of the TAP's snapshot handshake has no reset, so ``rst_n``
cannot move it under a read, and from any state it agrees with the TAP's
request within three ``clk`` edges. ``rst_n`` reaches the TAP as a renewal
that crosses to ``jtag_tck`` in two stages and returns the same way before it
is let go. The BIST request's synchronizer on ``clk`` and the sequencer's
record of the request have no reset, because the request outlives
``rst_n``. While ``rst_n`` is low they follow the request and can only
clear, when it is withdrawn, so a request that stood before ``rst_n`` is not
taken for a new one, and a request raised while ``rst_n`` is low starts a
run after the release.

Memory BIST
-----------

The TAP's ``MBIST_CTRL`` requests BIST. The request crosses into ``clk``,
stops admission and waits until no event is in flight. Every strip ready and
the track port's ready are then held low, the SRAM enables are held low for
one cycle on each side of each BIST enable edge, and each SRAM runs March C-
through its BIST port at speed, all fourteen together. A run is complete when
every engine has finished, and once the hold is released ``MBIST_STAT`` shows
running 0 and done 1, with the failure bit of each memory.

Each engine makes ten accesses to each of the 256 words, so a complete run
holds every strip ready low for 2569 cycles of ``clk``. Of these, 2560 are
accesses, and 9 are the engines' entry and exit and the sectors' start and
done registers. The hold adds 4 cycles before the engines start, 16 cycles
of settling after the last one has finished and one cycle of release, so
``trk_ready`` is low for 2590 cycles, give or take a cycle of its
synchronizer.

A withdrawn request or ``jtag_trst_n`` stops BIST at its next safe cycle. The
partition clock gate stays on during BIST, also in a masked sector.
Afterwards ``TABLES_LOADED`` is 0, the track store is empty, and events are
closed with the flag until the tables are loaded again.

The store is emptied as the hold ends, together with a track that it has
taken from the track FIFO but not yet written, which is neither stored nor
counted in ``STATUS``. Tracks still in the FIFO are stored after BIST. Once
the tables are loaded again their events complete, and the event of the
dropped track ends with the timeout flag.

Test and power management
-------------------------

Scan uses ``sg13g2_sdfrbp_1``, inserted after the floorplan and stitched by
location after global placement. Each sector has four chains, and the top
four on ``clk`` and one on ``trk_clk``. No chain ends on a synchronizer's
first stage. The TAP's registers are not scanned.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. A sector's partition gate is on while the
partition holds work and for seven cycles after, so that the banks' read
pipeline and error pulses can finish. Work is a bank write or list push from a
link, a list entry, an event end, an armed error injection, a busy pairing
engine or BIST, in a masked sector too. The pairing core and the point
conversion share a gate of their own. It is on only in a cycle in which a u
cluster or an event end enters the core or a slice, pair token or conversion
stage is valid, and stays off while the partition clock runs for the links
and banks alone. The link input stage, the
configuration path and the geometry table stay on the free clock. The top's
32 match lanes share a gate that is on while windows are written, points
arrive, a window set is cleared or an event is handed over, and for one cycle
after the last point. Unit gates follow each unit's activity, and register
groups that share a write enable share a gate. At least 90% of flops are
behind a gate.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - value
   * - pairing
     - 32 cycles for a sensor with 16 clusters a side
   * - trigger interval
     - one full-occupancy event every 300 cycles, for every power run
   * - full occupancy
     - every sector 128 clusters a side, as 8 sensors of 16 (4 on each strip
       layer), and 32 tracks an event
   * - quarter occupancy
     - sector 3 masked, every other sector 32 clusters a side as 8 sensors of
       4, and 8 tracks an event
   * - idle
     - idle words on every link, no events and no tracks
   * - latency
     - the last ROI word of a full-occupancy event leaves within 600 cycles
       of its last strip word, also with events back to back
   * - latest track arrival
     - the bound holds when the event's last track is taken at most 100
       cycles after the event's first strip word
