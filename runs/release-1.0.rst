release-1.0
===========

Release 1.0 of Soest-TEX is commit c31460f. On a clean checkout of it, with
an empty build folder, ``make signoff RELEASE=1`` built both levels to GDS,
judged each by the sign-off command under the release bars against the
figures recorded in ``runs/signoff.csv`` (run ``closure-signoff``), and ran
the project's own checks on the final netlists. ``make handoff`` then built
the hand-off views. The routed layouts are the same, byte for byte, as those
of ``closure-signoff``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS soest_tex: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - soest_tex
   * - setup slack, worst mode and corner (ns)
     - +0.195
     - +0.287
   * - hold slack, worst mode and corner (ns)
     - +0.049
     - +0.108
   * - cells, buffers and ties aside (limit)
     - 13,961 (51,000)
     - 57,281 (171,000)
   * - die (um2, goal)
     - 1,384,151 (1,398,000)
     - 9,490,539 (9,586,000)
   * - power of the workload at typical (mW)
     - 16.2
     - 83.6, each partition at 16.2 as its Liberty states it
   * - static drop at the workload's power, VDD / VSS
     - 0.073% / 0.050%
     - 0.515% / 0.472%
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
cells, at both levels here; they ran once on these layouts (``closure``).
Density was not checked. The top's rtl check rests 308 of 35,500 compare
points on 20,000 random cycles rather than on proof.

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
       of 11,471), by hand on the run's synthesized netlist
   * - scan flush on the final netlists
     - 4 chains of at most 1,018 flops a partition in 2,121 cycles; 21
       chains of at most 2,711 through the top in 5,507 cycles
   * - control outputs known after reset
     - 13 in the partition, 11 at the top
   * - power at typical over 1,200 cycles after the first event has left
     - full (paced) 110.30 mW cells and 13.66 mW SRAMs, 123.96 mW; idle
       13.39 mW, 12.1% of full (limit 15%); quarter 31.86 mW, 25.7%
       (limit 40%)
   * - static drop at 1.25 times full power
     - VDD 1.308% (top 1.158%, partition 0.150%), VSS 1.239%, limit 2%
   * - flat timing, slow and fast corners
     - func and bist setup +0.102 ns, hold +0.056 ns; shift setup +5.215
       ns, hold +0.056 ns

Hand-off
--------

``make handoff`` wrote 59 files, 658 MB, each listed in
``MANIFEST.tsv`` with commit c31460f, in 3 minutes 23 seconds. Its checks
passed: the LEF pins agree with the DEF, the supply pins are on TopMetal2,
the keep-out is clear, each clock-to-output table of the timing models is
faster at each faster corner, and every placed cell has a layout in the
GDS. Worst slacks from its timing reports, in ns (setup / hold), the same in
``func`` and ``bist``:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - sector
     - +0.102 / +0.207
     - +1.178 / +0.129
     - +1.726 / +0.056
   * - soest_tex, with the partition's models
     - +0.239 / +0.325
     - +1.501 / +0.193
     - +2.151 / +0.109
   * - flat
     - +0.102 / +0.207
     - +1.577 / +0.129
     - +2.125 / +0.056

These reports come from the flow's extraction, which reads the partition's
worst setup path 0.09 ns below sign-off's (``closure``).

Surviving mutants
-----------------
The survivors below change no output that any input sequence can reach.
Each argument was traced in the RTL and none was proved by a tool. The
sign-off command's own prover cannot settle mutants on a clock gate's pins,
because it compares the inputs of the kit's cells, clock gates included.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - level and mutant
     - argument
   * - sector 1, the clock of ``u_link_u.u_event_gate`` inverted
     - The gated register ``event_number`` then loads at the falling edge of
       the cycle in which ``event_start`` is 1 rather than at the rising edge
       that ends it. ``in_data`` is stable over that cycle, so both take the
       same word. The register is read only through ``list_entry`` when
       ``push_end`` is 1, which needs ``in_event``; ``in_event`` is set only
       by ``event_start`` and cleared by reset, so every read follows an
       ``event_start`` with no later one. The two differ only with
       ``scan_en`` at 1, where the gate is open every cycle; a bench cannot
       raise it in function because the chains then shift. In a layout the
       mutant is a half-cycle timing fault.
   * - sector 11, ``u_engine.u_core.slice_first`` never reset
     - It loads ``slice == 0`` on every engine clock edge and is read only
       in ``keep = best_valid && !slice_first``. ``best_valid`` is reset and
       changes only on an engine edge with ``carry_step``, and the engine
       gate's enable does not depend on ``slice_first``. Until the first
       engine edge ``keep`` is 0 whatever it holds; from that edge on both
       designs hold the same value.
   * - sector 22, ``core_active`` stuck at 1 in the engine gate's enable
     - The mutant adds engine clock edges only in cycles where the original
       enable is 0, when ``start``, ``running``, ``slice_valid``,
       ``token_valid`` and every ``stage_valid`` are 0. At such an edge
       every register of the core and the conversion holds or reloads its
       own value, except ``slice_first`` (which can turn 1 earlier, only
       after reset) and ``slice_end`` (which follows ``head_end``). Both are
       read only through registers whose load needs ``slice_valid``, which
       rises only after an edge that both designs take from the same state.
       The mutant costs clock power while the partition clock runs and the
       engine is idle. A bench check of the enable would need a reference
       into the design, which the sign-off bench rules refuse.
   * - top 11, ``done_sent`` never reset
     - It is read only through ``event_active & ...``. ``event_active`` is
       cleared by ``rst_n`` and rises only on a handover, which clears
       ``done_sent`` on the same edge; before that every read is masked.
   * - top 94, ``~request_seen`` removed from ``trk_ready``
     - ``request_seen`` and ``running_seen`` come from equal two-stage
       synchronizers on ``trk_clk`` with the same reset, of
       ``read_request`` and ``read_running``. These are never high together:
       the request is set only while the read side is not running, the
       running flag only after the request has cleared, and a stopped read
       side requests one edge later at the earliest. So ``request_seen`` is
       0 whenever ``running_seen`` is 1.
   * - top 96, a lane's window valid set after a clear
     - Lane 31's result is read only for events of 32 tracks, which always
       write lane 31's window. A stale valid shows only after a double
       error on a stored track's index bits, and the specification does not
       say what data an uncorrectable read returns, so no test can expect a
       value.
   * - top 100, the reader's issue register loads on end markers
     - The extra loads change the u bank's read address while its enable is
       0, which the memory ignores, and the end marker's tag, which no
       output uses for an end entry (traced through the pairing core and the
       point conversion).
   * - top 101, one March engine's completion inverted
     - Sector 0's u engine stops after its first write pass and leaves the
       same all-zero contents. Its sector's done still waits for its other
       engines and the top waits for all fourteen, so the hold length, done
       and fail bits are unchanged. It would show only with a faulty
       memory, which no input can create. ``MBIST_STAT`` reports the whole
       run's done, not each engine's.
   * - top 103, every instruction update takes a status snapshot
     - The snapshot is read only while the instruction register holds
       STATUS or MBIST_STAT, and loading either renews it in both designs.
       An extra request from an earlier instruction has settled at least 9
       TCK cycles before. This holds while ``clk`` runs and TCK is at most
       25 MHz, as the specification requires.

Not run
-------

The release run leaves out the kit's extra DRC rules and density. Neither
the hand-off's timing models nor its SDC files were read back by the
sign-off command. The BIST test's check of the edges on which the last
tracks are taken holds at the phase of the sign-off simulator and fails in
the team's simulator, whose clocks start at another phase. No formal proof
stands behind the survivors' arguments.

Run times: ``make signoff RELEASE=1`` 75 minutes (both layouts 5, the
partition's sign-off 21, the top's 32, the own checks 17), and ``make
handoff`` 3 minutes.
