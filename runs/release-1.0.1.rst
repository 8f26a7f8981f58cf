release-1.0.1
=============

Release 1.0.1 of Soest-TEX is commit f6fff4e. On a clean checkout of it,
with an empty build folder, ``make signoff RELEASE=1`` built both levels to
GDS and their extraction, judged each by the sign-off command under the
release bars against the figures recorded in ``runs/signoff.csv``, and ran
the project's own checks on the final netlists. ``make handoff`` then built
and checked the hand-off views, and the self-tests of the new checks ran on
the same build.

The figures were recorded by run ``record-1.0.1``: ``make signoff`` on a
clean checkout of 8bcdda8, which passed sign-off at both levels (29 and 30
checks) and wrote its figures. Three of its own checks (power figures,
static drop, flat timing) stopped because ``make signoff`` did not yet build
the top's extraction. They passed once it was built in the same folder, and
``make signoff`` builds it since commit 32d7336. The routed layouts of both
runs are the same, byte for byte (DEF sha256 7da15aad for the partition,
54a31941 for the top). The partition's layout is that of release 1.0; the
top was synthesized and laid out again on the partition's new views
(``extraction``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared 17 figures of the partition and 22 of the top with
the recorded ones, all equal.

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, worst mode and corner (ns)
     - +0.195
     - +0.234 (1.0: +0.287)
   * - hold slack, worst mode and corner (ns)
     - +0.049
     - +0.109 (1.0: +0.108)
   * - cells, buffers and ties aside (limit)
     - 13,961 (51,000)
     - 56,642 (171,000)
   * - die (um2, goal)
     - 1,384,151 (1,398,000)
     - 9,490,539 (9,586,000)
   * - power of the workload at typical (mW)
     - 16.2
     - 85.0, each partition at 16.2 as its Liberty states it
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
rests 310 of 35,500 compare points on 20,000 random cycles rather than on
proof (148 in ``record-1.0.1``, on the same netlist). The survivors of the
mutation check are those of release 1.0 (sector 1, 11, 22; top 11, 94, 96,
100, 101, 103), on the same RTL, and ``release-1.0`` gives the argument for
each. None is proved.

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
     - full (paced) 112.74 mW cells and 13.68 mW SRAMs, 126.42 mW; idle
       13.85 mW, 12.3% of full (limit 15%); quarter 32.58 mW, 25.8%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.290% (top 1.142%, partition 0.148%), VSS 1.223%, limit 2%
   * - flat timing, slow and fast corners
     - func and bist setup +0.195 ns, hold +0.030 ns; shift setup +5.180
       ns, hold +0.030 ns
   * - clock trees
     - figures of both levels at every corner (``doc/implementation.rst``)

The flat check of this release loaded both corners in one session and read
the constraints before the extraction. Its worst hold path at the fast
corner, from the top's ``scan_in[19]`` to a match lane's register, counted
its input budget from a reference register whose arrival had been chosen
before the wires were known. Commit 41bc158 times one corner a session with
the extraction read first, as sign-off does. On this release's layouts it
reads +0.050 ns of hold at the fast corner, the partition's own worst path,
and +2.171 ns of setup there (+2.239 ns before), the slow corner unchanged.
That run was made by hand in the development build, whose layouts are the
same.

Hand-off
--------

``make handoff`` wrote 59 files, 510 MB, each listed in ``MANIFEST.tsv``
with commit f6fff4e, in 3 minutes 25 seconds, and its checks passed.

- Abstracts, model order by corner, merged layouts and manifest, as in
  release 1.0.
- Agreement with sign-off: the worst setup and hold slack of every mode and
  corner lie within 2 ps of sign-off's at both levels (18 of 18 each), on
  sign-off's worst endpoints.
- Models against their blocks on the same extraction under the ``func``
  constraints: the partition's within 5.3 ps (``v_hdr_event`` at the slow
  corner), the top's within 11.4 ps of a limit of 161 ps (``scan_out`` at
  the slow corner) and otherwise within 7.2 ps. The top's three resets have
  no arc, and their delay bound is in the constraints.
- SDC read-back: each level's file of each mode reads back without a
  warning, leaves no endpoint unconstrained, and gives the same worst
  slacks as the timing reports.

Worst slacks from its timing reports, in ns (setup / hold), the same in
``func`` and ``bist``:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - sector
     - +0.195 / +0.195
     - +1.196 / +0.122
     - +1.735 / +0.050
   * - soest_tex, with the partition's models
     - +0.233 / +0.325
     - +1.539 / +0.188
     - +2.144 / +0.109
   * - flat
     - +0.195 / +0.195
     - +1.541 / +0.122
     - +2.173 / +0.050

Self-tests
----------

``make handoff-selftest handoff-timing-selftest clock-tree-selftest`` ran on
the same build in 57 seconds, and every wrong input was refused: the slow
model given as the fast one, an obstruction over the keep-out, a view
missing and one emptied, an input changed after its step, the top's model
with its clocked reset arcs left in (``FAIL soest_tex slow rst_n setup: the
model has a clocked arc at rst_n``), a report with a changed worst slack and
one with another endpoint, the partition's model with a setup arc removed
(``bist_start``) and with a clock-to-output arc 1.2 times slower
(``bist_done``, 5.603 against 4.669 ns), a missing model table, a written
SDC with a misnamed port, an output without its budget (refused until
listed with a reason), a larger setup uncertainty, a clock port unhooked
from its tree, a tree without loads, a missing extraction, an unparsed line
and power figures of another layout. The top's model with one arc removed
and one scaled by 1.2 was refused by the model check when run by hand during
development (``jtag_tdi`` setup missing, ``roi_valid`` 8.891 against
7.400 ns).

Testbench clock phase
---------------------

The BIST test was run by hand at several starting phases of ``trk_clk``
(``+trk_phase_ps``) in both simulators, on the bench of commit 8bcdda8:

.. list-table::
   :header-rows: 1

   * - simulator
     - phases (ps)
     - result
   * - the team's simulator
     - 0 to 7,000 in steps of 1,000, 1,313, 1,780
     - pass; ``trk_ready`` seen low at the fourth ``trk_clk`` edge of the
       hold, the tracks taken at edges -1 to 2 or 0 to 3
   * - Verilator
     - 0 to 7,000 in steps of 1,000, 1,313, 7,027
     - pass; at 7,027 ps a ``trk_clk`` edge meets the ``clk`` edge that
       starts the hold, and ``trk_ready`` is seen low one edge later
   * - the team's simulator, track receiver before the L5 fix
     - 1,313, 5,000
     - fail: ``4 tracks stored after the third memory BIST, not the 3 from
       the FIFO``

Verilator also refused the old receiver at 1,313 and 5,000 ps, in a run on
the bench before its timescale line was added (Verilator is given a
1 ns / 1 ps timescale on its command line). All eleven tests pass at the
default phase in both simulators. ``make bist-phases`` (0 to 7,000 ps) and
``make bist-phases-selftest`` (1,313 and 5,000 ps) repeat the first and
third rows in CI.

Layout checks outside the release run
-------------------------------------

The top's new GDS (that of ``record-1.0.1``, from the same DEF) was checked
with the kit's antenna deck read strictly, as in ``closure``, at four
threads in 3,256 seconds: no marker. The kit's extra DRC rules ran on the
same GDS by ``--only drc`` with ``extra_rules = true`` in a copy of the
configuration, beside the release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10507 s
           note: black boxes, not checked inside: sector (passed in build/signoff/sector/report.json)
           note: density was not checked

One of the extra decks marked one Metal3 shape for its area (M3.d, 0.144
um2) at (916.845, 1404.8) to (917.365, 1405.0) um, 1.2 um inside
``u_sector0``'s north edge, which sign-off sets aside as inside the black
box. Its copy of the layout keeps the partition's own wire there but not
the via cells that it merges with, so the shape read 0.104 um2. In the
merged GDS the polygon with its via enclosures is 0.1449 um2, and the
partition's own sign-off DRC with the extra rules (``record-1.0.1``) found
no marker. The partition's layout is that of release 1.0.

Not run
-------

The release run leaves out the kit's extra DRC rules and density. No formal
proof stands behind the survivors' arguments. The hand-off's timing of the
flat netlist loads all three corners in one session. It agrees with the
one-corner flat check within 2 ps here, but no check compares them.

Run times: ``make signoff RELEASE=1`` 103 minutes (both layouts and their
extraction 12, the partition's sign-off 26, the top's 46, the own checks
19), with the extra DRC rules and the antenna deck running beside it; ``make
handoff`` 3 minutes 25 seconds.
