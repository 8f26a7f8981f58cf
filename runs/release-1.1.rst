release-1.1
===========

Release 1.1 of Soest-TEX is commit 960fb88. On a clean checkout of it, with
an empty build folder, ``make signoff RELEASE=1`` built both levels to GDS
and their extraction, judged each by the sign-off command under the release
bars against the figures recorded in ``runs/signoff.csv``, and ran the
project's own checks on the final netlists. ``make handoff`` then built and
checked the hand-off views, and every check of it passed.

A first release run at 11c5cad, on the same layouts, passed sign-off with
the same figures, and its ``make handoff`` failed the comparison of the
top's timing with sign-off's (`First release run`_). Commit 960fb88 changes
the hand-off's timing only: each level alone is timed in the open timer that
sign-off runs. The layout, the constraints and the checks of ``make
signoff`` are those of 11c5cad, and the routed layouts of both runs are the
same, byte for byte.

The figures were recorded by run ``record-1.1``: ``make signoff`` on a clean
checkout of 8a600f9, which passed sign-off at both levels (29 and 30 checks)
and wrote its figures. Its own checks passed but ``make clock-tree``, which
failed on the five missed clock tree targets. The routed layouts of the
three runs are the same, byte for byte (DEF sha256 7296a641 for the
partition, 62b4216f for the top), and equal those of the development build
in ``clock-trees``. An earlier record run at 2d429a5 stopped on two faults
of the new trees that only sign-off found: a partition leaf net with nine
loads (a memory's clock buffer added to a full leaf) and an antenna ratio of
1,765 on a configuration net along the sectors' north edges. Both were fixed
in 8a600f9 (``clock-trees``, design review L10 and L11).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top with the
recorded ones, all within their bars. The first release run at 11c5cad gave
the same lines and figures, and so did its own checks below.

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, worst mode and corner (ns)
     - +0.388 (1.0.1: +0.195)
     - +0.445 (1.0.1: +0.234)
   * - hold slack, worst mode and corner (ns)
     - +0.106 (1.0.1: +0.049)
     - +0.122 (1.0.1: +0.109)
   * - cells, buffers and ties aside (limit)
     - 13,961 (51,000)
     - 56,980 (171,000)
   * - placed cells
     - 20,346 (1.0.1: 20,472)
     - 84,341 (1.0.1: 81,789)
   * - die (um2, goal)
     - 1,384,151 (1,398,000)
     - 9,490,539 (9,586,000)
   * - power of the workload at typical (mW)
     - 14.98 (1.0.1: 16.20)
     - 78.58 (1.0.1: 84.96), each partition at 14.98 as its Liberty states it
   * - sign-off clock group (mW)
     - 2.745 (1.0.1: 4.020)
     - 5.695 (1.0.1: 7.233)
   * - mean clock arrival at the registers, skew (ns)
     - 1.837, 0.181 (1.0.1: 3.431, 0.189)
     - 2.879, 0.373 (1.0.1: 4.677, 0.460)
   * - static drop at the workload's power, sign-off's own (%)
     - 0.065 (1.0.1: 0.073)
     - 0.477 (1.0.1: 0.517)
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 29 of 30, 15 of 20
   * - coverage (lines, branches)
     - 99.6%, 98.6%
     - 99.2%, 97.6%
   * - worst event latency (cycles)
     -
     - 530 of 600

Under the release bars the kit's extra DRC rules are left out above 10,000
cells, at both levels here. Density was not checked. The top's rtl check
rests 309 of 35,500 compare points on 20,000 random cycles rather than on
proof. The survivors of the mutation check are those of release 1.0 (sector
1, 11, 22; top 11, 94, 96, 100, 101, 103), on the same RTL, and
``release-1.0`` gives the argument for each. None is proved.

Own checks
----------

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
   * - scan flush on the final netlists
     - 4 chains of at most 1,018 flops a partition in 2,121 cycles; 21
       chains of at most 2,711 through the top in 5,507 cycles
   * - control outputs known after reset
     - 13 in the partition, 11 at the top
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 104.76 mW cells and 13.68 mW SRAMs, 118.44 mW; idle
       11.18 mW, 10.7% of full (limit 15%); quarter 28.41 mW, 24.0%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.209% (top 1.083%, partition 0.126%), VSS 1.153%, limit 2%
   * - flat timing, slow and fast corners, one corner a session
     - func and bist setup +0.388 ns, hold +0.106 ns; shift setup +5.311
       ns, hold +0.106 ns
   * - clock trees against their targets
     - fail: five of ten bars met (``clock-trees``)

Hand-off
--------

``make handoff`` at the release commit wrote 60 files, each listed in
``MANIFEST.tsv``, in 21 minutes, and passed every check:

- abstracts, Liberty and merged layouts of both levels; scan chains of both
  final netlists (4 chains of 1,017 to 1,018 flops a partition, 21 of 544 to
  2,711 through the top); each mode's constraints read back whole, with no
  endpoint left unconstrained;
- models against their blocks on the same extraction, the partition's within
  2.9 ps (``pt_data[38]`` at the slow corner) and the top's within 8.2 ps
  (``scan_out[12]`` at the slow corner);
- worst slacks against sign-off's, 18 items a level: the partition's and the
  top's all 0 ps apart, on sign-off's endpoints;
- flat worst slacks within 2 ps of the flat check in all 12 items;
- every input unchanged since the step that read it.

.. list-table:: The top's worst hold slack at the fast corner, hand-off against sign-off (ns)
   :header-rows: 1

   * - run
     - hand-off
     - sign-off
     - hand-off's endpoint
   * - first release run, 11c5cad (three corners a session)
     - 0.082
     - 0.122
     - ``strip0_v_ready``
   * - 7d39d99 on the first run's build (one corner a session)
     - 0.087
     - 0.122
     - ``strip0_v_ready``
   * - release run, 960fb88 (open timer for each level alone)
     - 0.122
     - 0.122
     - ``u_track_match.g_lane[22].u_lane.g_point[1].key_value[8]``

First release run
-----------------

``make signoff RELEASE=1`` on a clean checkout of 11c5cad passed sign-off at
both levels in 97 minutes, with the lines and figures above. ``make
handoff`` then wrote the 60 files in 3 minutes and failed one check: the
top's worst hold at the fast corner read 0.082 ns in ``func``, ``shift``
and ``bist`` against sign-off's 0.122 ns (3 of 18 items). The hand-off had
timed each level with its three corners in one session. Commit a0be8b2 times
the partition and the top one corner a session, as the flat check does, and
7d39d99 leaves out the timer's notes on the partition models' tied inputs,
which a single-corner session printed inside the report of unconstrained
endpoints. ``make handoff`` at 7d39d99 on the same build then read 0.087 ns
and still failed the three items.

The cause lies in the timers. The hand-off's worst hold path ended at the
output ``strip0_v_ready``, whose budget counts from the register that the
constraints' mean-arrival procedure chooses, ``u_track_match.cand_layer[1]``;
sign-off's constraints name the same register (its ``effective.sdc``). The
layout program's timer counts that register's late clock arrival for a hold
check at an output, 1.353 ns at the fast corner, less 0.017 ns of pessimism
on the clock path that it shares with the launching partition, and read
0.087 ns. The open timer that sign-off runs counts the early arrival,
1.224 ns, and reads 0.199 ns at the same output: in sign-off's own timing
facts, and in a session of that timer on sign-off's database, extraction
and the same constraints, run by hand to show the path. The 0.122 ns inside
the match lanes is then the worst. Commit 960fb88 times each level alone in the open timer, which reads
the top's worst hold at the fast corner as 0.122 ns, as sign-off does; the
flat reports stay with the layout program and are the same, file for file,
as before. ``doc/integration.rst`` states the difference for the chip's
timing.

Layout checks outside the release run
-------------------------------------

Both GDS of the release (those of ``record-1.1``, from the same DEF) were
checked with the kit's antenna deck read strictly, as in ``closure``, at two
threads: no marker in the partition (561 s) or the top (3,600 s). The kit's
extra DRC rules ran on the partition's GDS by ``--only drc`` with
``extra_rules = true`` in a copy of the configuration, beside the release
run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3760 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The same run on the top's GDS was first started before the partition's
sign-off report existed and stopped on that (``macro.report: there is no
file build/signoff/sector/report.json``). Started again at 20:56, it was
stopped unfinished with the session. The third run, started at 23:16 on the
first release run's build (the same layouts) beside the release run, ended
after 13,617 s:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 13617 s
           error run: klayout exited with -9: no output; see .../soest_tex-extra/drc/extra0.log
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

In that build the partition's GDS had been written again after its
sign-off run (the thread count of the stages had changed; same DEF, another
file), so its report did not name that file and the run read the partitions
in full. The two items that passed compare the GDS with the layout (no
shape missing, no cell different). The deck ran in nine parts, four at a
time: the main rules in two halves, the wells' rules, and the extra rules
in six parts. The kernel stopped the first of the six extra parts (179 rule
outputs: NWell, pSD, contact bars, seal ring, pads, resistors, MIM
capacitors and others) for want of memory at about 00:29, when it held
15 GB beside the release run and the other parts. The other parts ran to
the end, and their marker files give:

.. list-table::
   :header-rows: 1

   * - part
     - markers
   * - main rules, first half
     - 0
   * - main rules, second half
     - 4,096, all ``metal1_pin_Offgrid`` (Metal1 pin shapes off the 5 nm
       drawing grid)
   * - wells
     - 0
   * - extra rules, parts 2 to 6
     - 0

All 4,096 markers lie at y = 33.6 and 34.2 um inside the
``RM_IHPSG13_1P_256x64_c2_bm_bist`` of each of the four partitions, 512 at
each height in each. A read of the kit's GDS of that memory with KLayout's
Python module, corner by corner on every layer, finds 256 Metal1 pin
shapes off the 5 nm grid and no other shape: their x edges lie off it
(349.911 and 350.511 um, for one), which gives 1,024 corners, 512 at each
of the two heights. Four memories give the 4,096 markers found, so the
report lists every marker and holds no other. (An earlier version of this
record gave 667 such shapes; that count was wrong.) The top level's own
instances of the memories are black boxes in every run, and so are those
inside a partition that is itself a black box. A read of the merged GDS
with KLayout's Python module, outside the kit's memory cells, found all
57,915,936 shapes on the 5 nm grid (16 minutes). Both reads were run by
hand and are not part of the flow.

The fourth run, on the release run's own build (960fb88) with the machine
otherwise idle, started at 04:02 on 22 December and passed in 9,274 s
(2 h 35 min; 6.6 GB at most):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9274 s
           note: black boxes, not checked inside: sector (passed in build/signoff/sector/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Here the partition's GDS is the file that its release sign-off passed, so
the run takes the four partitions as black boxes (their pins compared,
spacing and shorts to their metal checked) and checks the top level's own
shapes. All nine parts ran to the end with no marker; the first extra part
took 8,170 s and lists 194 rules, each with 0 errors. The partition's
sign-off report passes only the main rules (the release bars leave out the
extra ones), so the extra rules inside the partition rest on the partition's
own run above, with no marker, on the GDS of ``record-1.1``. That file and
the release run's differ in their bytes, and KLayout's layout comparison
(cells, instances and every shape) finds them identical; the same
comparison reports a difference once one Metal1 shape is taken out (this
comparison too was run by hand).

Together, these runs found no marker of the kit's main or extra rules in
either level's layout outside the kit's memories. Where a partition is a
black box, a rule across its edge is checked only as its pins and as the
spacing and shorts of its metal to the top's. Inside the
kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` the kit's own layout holds the
1,024 off-grid corners of Metal1 pin shapes above, which the deck marks
whenever it reads inside the memory.

Not run
-------

The release run leaves out the kit's extra DRC rules and density; the extra
rules ran by hand as above. The Metal1 pin markers inside the kit's
memories stand as found, in the kit's own layout. No formal proof stands
behind the survivors' arguments.

Run times: ``make signoff RELEASE=1`` 88 minutes and ``make handoff``
21 minutes at 960fb88, beside the third run of the kit's extra DRC rules on
the top's GDS;
at 11c5cad 97 and 3 minutes (the hand-off then timed every level in the
layout program). The run record's ``make signoff`` (``record-1.1``) took
107 minutes beside the continuous integration run and the extra rules and
antenna decks of the partition. The test command (``.ci/run`` on a clean
clone of 960fb88, with an empty home folder) passed all 13 of its targets in
23 minutes.
