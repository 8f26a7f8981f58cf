Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan added the cases S1 to S5. Each row gives the failing case, its severity,
the fix that the design carries, and the testbench run (``tb`` for the
top-level bench, ``sector_tb`` for the partition's) or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 8 lanes four sectors make two points a cycle. A merge of one
       point a cycle throttles every engine to the 4-lane rate, and back to
       back events then take about 1,000 cycles against 600.
     - critical
     - 4-to-2 merge and a matcher that takes two points a cycle, so pairing
       sets the service time
     - ``tb`` workload (latency of every event, back to back)
   * - R2
     - A packet between events N and N+1 changes windows, tables and the
       mask while N is still in the pipelines, and a masked sector stops
       mid-event.
     - critical
     - writes wait at a barrier until no admitted event is in flight, and
       no event is admitted meanwhile; a masked sector leaves admission
     - ``tb`` barrier
   * - R3
     - A claim made in each slice pairs u0 with v3 (score 5) before it sees
       v12 (score 2), and u1 loses its only partner.
     - major
     - running best over all slices and one claim per u cluster
     - ``sector_tb`` ghost and random
   * - R4
     - Tracks arriving 20 cycles after the first strip word are matched only
       after a store read-back, and the event ends past 600 cycles.
     - major
     - two window sets, the idle one loaded from the store and from arriving
       tracks; the latest track arrival is specified
     - ``tb`` offset
   * - R5
     - Tracks of an event closed by the timeout fill a slot that is never
       freed, or shift later events onto the wrong tracks.
     - major
     - tracks carry their event number, closing frees the slot, tracks of a
       closed event are dropped and counted
     - ``tb`` timeout
   * - R6
     - BIST started in mid-traffic collides with functional accesses, and
       the all-zero words that it leaves are valid codewords.
     - major
     - drain before BIST, enables low around BIST enable edges, tables count
       as not loaded afterwards, check bits partly inverted
     - ``tb`` bist, ``sector_tb`` bist
   * - R7
     - A sector reset used synchronously leaves strip ready high for two
       edges after ``rst_n`` falls.
     - major
     - reset asserted asynchronously in every sector, released on an edge
     - ``tb`` reset, ``sector_tb`` reset
   * - R8
     - The top's storage fills a 250 um band to 61 to 68%.
     - major
     - band sized from the first synthesis
     - run trial-top (band 729.54 um at 53.8%), top floorplan check
   * - R9
     - The pixel table under the keep-out leaves 6 um for its pins.
     - major
     - table west of the keep-out at full band height, pins facing the ROI
       rows
     - top floorplan check, global route of the top
   * - R10
     - Quarter and full runs at different event rates give quarter power
       near full power.
     - major
     - one trigger interval (300 cycles) for every power run
     - ``tb`` workload, quarter, idle
   * - R11
     - Nothing joins the south taps to the sectors' grid.
     - major
     - sector TopMetal1 straps continued across the margin to the ring and
       into the band
     - run signoff-clean (middle south tap 12.4 mA, drop 1.25%)
   * - R12
     - A write-back overwrites a configuration write that lands in the
       decode window, and the pixel table is never scrubbed.
     - minor
     - write-back in all three tables, cancelled by a write to the same
       address
     - ``sector_tb`` ecc, ``tb`` ecc
   * - S1
     - The barrier holds only sector 0, so sectors 1 and 3 start event N+1
       with old windows and a masked sector loses its trailer.
     - critical
     - admission needs a header on every unmasked link, sector 0's u link
       included, so every link waits during a packet; events are aligned by
       number
     - ``tb`` barrier
   * - S2
     - ``trk_rst_n`` alone clears the FIFO's read side asynchronously while
       the store samples it, and ``rst_n`` alone drops ``trk_ready`` at any
       point of a ``trk_clk`` cycle.
     - major
     - each side cleared by its own reset only, the other reset synchronized
       into a flush that acts before the cleared pointer is seen
     - ``tb`` reset
   * - S3
     - Seven inverted check bits give an all-zero word the syndrome of a
       data column, so it is miscorrected.
     - major
     - two check bits inverted, so stuck words give an even syndrome
     - ``sector_tb`` ecc, ``tb`` ecc
   * - S4
     - After ``rst_n`` alone the sectors can resume one event apart, and a
       merge that aligns on trailers joins different events.
     - major
     - links drop words up to the next header, and admission skips the
       older event until all numbers agree
     - ``tb`` reset
   * - S5
     - BIST requested in mid-event closes the links before the event's
       trailer, so the event never drains.
     - major
     - a request stops admission only; links finish the admitted event
       before ready is held low
     - ``tb`` bist

Findings on the landed design
-----------------------------

A reading of the landed design, its records and its views added the rows
below. Each gives the finding, the change to the design, its flow or its
tests, and the run that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - finding
     - severity
     - change
     - covered by
   * - L1
     - The SEC-DED encoder and decoder each build the same check matrix.
     - minor
     - the matrix is written once in ``secded_pkg`` and used by both; the
       synthesized netlists of both levels are unchanged
     - equivalence of the new RTL with both signed-off netlists, run
       ``closure``
   * - L2
     - The n-well and implant of the cells beside the keep-out reach 0.24 um
       into it, which must be empty on every layer.
     - major
     - the rows beside the keep-out end a site short of it
     - own check ``check-keepout`` on the merged GDS, run ``closure``
   * - L3
     - The flow's extraction read the platform's wire estimate for the
       layers' resistance, so the partition's views, the flat timing and the
       power flow differed from sign-off (0.122 against 0.195 ns on the
       partition's worst path).
     - major
     - every extraction takes the technology LEF's resistances; a gap of
       0.09 ns to sign-off's extraction remained, closed under L7
     - hand-off timing against sign-off, run ``closure``
   * - L4
     - The power figures were measured over 600 cycles, shorter than four
       trigger intervals, and the full run included back-to-back events.
     - minor
     - one window of four trigger intervals after the first event has left,
       in all three runs; the full run paces every event at the trigger
       interval
     - ``tb`` paced, own check ``power-figures`` and its self-test
   * - L5
     - A track that the store has taken but not written when BIST begins
       waits out the hold, is written after BIST has emptied the store into
       a slot marked empty, counts as stored, and its event ends with a
       timeout.
     - major
     - the store's write stage is emptied with the store, so the track is
       neither written nor counted; tracks still in the FIFO are stored
       after BIST
     - ``tb`` bist
   * - L6
     - Mutants that no test caught: at the top the return of ``trk_ready``
       after ``rst_n`` had no specified time, and no test sent tracks into
       the store as the BIST hold began or measured the hold.
     - minor
     - the specification gives the return time and the hold lengths, and the
       bench checks them and sends tracks into the hold
     - ``tb`` reset, ecc and bist; mutation check, run ``closure``
   * - L7
     - The gap of L3 remained after the resistance fix: the router's
       extractor counts a wire's capacitance to the metal of the layers
       around it, 0.16 fF more than sign-off's on a short net, so the
       partition's worst setup path read 93 ps low and its fast-corner hold
       7 ps high. The partition's views, which the top is laid out and
       signed off with, the flat timing and the hand-off carried the
       optimistic hold.
     - major
     - the final layouts are extracted from their DEF as sign-off extracts
       them, and every timing view reads those files; the partition's views
       changed, so the top was laid out again
     - hand-off timing against sign-off's slack items in every mode and
       corner, within 2 ps at both levels (``runs/extraction.rst``)
   * - L8
     - The BIST test checked that the last tracks were taken on fixed
       ``trk_clk`` edges before ``trk_ready`` fell, which holds at one
       starting phase of the two clocks and not at another. The team's
       simulator also ran the bench at 10 ps resolution, because the bench
       had no timescale of its own.
     - minor
     - the expected edges are derived from the start of the hold, seen at
       the masked link, and the synchronizer depths, with one edge of
       uncertainty; the bench has a 1 ns / 1 ps timescale and takes the
       start of ``trk_clk`` from ``+trk_phase_ps``
     - ``tb`` bist at eight phases in the team's simulator (``make
       bist-phases``) and at ten in Verilator, and its refusal of the track
       receiver without the L5 fix (``make bist-phases-selftest``), run
       ``release-1.0.1``
   * - L9
     - The clock trees of release 1.0.1 were the tree builder's stock
       output: a repeater every 151 um, ``sg13g2_buf_2`` in long chains
       and every shallower branch padded to the deepest. A partition
       reached its registers through 25 levels at 3.43 ns, the top level
       held its own registers back to 4.68 ns through 38 levels, and the
       trees took 23.3 of the 84.96 mW that sign-off counts.
     - major
     - trees laid out by the plan in the implementation notes: no
       ``sg13g2_buf_2``, 500 um and 1,100 um steps, a buffer behind each
       gate, ``sg13g2_buf_4`` leaves, a 0.15 ns slew aim, no skew on purpose
     - ``make clock-tree`` and its targets, runs ``clock-trees`` and
       ``release-1.1``
   * - L10
     - An SRAM clock moved up its tree to lead its capture registers hung
       its long wire on a net above a whole branch. At the top this raised
       the register skew from 0.164 to 0.417 ns before routing.
     - minor
     - the SRAM takes a buffer of its own, whose input moves up the tree
     - the memory clock check of each tree stage, ``make clock-tree``,
       run ``clock-trees``
   * - L11
     - With the new trees both levels lost setup below release 1.0.1: the
       partition's claim loop has a net that the router leads round the v
       bank (0.22 pF from a ``sg13g2_nand2_2``), and the top's match-lane
       gate, high in the tree, takes its enable from across the band 1.8 ns
       before the registers' clock. The repairs met their margins on
       estimates that sign-off's extraction reads slower.
     - major
     - the partition's repair on extracted wires keeps 0.45 ns in hand,
       the top's setup repair 0.3 ns before routing and its hold repair
       0.13 ns after it
     - sign-off's slack check at both levels, runs ``clock-trees`` and
       ``release-1.1``
   * - L12
     - Release 1.1's base layers held no spare cell, so any change of
       function needed a new layout from synthesis on, and nothing on the
       chip told one metal revision from another.
     - major
     - clusters of 13 spares and four ties on a grid over each level's
       logic, within 300 um of every cell of a partition and of the top's
       band; spare flops in the scan chains behind spare clock gates that a
       metal change opens; a spare map that the hand-off carries; the
       IDCODE version bits set by tie pairs (implementation notes)
     - ``make check-spares`` and its self-test, and the worked case of
       ``make spare-case`` (one flop, a mux and four gates for a register
       of the ROI former and of a partition's pair core), runs
       ``record-1.2`` and ``release-1.2``
   * - L13
     - With the spares in place both levels lost setup again on nets that
       the repair on extracted wires read faster than sign-off's
       extraction: at the top a 2.4 mm net behind a ``sg13g2_buf_2``
       (+0.219 ns against 1.1's +0.445 ns), in the partition the net of
       L11 round the v bank (+0.254 ns). The repair took layer resistance
       from the rules file, and sign-off's extraction takes the technology
       LEF's.
     - major
     - the repair on extracted wires takes the LEF's layer resistance; the
       partition's keeps 0.7 ns of setup in hand, the top's 0.16 ns of hold
     - sign-off's slack check at both levels, runs ``record-1.2`` and
       ``release-1.2``
