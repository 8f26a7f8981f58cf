survivors
=========

The last run of the sign-off mutation check on the current RTL caught top 28
of 30 and 15 of 20 in control logic, and sector 27 of 30 and 20 of 20, so
both levels pass their bars. The design's bench has since gained a test that
catches top 17 (below). Nine mutants survive it: sector 1, 11 and 22, and
top 12, 94, 97, 101, 102 and 104. ``make survivors`` proves for four of them
(sector 11 and 22, top 12 and 94) that the mutated RTL gives the same
outputs as the original from reset, at the ports of the smallest module that
holds the argument. Top 101's proof ends undecided, and it rests on an
argument traced in the RTL, as do sector 1, top 97 and top 104. Top 102 is
caught only by the top's fault bench, which a release run leaves out, so a
release counts it as survived. The figures below are from ``make
survivors``, ``make survivors-selftest`` and ``make survivor-top-101`` at
commit 03ce4ca.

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
   * - top 12
     - ``track_refit`` (clk)
     - proved, 2 s
     - ``done_sent`` never reset
   * - top 94
     - ``track_fifo`` (clk, trk_clk)
     - proved, 45 s
     - ``~request_seen`` removed from ``trk_ready``
   * - sector 22
     - ``pair_engine`` (clk)
     - proved, 30 s
     - ``core_active`` stuck at 1 in the engine gate's enable
   * - top 101
     - ``pair_engine`` with a model of the u bank's three-cycle read
       (``tests/survivors/bank_latency.sv``), its read address compared
       only while its read enable is 1
     - undecided, 292 s
     - ``!job_end`` stuck at 1 in the enable of the reader's issue register,
       which then loads on end markers

``make survivors-selftest`` gives the same flow two mutants that do change
an output, and passes only on a counterexample for each:

.. code-block:: text

   survivor selftest-slice-first: counterexample in 0 s, token_v_index differs in step 5
   survivor selftest-done-sent: counterexample in 0 s, trailer_valid differs in step 2

Top 101 stays out of ``make survivors``, and ``make survivor-top-101`` runs
it alone. It ended undecided after 292 s of ``dprove``
(``survivor top-101: undecided in 292 s``), and the target failed, as it
must. ABC runs in the survivor's build folder, so the
unsolved reduced miter that it writes, ``sm01.aig``, lands in
``build/tests/survivors/top-101/``. A PDR run of 720 s on the same miter
reached frame 11 without a verdict, and ``bmc3`` found no difference in 13
frames. Neither is a proof.

Arguments
---------

The files of top 12, 94, 97, 101 and 102 and of the three sector survivors
are unchanged since release 1.2, so the proof targets' sed programs still
name their lines and the arguments below still apply to their code. Top 104
lies in ``jtag_tap.sv``, which has since gained the snapshot's renewal by
``rst_n``, and its argument was traced again in that code. None of the
arguments below is proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - mutant
     - argument
   * - sector 1
     - The clock of ``u_link_u.u_event_gate`` is inverted, so
       ``event_number`` loads at the falling edge of the cycle in which
       ``event_start`` is 1. ``in_data`` is stable over that cycle, so both
       designs take the same word. The register is read through
       ``list_entry`` only when ``push_end`` is 1, which needs ``in_event``,
       and ``in_event`` is set only by ``event_start``. The two differ only
       with ``scan_en`` at 1. A proof needs both clock edges and the gate's
       latch, which the miter's model of the gate leaves out.
   * - top 97
     - ``valid_q`` of lane 31's window set 0 in ``match_lane`` stays 1 after
       a clear. Lane 31's result is read only for an event of 32 tracks,
       whose words carry the indices 0 to 31 in order, so every such event
       writes lane 31's window in its set. A stale valid can show only when
       an uncorrectable read corrupts a stored track's index, and the
       specification gives no data for an uncorrectable read, so no test can
       expect a value. An event that lost a track to ``trk_rst_n`` or to a
       BIST hold closes with the timeout flag and sends no ROI.
   * - top 101
     - The extra loads change the u bank's read address while its read
       enable is 0, which the memory ignores, and the end marker's tag,
       which no output uses for an end entry (traced through the pairing
       core and the point conversion).
   * - top 102
     - Sector 0's u bank engine completes after its first write pass and
       leaves the same all-zero contents, so hold length, done and the fail
       bits are unchanged with good memories. The top's fault bench
       (``soest_tex_fault_tb``, ``runs/bist-fault.rst``) catches it with a
       stuck read bit in that bank (``MBIST_STAT`` 00002, not 0000e). The
       sign-off check runs that bench as an extra bench.
   * - top 104
     - Every Update-IR toggles ``snapshot_request``, not only a load of
       ``STATUS`` or ``MBIST_STAT``. A snapshot is read only while the
       instruction register holds one of those two, and loading either
       toggles the request in both designs, at the same edge. An extra
       toggle from an earlier Update-IR lies at least 9 TCK cycles before,
       and the ``clk`` side of the handshake follows it within three ``clk``
       edges and returns the acknowledge within three TCK edges, so both
       designs start the load from an acknowledged request. The renewal by
       ``rst_n`` and ``snapshot_cleared`` do not depend on the mutated
       term. ``jtag_trst_n`` returns the request to 0 in both designs, and
       the one whose ``clk`` side stood at 1 takes one more snapshot, which
       settles long before the first load after the reset. The argument
       needs ``clk`` running and TCK at most 25 MHz, a timing assumption
       between two clocks that the miter's free ticks do not hold.

Caught since that run
---------------------

Top 17 (``floor_event[1]`` stuck at 0 in ``floor_event - 12'd1`` of
``track_rx``) survived the same run. The ``skip_run`` test now sends the
three tracks of a passed-over event (1509) after the newer event 1510 is
admitted and requires ``LATE_TRACKS`` 3. Because 1510 ends in binary 10, the
mutant's floor lets those tracks into the store. With the mutation applied
by hand to ``track_rx.sv`` (line 151) the test fails at seeds 151, 5, 77 and
1234:

.. code-block:: text

   BENCH FAIL STATUS 2903000000090000: LATE_TRACKS 0, not the 3 tracks of passed-over event 1509

Not run
-------

The mutation check has not been run again with the new ``skip_run`` test,
so top 17's verdict in it is not recorded. Top 102 under the fault bench
was not run again, and its catch rests on ``runs/bist-fault.rst``.
