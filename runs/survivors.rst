survivors
=========

Nine mutants of the sign-off mutation check survive the benches of release
1.1 (``release-1.0`` gives each with its argument). Both levels pass their
bars with them. ``make survivors`` proves for four of them that the mutated
RTL gives the same outputs as the original from reset, at the ports of the
smallest module that holds the argument. The figures below are from
``make survivors-selftest``, ``make survivors`` and ``make
survivor-top-100`` at commit f725f66.

How a proof is built
--------------------

``tests/survivors/miter.py`` runs inside Yosys. It elaborates the module
twice, from the original RTL and from a copy in which one ``sed`` line
applies the mutation; the line names its source line, and the target stops
if the mutation no longer applies. Both copies take the same inputs, and an
assertion compares each output. ABC's ``dprove`` then proves the
assertions on the miter's AIGER file (``tests/survivors/prove.py``), which
reads the verdict from ABC's text, since ABC exits 0 either way. A time-out,
an undecided verdict or a missing verdict line fails the target.

The proofs assume:

- the reset inputs are held low in the first step and are free after it,
  so a reset may return at any step;
- registers without a reset start at one free value, the same in both
  copies; a register that the mutant leaves without reset starts free in
  the mutant alone. A free start in each copy fails the original against
  itself, since the output register ``track_z0`` of ``track_refit`` has no
  reset;
- each clock is a free input that ticks in any step, and where a module
  has two (``track_fifo``: ``clk`` and ``trk_clk``) they tick in any order
  or together. The synchronizers are ideal: no metastability and no
  delay beyond their registers;
- the kit's clock gate is a load enable of its registers (``GATE`` or
  ``SCE``), without the latch's timing or a glitch; a register that takes
  a gated clock on its falling edge stops the build;
- ``scan_en`` is held at 0, as in the equivalence check of the netlist,
  since the RTL holds no scan path;
- an ``x`` of the RTL, as in an unreachable case, is 0 in both copies.

No proof certificate is written or checked.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - mutant
     - module (clocks)
     - verdict, time
     - what the mutation does
   * - sector 11
     - ``pair_core`` (clk)
     - proved, 1 s
     - ``slice_first`` never reset
   * - top 11
     - ``track_refit`` (clk)
     - proved, 2 s
     - ``done_sent`` never reset
   * - top 94
     - ``track_fifo`` (clk, trk_clk)
     - proved, 44 s
     - ``~request_seen`` removed from ``trk_ready``
   * - sector 22
     - ``pair_engine`` (clk)
     - proved, 31 s
     - ``core_active`` stuck at 1 in the engine gate's enable
   * - top 100
     - ``pair_engine`` with a model of the u bank's three-cycle read
       (``tests/survivors/bank_latency.sv``), its read address compared
       only while its read enable is 1
     - undecided
     - the reader's issue register loads on end markers

``make survivors-selftest`` gives the same flow two mutants that do change
an output, and passes only on a counterexample for each:

.. code-block:: text

   survivor selftest-slice-first: counterexample in 0 s, token_v_index differs in step 5
   survivor selftest-done-sent: counterexample in 0 s, trailer_valid differs in step 2

Top 100 stays out of ``make survivors``; ``make survivor-top-100`` runs it
alone. At f725f66 it ended undecided after 263 s of ``dprove``
(``survivor top-100: undecided in 263 s``), and the target failed, as it
must. ABC runs in the survivor's build folder, so the unsolved reduced
miter that it then writes, ``sm01.aig``, lands in
``build/tests/survivors/top-100/``. A run of ``make survivor-top-100`` with
the prover moved there, on 308c705, ended undecided after 245 s, wrote
``sm01.aig`` into that folder and left the repository root as it was
(``git status --short --ignored``). Before the target was written, a PDR run took 720 s on
the same miter and reached frame 11 without a verdict, and ``bmc3`` found no
difference in 13 frames; neither is a proof.

Not attempted
-------------

- Sector 1 inverts a clock gate's clock: the gated register loads half a
  cycle early. A proof needs both clock edges and the gate's latch, which
  the miter's model of the gate leaves out.
- Top 96 differs only after a double error on a stored track, and the
  specification gives no data for an uncorrectable read.
- Top 101 differs only with a faulty memory, which no input creates.
- Top 103 rests on TCK running at most 25 MHz while ``clk`` runs, a timing
  assumption between two clocks that the miter's free ticks do not hold.

Their arguments in ``release-1.0`` stand traced in the RTL, not proved.
