signoff-top
===========

The first whole sign-off run of ``soest_tex`` (verdict SIGNOFF FAIL, 25 checks passed), on the routed top of 19:35
(stages of commit 41766f5 before their last antenna and port-buffer
changes) with the partition as a block from its routed views. It shows every
class of miss at the top.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, rtl, equiv, structure
     - pass (bench 16 of 16 items, gatesim 22 of 22)
   * - slack, corners, clocks, sdc, constrained, exceptions, parasitics
     - pass (slack 72 of 72 items: three modes, slow and fast)
   * - placement, macros, grid, routing, antenna, power, ir, lvs
     - pass
   * - size
     - fail: 56,751 cells against at most 42,000
   * - crossings
     - fail: 623 crossings not listed; the configuration now lists them and
       a crossing-only run passes 11 of 11 items
   * - electrical
     - fail: 280 ports meet logic with no buffer between (the strip and
       scan ports wired straight to the partitions' pins)
   * - mutants
     - fail: 13 of 20 in control logic; the bench has since caught two more
       (26 of 30 and 14 of 20 in a mutation-only run)
   * - drc
     - pass: no marker, main and extra rules (2.6 hours, the extra rules
       single-threaded; the configuration now leaves them out, as a release
       does above 10,000 cells)
   * - goals
     - pass: worst event latency 530 cycles against 600
   * - levels
     - fail in this run, which began before the partition's run passed; a
       levels-only run afterwards passes
   * - record
     - error: no row in ``runs/signoff.csv``; the run was not made with
       ``--record``

The top's own drop check passed here at the workload's power with the six
taps as sources. Its note says that a partition's power counts only as far
as Liberty states it, so the project's own drop analysis, which draws each
partition's current, reads higher (``power-and-timing``).

Not run: the whole sign-off again on the final layout with the buffered
ports, the crossing entries and the present bench.
