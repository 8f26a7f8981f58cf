release-1.2
===========

Release 1.2 adds spare cells and a metal-programmable revision field to the
base layers of both levels (``runs/spares.rst``). Its figures were recorded
by run ``record-1.2``: ``make signoff`` on a clean checkout of dba25c3, with
an empty build folder, which passed sign-off at both levels and wrote
``runs/signoff.csv``. The release run is recorded below (`Release run`_).

The routed layouts of ``record-1.2`` equal those of the development build,
DEF for DEF (sha256 23ec9949 for the partition, e309ec29 for the top). Its
checkout had no copy of the specification's lock beside it, so the sign-off
command's ``lock`` check had nothing to compare and reported itself not
applicable at both levels.

Sign-off of the record run
--------------------------

.. code-block:: text

   SIGNOFF PASS sector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS soest_tex: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, worst mode and corner (ns)
     - +0.397 (1.1: +0.388)
     - +0.455 (1.1: +0.445)
   * - hold slack, worst mode and corner (ns)
     - +0.106 (1.1: +0.106)
     - +0.164 (1.1: +0.122)
   * - cells, buffers and ties aside (limit)
     - 13,961 (51,000)
     - 56,434 (171,000)
   * - placed cells
     - 20,950 (1.1: 20,346)
     - 91,466 (1.1: 84,341)
   * - standard-cell area (um2)
     - 451,348 (1.1: 440,995)
     - 1,582,195 (1.1: 1,509,797)
   * - die (um2)
     - 1,384,151, unchanged
     - 9,490,539, unchanged
   * - power of the workload at typical (mW)
     - 15.129 (1.1: 14.983, +0.98%)
     - 78.550 (1.1: 78.578, -0.04%), each partition at 15.129
   * - static drop, sign-off's own (%)
     - 0.062 (1.1: 0.065)
     - 0.481 (1.1: 0.477)
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 29 of 30, 15 of 20
   * - coverage (lines, branches)
     - 99.6%, 98.6%
     - 99.2%, 97.6%
   * - compare points of the rtl check left to random cycles
     - 97 of 13,239
     - 172 of 35,500 (1.1: 309)
   * - worst event latency (cycles)
     -
     - 530 of 600

The partition's power rose by 0.146 mW, of which the six spare gates and
their enable registers draw 48 uW and the spare cells themselves 4 uW; the
rest comes from the new placement and its repair. Sign-off's check of the
partition ran the kit's extra DRC rules (the partition's configuration
leaves them on) and found no marker in 930 s. Density was not checked.

Timing after the spares went in
-------------------------------

With the spares placed, the flow's final timing first read the partition's
worst setup at +0.254 ns and the top's at +0.219 ns, against release 1.1's
+0.388 and +0.454 ns in the same flow. The partition's path ends at
``u_engine.u_core.u_slice_register.q[6]``. A ``sg13g2_nand2_2`` drives a net
of 0.248 pF that the router leads round the v bank, 1.7 mm for 216 um
between its pins, as on the path of design review L11. The repair after
detailed routing read it at +0.487 ns. The top's path runs from
``u_point_merge.g_sector[2].u_slice.main_data[25]``, placed above
``u_sector3``, through a 2.4 mm net behind a ``sg13g2_buf_2`` (0.48 pF) to
the point merge, and the repair read it at +0.763 ns. That repair took each
layer's resistance from the rules file, while the final extraction, as
sign-off's, takes the technology LEF's. With the LEF's resistance in the
repair, the top's worst setup came to +0.550 ns. The partition's net round
the v bank still read 0.23 ns slower in the final extraction than in the
repair, so that repair now keeps 0.7 ns of setup in hand instead of 0.45 ns.
At the top the repair read the fast corner's hold 0.04 ns higher than the
final extraction (0.142 against 0.100 ns), so it keeps 0.16 ns of hold in
hand instead of 0.13 ns. That added 3,891 ``buf_1`` and 1,341 delay cells
at the top. The last placement change (ports counted in the spares' reach)
gave the figures above.

Clock trees
-----------

``make clock-tree`` fails, as in release 1.1, now on six bars:

.. code-block:: text

   sector     tree_power            3.001 mW    2.40 mW   FAIL  buffers 1142, inverters 0, gates 156
   sector     sink_levels          10 levels  12 levels   pass
   sector     insertion             1.919 ns    1.80 ns   FAIL
   sector     skew                  0.176 ns    0.20 ns   pass
   soest_tex  tree_power            5.204 mW    4.10 mW   FAIL  buffers 3092, inverters 0, gates 399
   soest_tex  register_levels      14 levels  16 levels   pass
   soest_tex  insertion             3.705 ns    3.00 ns   FAIL
   soest_tex  skew                  0.287 ns    0.30 ns   pass
   soest_tex  partition_offset      0.192 ns    0.15 ns   FAIL
   soest_tex  all_tree_power       17.512 mW    14.0 mW   FAIL  buffers 7876, inverters 1, gates 1032

Release 1.2 does not meet its clock tree targets. The top's insertion and
its offset against the partitions, met in 1.1 (2.880 and 0.047 ns), are
missed, and the partition's tree power and insertion and the power of all
trees are worse than in 1.1 (2.745 mW, 1.837 ns and 16.675 mW). The top's
tree power (5.483 mW in 1.1) fell and its skew (0.375 ns) is now met.

The top's registers are balanced to the partitions' registers behind their
clock pins. On the new placement the tree builder's trunk reaches those pins
at 1.50 to 1.56 ns after the tree step, against 0.92 to 1.01 ns in 1.1,
through one more level and a ``sg13g2_buf_4`` where 1.1 had a
``sg13g2_buf_16`` at the first branch. The tree was built again, as a trial
outside the flow, on the same placement with the clock pins of the 18 spare
gates and 18 enable registers taken off the root net: the pins were then
reached at 1.24 ns and the registers at 3.32 ns. The spares on the root net
thus account for about 0.26 ns, and the new placement for the rest. In the
partition the tree has 58 more buffers (about 40 under the spare gates,
which stay shut) and 14 mm more wire; its six spare gates and enable
registers draw 48 uW of the 0.256 mW rise. No further attempt was made on
the trees in this release. The misses stand in ``signoff/pending``.

Own checks of the record run
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan rules, both levels
     - pass
   * - keep-out empty on every layer of the merged GDS
     - pass, 38 layers
   * - flops behind clock gates
     - 98.6% in the partition (4,013 of 4,069); 96.9% at the top (11,113
       of 11,471), on the run's synthesized netlists
   * - scan flush on the final netlists, spare flops included
     - 4 chains of at most 1,030 flops a partition in 2,145 cycles; 21
       chains of at most 2,752 through the top in 5,589 cycles
   * - control outputs known after reset
     - 13 in the partition, 11 at the top
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 103.44 mW cells and 13.68 mW SRAMs, 117.12 mW; idle
       12.28 mW, 11.9% of full (limit 15%); quarter 29.33 mW, 25.0%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.299% (top 1.158%, partition 0.141%), VSS 1.249%, limit 2%
   * - flat timing, slow and fast corners, one corner a session
     - func and bist setup +0.456 ns, hold +0.106 ns; shift setup +4.386
       ns, hold +0.106 ns
   * - clock trees against their targets
     - fail: four of ten bars met (`Clock trees`_)
   * - spare cells
     - pass: 44 clusters and 772 cells in the partition, worst distance
       220.7 um; 144 clusters and 2,528 cells at the top, worst 273.2 um

Release run
-----------

Release 1.2 is commit 97edbb7. On a clean checkout of it beside the
specification's lock, with an empty build folder, ``make signoff RELEASE=1``
built both levels to GDS in the same layouts as ``record-1.2`` (DEF sha256
23ec9949 and e309ec29) and judged each under the release bars against the
recorded figures, in 47 minutes:

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top, all
within their bars, and ``lock`` passed at both levels. The figures and the
own checks are those of ``record-1.2`` above, again with ``make clock-tree``
failing on the same six bars and every other own check passing, the spare
check included. Under the release bars the kit's extra DRC rules are left
out above 10,000 cells, at both levels.

``make handoff`` then wrote 61 views and the manifest in 11 minutes and
passed every check: abstracts, Liberty and merged layouts of both levels;
the spare maps against the final layouts; scan chains (4 of 1,029 to 1,030
flops a partition, 21 of 544 to 2,752 through the top); the models against
their blocks, the partition's within 3.1 ps and the top's within 9.7 ps
(``scan_out[8]`` at the slow corner); each level's 18 worst slacks within
10 ps of sign-off's; the flat worst slacks within 2 ps of the flat check;
every input unchanged since its step.

Layout checks outside the release run
-------------------------------------

Both GDS of ``record-1.2`` were checked by hand with the kit's antenna deck
read strictly, as in ``closure``, one thread each: no marker in the
partition (276 s) or the top (1,697 s). The kit's extra DRC rules on the
partition ran in its sign-off (above). The same rules on the top's GDS ran
by ``--only drc`` with ``extra_rules = true`` in a copy of the top's
configuration, on the ``record-1.2`` build, two parts at a time, started at
16:25 with the partitions as black boxes, since their sign-off report names
the GDS. The main rules in two halves and the wells' rules ended with no
marker (front and back halves by 16:55, wells by 16:38). The extra rules'
part wrote nothing to its log after it started at 16:33, and by 19:04 it
and the run had ended without a verdict or a marker file; the cause was not
found. The kit's extra rules on the top's release 1.2 GDS are therefore not
checked. Density was not checked at either level.
