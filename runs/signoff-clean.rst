signoff-clean
=============

``make signoff`` on a clean checkout of commit 6de581d, with an empty build
folder: both levels synthesized, laid out to GDS, judged by the sign-off
command with ``--record``, and then the project's own checks on the final
netlists. The run took 81 minutes. Its figures are the rows of
``runs/signoff.csv``.

Since the first whole runs (``signoff-sector``, ``signoff-top``) the
partition gate and the match lanes' gate follow activity, the TAP takes a
fresh snapshot after ``rst_n``, the top has a channel of rows under the
partitions for its port buffers, the band's straps are wider, and the top's
tree moves a late memory clock up a buffer.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``sector``
     - SIGNOFF PASS
     - 29 passed; levels, faults, frozen, rebuilt and record not applicable
   * - ``soest_tex``
     - SIGNOFF OPEN
     - 29 passed; size open (56,192 cells against 42,000, listed in
       ``signoff/pending``); faults, frozen, rebuilt and record not
       applicable

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, slow corner (ns)
     - +0.195
     - +0.208
   * - hold slack, fast corner (ns)
     - +0.049
     - +0.106
   * - synthesized cells (buffers and ties aside)
     - 14,475 (13,961)
     - 58,100 (56,192)
   * - die (um2)
     - 1,384,151
     - 9,490,539
   * - workload power at typical (mW)
     - 16.2
     - 83.4, each partition at 16.2
   * - static drop at the workload's power
     - 0.073% VDD
     - 0.512% VDD
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 28 of 30, 14 of 20
   * - coverage (lines, branches)
     - 99.6%, 98.6%
     - 99.2%, 97.6%

From the top's report:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 25 s
           fail cells: 56192 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  crossings    11 of 11 items passed, 382 s
   PASS  electrical   28 of 28 items passed, 421 s
   PASS  slack        72 of 72 items passed, 440 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 1530 s
   PASS  lvs          12 of 12 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 2175 s
   SIGNOFF OPEN soest_tex (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, faults, record

and the partition's last line:

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after at the top:

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-top``
     - ``signoff-clean``
   * - electrical, port buffers
     - fail: 280 ports with no buffer
     - pass: 0 ports
   * - crossings
     - fail: 623 not listed
     - pass: 11 of 11
   * - mutants
     - fail: 13 of 20 in control logic
     - pass: 28 of 30, 14 of 20
   * - record
     - error: no row
     - figures written
   * - drc
     - pass, main and extra rules, 2.6 hours
     - pass, main rules only, done 36 minutes into the run

The DRC of both levels leaves out the kit's extra rules, as the sign-off
command does above 10,000 cells, and its note says that metal density was
not checked. The top's rtl check compares 307 of 35,500 points by 20,000
random cycles rather than by proof (the track store's write data).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan rules, both levels
     - pass
   * - flops behind clock gates
     - 98.6% sector, 96.9% top level (synthesized netlists)
   * - scan flush on the final netlists
     - pass: 4 chains a partition flushed in 2,121 cycles; 21 chains through
       the top flushed in 5,507 cycles
   * - control outputs known after reset
     - pass: 13 in the partition, 11 at the top
   * - idle power, cells
     - 11.8% of full (13.11 of 110.76 mW), limit 15%
   * - quarter power, one partition masked
     - 25.4% of full (31.69 of 124.61 mW), limit 40%
   * - static drop at 1.25 times full power
     - VDD 1.251% (top 1.100%, partition 0.151%), VSS 1.163%, limit 2%
   * - flat timing, every mode and corner
     - pass: func setup +0.122 ns, hold +0.053 ns; shift setup +5.237 ns

The idle figure was 25.0% in ``power-and-timing``, before the partition and
match-lane gates followed activity. The top's drop share fell from 1.433% to
1.100% with the band's straps widened from the pins' 2.2 um to 6 um.

Surviving mutants
-----------------

Both levels pass their bars. No bench check can catch the survivors below,
for the reasons given. Each was traced in the RTL, none by a proof.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - why no port shows it
   * - sector 1, a clock gate's clock inverted
     - the link's event number is taken half a cycle early, and nothing
       reads it in that cycle; in a layout it would be a timing fault
   * - sector 11, ``slice_first`` never reset
     - it is computed again on every engine clock and read only with
       ``best_valid``, which is reset
   * - sector 22, engine gate enable stuck on
     - costs power only
   * - top 11, ``done_sent`` never reset
     - a stale one is cleared in the cycle that ``event_active`` rises, so
       the trailer never sees it
   * - top 30, a synchronizer stage of the track FIFO never reset
     - it moves the return of ``trk_ready`` after ``rst_n`` by about two
       cycles, for which the specification gives no time
   * - top 93, the track store takes writes during the BIST hold
     - only a track that reaches the store's write stage after the hold
       starts differs, and which tracks do depends on the crossing's timing
   * - top 94, ``trk_ready`` ignores the flush request
     - the request and the read side's running flag are never high
       together while the write side is open
   * - top 96, a lane's window valid set after a clear
     - points pass only once all of the event's windows are loaded, and
       the refit reads only tracks below the track count
   * - top 100, the reader's issue register loads on end markers
     - it changes the read address while reads are off and the tags of end
       markers, which nothing reads; not every path was traced
   * - top 101, a March engine's completion inverted
     - the top waits for all fourteen engines, and the SRAM models have no
       faults that would show a shortened test
   * - top 103, every instruction update takes a status snapshot
     - STATUS and MBIST_STAT are read only after their own update, which
       takes a snapshot in both designs; since the snapshot is renewed
       after ``rst_n`` no read can tell them apart
