Runs
====

Each row is one run of the flow. Slack is at the slow corner with 5% derates
and 0.22 ns of setup uncertainty. Placed timing uses ideal clocks and wires
estimated from placement. Area is the cells' and macros' area over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 9 9 9 9 9 9

   * - run
     - level
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - trial-sector
     - sector
     - 3d68d7a
     - placed
     - 0.000 (+0.362)
     - 0.000
     - not run
     - not run
     - not run
     - 695,356
   * - trial-top
     - soest_tex
     - db681a5
     - placed
     - 0.000 (+0.558)
     - 0.000
     - not run
     - not run
     - not run
     - 7,012,875

   * - route-sector
     - sector
     - 42a8469
     - routed
     - +0.376 (extracted)
     - 0.000
     - +0.084
     - 0
     - 0
     - 730,665
   * - signoff-sector
     - sector
     - 42a8469
     - signed off
     - +0.187
     - 0.000
     - +0.072
     - 0
     - 0
     - 730,665
   * - signoff-top
     - soest_tex
     - 41766f5
     - routed, sign-off run
     - met (72 slack items)
     - 0.000
     - met
     - 0
     - 0 (main and extra rules)
     - not kept
   * - rtl-freeze
     - both
     - 9aa8e19
     - RTL frozen, outlines measured
     -
     -
     -
     -
     -
     -
   * - power-and-timing
     - both
     - 61e9819
     - own checks on the routed design
     - +0.122 (flat)
     - 0.000
     - +0.058 (flat)
     -
     -
     -
   * - signoff-clean
     - sector
     - 6de581d
     - clean build, signed off
     - +0.195
     - 0.000
     - +0.049
     - 0
     - 0
     - 736,228
   * - signoff-clean
     - soest_tex
     - 6de581d
     - clean build, sign-off run
     - +0.208
     - 0.000
     - +0.106
     - 0
     - 0
     - 1,641,340 (top level's own)
   * - closure
     - soest_tex
     - 63eaa98 to 8276b62
     - findings on the landed design: keep-out, extraction, port nets
     - +0.287 (72 slack items)
     - 0.000
     - +0.108
     - 0
     - 0 (main and extra rules)
     -
   * - closure-signoff
     - sector
     - b74393c
     - clean build, signed off, figures recorded
     - +0.195
     - 0.000
     - +0.049
     - 0
     - 0 (main and extra rules)
     - 736,228
   * - closure-signoff
     - soest_tex
     - b74393c
     - clean build, signed off, figures recorded
     - +0.287
     - 0.000
     - +0.108
     - 0
     - 0 (main rules)
     - 1,641,340 (top level's own)
   * - release-1.0
     - sector
     - c31460f
     - clean build, release bars, signed off
     - +0.195
     - 0.000
     - +0.049
     - 0
     - 0 (main rules)
     - 736,228
   * - release-1.0
     - soest_tex
     - c31460f
     - clean build, release bars, signed off
     - +0.287
     - 0.000
     - +0.108
     - 0
     - 0 (main rules)
     - 1,641,340 (top level's own)
   * - record-1.0.1
     - sector
     - 8bcdda8
     - clean build, signed off, figures recorded
     - +0.195
     - 0.000
     - +0.049
     - 0
     - 0 (main and extra rules)
     - 736,228
   * - record-1.0.1
     - soest_tex
     - 8bcdda8
     - clean build, signed off, figures recorded
     - +0.234
     - 0.000
     - +0.109
     - 0
     - 0 (main rules)
     - 1,680,576 (top level's own)
   * - release-1.0.1
     - sector
     - f6fff4e
     - clean build, release bars, signed off
     - +0.195
     - 0.000
     - +0.049
     - 0
     - 0 (main rules)
     - 736,228
   * - release-1.0.1
     - soest_tex
     - f6fff4e
     - clean build, release bars, signed off
     - +0.234
     - 0.000
     - +0.109
     - 0
     - 0 (main rules)
     - 1,680,576 (top level's own)
   * - clock-trees
     - both
     - 70d0dc5 to 8a600f9
     - trees laid out by plan, routed in the development build
     - +0.388, +0.454 (extracted)
     - 0.000
     - +0.106, +0.109
     - 0
     - 0
     -
   * - record-1.1
     - sector
     - 8a600f9
     - clean build, signed off, figures recorded
     - +0.388
     - 0.000
     - +0.106
     - 0
     - 0 (main and extra rules)
     - 726,709
   * - record-1.1
     - soest_tex
     - 8a600f9
     - clean build, signed off, figures recorded
     - +0.445
     - 0.000
     - +0.122
     - 0
     - 0 (main rules)
     - 1,673,827 (top level's own)
   * - release-1.1
     - sector
     - 960fb88 (first run 11c5cad)
     - clean build, release bars, signed off
     - +0.388
     - 0.000
     - +0.106
     - 0
     - 0 (main rules)
     - 726,709
   * - release-1.1
     - soest_tex
     - 960fb88 (first run 11c5cad)
     - clean build, release bars, signed off
     - +0.445
     - 0.000
     - +0.122
     - 0
     - 0 (main rules; extra rules by hand, partitions as black boxes)
     - 1,673,827 (top level's own)
   * - record-1.2
     - sector
     - dba25c3
     - clean build with spare cells, signed off, figures recorded
     - +0.397
     - 0.000
     - +0.106
     - 0
     - 0 (main and extra rules)
     - 737,062 (10,106 of it spares)
   * - record-1.2
     - soest_tex
     - dba25c3
     - clean build with spare cells, signed off, figures recorded
     - +0.455
     - 0.000
     - +0.164
     - 0
     - 0 (main rules)
     - 1,746,227 (top level's own, 32,888 of it spares)
   * - release-1.2
     - sector
     - 97edbb7
     - clean build, release bars, signed off
     - +0.397
     - 0.000
     - +0.106
     - 0
     - 0 (main rules)
     - 737,062 (10,106 of it spares)
   * - release-1.2
     - soest_tex
     - 97edbb7
     - clean build, release bars, signed off
     - +0.455
     - 0.000
     - +0.164
     - 0
     - 0 (main rules; extra rules by hand)
     - 1,746,227 (top level's own, 32,888 of it spares)
   * - record-1.3
     - sector
     - 9d91dd3
     - clean build of the mended RTL, signed off, figures recorded
     - +0.602
     - 0.000
     - +0.089
     - 0
     - 0 (main and extra rules)
     - 743,110 (10,106 of it spares)
   * - record-1.3
     - soest_tex
     - 9d91dd3
     - clean build of the mended RTL, signed off, figures recorded
     - +0.279
     - 0.000
     - +0.152
     - 0
     - 0 (main rules)
     - 1,708,152 (top level's own, 33,274 of it spares)
   * - release-1.3
     - sector
     - 3e0b460
     - clean build, release bars, signed off
     - +0.602
     - 0.000
     - +0.089
     - 0
     - 0 (main rules)
     - 743,110 (10,106 of it spares)
   * - release-1.3
     - soest_tex
     - 3e0b460
     - clean build, release bars, signed off
     - +0.279
     - 0.000
     - +0.152
     - 0
     - 0 (main rules)
     - 1,708,152 (top level's own, 33,274 of it spares)
   * - record-1.4
     - sector
     - a1eab70
     - clean build with the gate copies across the v bank, signed off,
       figures recorded
     - +0.381
     - 0.000
     - +0.114
     - 0
     - 0 (main and extra rules)
     - 739,913 (10,106 of it spares)
   * - record-1.4
     - soest_tex
     - a1eab70
     - clean build of the mended RTL, signed off, figures recorded
     - +0.563
     - 0.000
     - +0.166
     - 0
     - 0 (main rules)
     - 1,756,676 (top level's own, 32,674 of it spares)
   * - release-1.4
     - sector
     - 77e5834
     - clean build, release bars, signed off
     - +0.381
     - 0.000
     - +0.114
     - 0
     - 0 (main rules)
     - 739,913 (10,106 of it spares)
   * - release-1.4
     - soest_tex
     - 77e5834
     - clean build, release bars, signed off
     - +0.563
     - 0.000
     - +0.166
     - 0
     - 0 (main rules)
     - 1,756,676 (top level's own, 32,674 of it spares)
   * - record-1.5
     - sector
     - cffc854
     - clean build with the top's ring rails 5 um apart, signed off,
       figures recorded; the partition's layout is release 1.4's
     - +0.381
     - 0.000
     - +0.114
     - 0
     - 0 (main and extra rules)
     - 739,913 (10,106 of it spares)
   * - record-1.5
     - soest_tex
     - cffc854
     - clean build with the ring rails 5 um apart, signed off, figures
       recorded; no TM2.bR marker (own check)
     - +0.642
     - 0.000
     - +0.165
     - 0
     - 0 (main rules)
     - 1,741,841 (top level's own, 32,674 of it spares)
   * - release-1.5
     - sector
     - f2a5acb
     - clean build, release bars, signed off
     - +0.381
     - 0.000
     - +0.114
     - 0
     - 0 (main rules)
     - 739,913 (10,106 of it spares)
   * - release-1.5
     - soest_tex
     - f2a5acb
     - clean build, release bars, signed off
     - +0.642
     - 0.000
     - +0.165
     - 0
     - 0 (main rules)
     - 1,741,841 (top level's own, 32,674 of it spares)

Records
-------

.. toctree::
   :maxdepth: 1

   trial-sector
   trial-top
   route-sector
   signoff-sector
   signoff-top
   power-and-timing
   rtl-freeze
   signoff-clean
   closure
   release-1.0
   extraction
   release-1.0.1
   clock-trees
   release-1.1
   survivors
   spares
   release-1.2
   bist-fault
   release-1.3
   release-1.4
   release-1.5
