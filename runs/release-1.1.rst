release-1.1
===========

Release 1.1 of Soest-TEX is commit 11c5cad. On a clean checkout of it, with
an empty build folder, ``make signoff RELEASE=1`` built both levels to GDS
and their extraction, judged each by the sign-off command under the release
bars against the figures recorded in ``runs/signoff.csv``, and ran the
project's own checks on the final netlists. ``make handoff`` then built and
checked the hand-off views.

The figures were recorded by run ``record-1.1``: ``make signoff`` on a clean
checkout of 8a600f9, which passed sign-off at both levels (29 and 30 checks)
and wrote its figures. Its own checks passed but ``make clock-tree``, which
failed on the five missed clock tree targets. The routed layouts of both runs
are the same, byte for byte (DEF sha256 7296a641 for the partition, 62b4216f
for the top), and equal those of the development build in
``clock-trees``. An earlier record run at 2d429a5 stopped on two faults of
the new trees that only sign-off found: a partition leaf net with nine loads
(a memory's clock buffer added to a full leaf) and an antenna ratio of 1,765
on a configuration net along the sectors' north edges. Both were fixed in
8a600f9 (``clock-trees``, design review L10 and L11).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top with the
recorded ones, all within their bars.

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
``MANIFEST.tsv``, in 3 minutes, and failed one of its checks:

- Passed: abstracts, Liberty and merged layouts; scan chains of both final
  netlists; each mode's constraints read back whole; models against their
  blocks on the same extraction, the partition's within 2.9 ps and the top's
  within 8.2 ps (``scan_out`` at the slow corner); the partition's worst
  slacks within 10 ps of sign-off's in all 18 items.
- Failed: the top's worst hold at the fast corner read 0.082 ns in ``func``,
  ``shift`` and ``bist`` against sign-off's 0.122 ns (3 of 18 items).

The hand-off timed each level with its three corners in one session. Commit
a0be8b2 times the partition and the top one corner a session, as the flat
check does, and 7d39d99 leaves out the timer's notes on the partition models'
tied inputs, which a single-corner session printed inside the report of
unconstrained endpoints. ``make handoff`` at 7d39d99 on the release build
(the same layouts) then read 0.087 ns, and still fails the same three items;
its flat timing lies within 2 ps of the flat check in all 12 items. The
hand-off's worst hold path is not sign-off's: it ends at the output
``strip0_v_ready``, whose budget counts from the reference register that the
constraints' mean-arrival procedure chose in that session,
``u_track_match.cand_layer[1]`` at 1.353 ns, while the top's registers
arrive at 1.286 ns on average at the fast corner. Sign-off's worst hold is a
path inside the match lanes at 0.122 ns. Why the two sessions take different
reference registers was not traced, and the check stays failing.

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
file build/signoff/sector/report.json``). Started again at 20:56, it takes
about three hours on one core, as in release 1.0.1, and had not finished
when this record was written, so the top's extra rules are not checked in
this release.

Not run
-------

The release run leaves out the kit's extra DRC rules and density, and the
top's extra rules were not run to the end by hand either. No formal proof
stands behind the survivors' arguments. The hand-off's agreement check on
the top's fast-corner hold fails, as above.

Run times: ``make signoff RELEASE=1`` 97 minutes, beside the kit's extra
DRC rules on the top's GDS; ``make handoff`` 3 minutes. The run record's
``make signoff`` (``record-1.1``) took 107 minutes beside the continuous
integration run and the extra rules and antenna decks of the partition.
