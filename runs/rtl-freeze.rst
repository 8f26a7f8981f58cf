rtl-freeze
==========

The RTL is frozen at commit 9aa8e19. Later commits change benches, the model,
constraints, flow scripts and documents, and no file under ``rtl/``. From
here on an RTL change needs a reason from a report, a review or a failing
test, and CI adds the coverage check.

At the freeze the benches pass at both levels, the mutation check passes at
both levels (sector 26 of 30 and 20 of 20, top 26 of 30 and 14 of 20), and
coverage passes at the top (lines and branches over 90%). The measured
outline and sizes that the limits can take in are:

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - die (um)
     - 1033.92 x 1338.12
     - 4304.64 x 2177.28
   * - core (um)
     - 1018.56 x 1323.00
     - 4224.96 x 2094.12
   * - utilization
     - 52% placed, 54.2% routed
     - band 53.8% placed
   * - synthesized cells
     - 14,399 (13,941 without buffers and ties)
     - 58,342 (56,751 without buffers and ties)

One change is already called for by a report: the idle power figure in
``power-and-timing`` needs the partition clock gate to follow activity.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The sector's partition clock gate follows the partition's work (bank
       writes, list pushes and entries, event ends, armed injections, a busy
       engine, BIST) with a hold of seven cycles, in place of the mask.
       The top's 32 match lanes get one gate that is on while windows are
       written, points arrive, a window set is cleared or an event is handed
       over.
     - ``power-and-timing``: idle standard-cell power was 25.0% of full
       against 15%. Of the idle power, 2.83 mW a partition was the tree and
       flops under the partition gate, and 1.65 mW of the top's clock buffers
       fed the match lanes alone.
   * - The TAP's core-side snapshot is taken afresh in the first cycle
       after ``rst_n``.
     - A failing bench check: after a core-only reset, STATUS read back the
       stale pre-reset counters whenever an even number of STATUS or
       MBIST_STAT loads had gone before, because the snapshot registers
       have no reset and the request toggle kept its parity.
   * - The SEC-DED check matrix is written once, in ``secded_pkg``, and the
       encoder and decoder take it from there.
     - The duplicate-code report and the design review (row L1). Both
       levels synthesize to the same netlists as before, and the
       equivalence checker proves the new RTL equal to both signed-off
       netlists (run ``closure``).
   * - The track receiver empties its store write stage when BIST empties
       the store.
     - A bench check that sent tracks into the store as the BIST hold
       began: the track waiting in the write stage was written after BIST
       into a slot marked empty, counted as stored, and its event ended with
       a timeout (design review row L5).

Both benches pass on the changed RTL with coverage over 90%.

Revision field
--------------

Release 1.2 lets a metal-only revision change the version field of the
TAP's IDCODE, so that a revised chip can be told apart through the TAP.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The new module ``revision_field`` (``rtl/top/revision_field.sv``)
       places a tie-high and a tie-low cell for each of the four version
       bits (``g_bit[i].u_high``, ``g_bit[i].u_low``). Each bit's net takes
       one of them, and the other's output stays open. ``jtag_tap``
       instantiates it as ``u_revision`` and captures IDCODE bits
       ``[31:28]`` from it, while bits ``[27:0]`` stay constant. The file is
       added to ``designs/soest_tex.json``. Synthesis keeps all eight tie
       cells.
     - A metal revision must be readable at the TAP. The value stays 1, so
       IDCODE still reads 0x10C57001 and the bench is unchanged.

Synthesis of the top with the new RTL gives 58,295 cells against 58,584
before. The netlist holds the eight tie cells, and the net of each chosen
cell reaches the D pin of ``u_jtag_tap.dr_shift[28]`` to ``[31]`` through
the capture logic, while the other cell's output has no load. Without the
keep in the synthesis script, the four unloaded tie cells were removed.

The function checks ran on the changed RTL with ``signoff run
signoff/soest_tex.toml -j 6 --only lock,design,bench,mutants,coverage``,
out folder ``build/signoff/rev-function``. The run ended in ``SIGNOFF
PARTIAL`` because the other checks were left out, and every check that ran
passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass, 3 of 3 and 14 of 14 items
   * - bench
     - pass, 16 of 16 items, every run ends in ``BENCH PASS``
   * - mutants caught (all, control)
     - 29 of 30 (96.7%), 15 of 20 (75%)
   * - coverage (lines, branches)
     - 99.19% (1,470 of 1,482), 97.61% (613 of 628)

These figures equal those of release 1.1. No mutant was drawn inside
``revision_field``. The survivors are those of release 1.1 (top 11, 94,
96, 100, 101, 103), and top 103 is now reported at line 116 of
``jtag_tap.sv`` because the new instance moved it down by ten lines. Gate
simulation, the equivalence check and the layout checks were not run on
this change.
