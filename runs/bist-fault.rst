bist-fault
==========

Until this run every BIST check of both benches expected a clean run, so no
March engine's compare was ever seen to mismatch. ``MBIST_STAT`` bits 2 to
16 were never seen set, the map of those bits to the fourteen memories was
not checked, and top mutant 101, which shortens sector 0's u bank test,
survived on the argument that only a faulty memory would show it.

A ``bist_fault`` test now stands in both benches. Modules bound into the
three SRAM macros force bit 5 of the macro's ``A_DOUT`` (the BIST port's read
data) to a stuck value in the one memory whose path below ``dut`` the test
names. The path is compared with netlist escapes removed, so the same force
works on the RTL and on netlists, where the macros keep their module and
instance names. Each memory is run in turn without a reset between, so a
failure bit that the next run did not clear would also show.

The sign-off design check refused the binds in the design's bench::

   fail bench/inside: 2 places where the bench reaches inside the design:
   tb/sector_tb.sv:99 bind RM_IHPSG13_2P_256x32_c2_bm_bist, tb/sector_tb.sv:100
   bind RM_IHPSG13_1P_256x64_c2_bm_bist

The binds therefore stand in ``soest_tex_fault_tb`` and ``sector_fault_tb``,
which hold the design's bench as an instance. Both are extra benches of the
sign-off configuration, so the mutation and coverage checks run them on the
RTL. Gate simulation does not run extra benches, and a release run does not
count them. ``make bist-fault-sector`` and ``bist-fault-top`` run them on
netlists in the simulator.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 34 22 18

   * - run
     - faulted memory, stuck value
     - result
     - wall time
   * - top, RTL
     - sector 0 u bank at 0, sector 2 geometry table at 1, pixel table at 0
     - ``MBIST_STAT`` 0000e, 00806, 10006, pass
     - 1.7 s in Verilator (66 us simulated), 5 s in the simulator with its
       build
   * - partition, RTL
     - u bank at 1, v bank at 0, geometry table at 1
     - ``bist_fail`` 001, 010, 100, pass
     - 0.1 s in Verilator (57 us simulated), 3.5 s in the simulator with
       its build
   * - top, netlists
     - as on the RTL
     - same values, pass
     - 5 s
   * - partition, netlist
     - as on the RTL
     - same values, pass
     - 2.5 s
   * - self-test, engines' compare cut off
     - first memory of each run
     - both runs fail as required
     - 2 s

The netlist runs used a synthesized top netlist and a routed partition
netlist from a build of the main line, not netlists of this commit. The
self-test lines were::

   BENCH FAIL bist_fail 000 with u_bank_u.u_macro faulty, not 001 (test bist_fault, cycle 2575)
   BENCH FAIL MBIST_STAT 00002 with u_sector0.u_bank_u.u_macro faulty, not 0000e (test bist_fault, cycle 2958)

Mutation check
--------------

``signoff run signoff/soest_tex.toml --only lock,design,bench,mutants -j 4``
passed lock, design, bench (16 of 16) and mutants in 12 minutes. Top mutant
101 is now caught::

   101,control,caught,soest_tex_fault_tb.test=bist_fault,"rtl/common/march_engine.sv:87:
   the value after 'next_completed = 1'b1;' inverted, in the logic of
   u_sector0.u_mbist.u_u_engine.next_completed"

Under that mutant the run read ``MBIST_STAT 00002 with u_sector0.u_bank_u.u_macro
stuck at 0``.

.. list-table::
   :header-rows: 1

   * - top mutants
     - before
     - after
   * - all drawn
     - 29 of 30
     - 29 of 30
   * - control logic
     - 15 of 20
     - 16 of 20 (15 of 20 by the design's bench alone, as a release counts)
   * - survivors
     - 11, 94, 96, 100, 101, 103
     - 11, 94, 96, 100, 103

The same check on the partition passed in 17 minutes, with 27 of 30 and 20
of 20 caught and the survivors 1, 11 and 22. The fault run caught no
partition mutant that the design's bench misses. The record-1.2 figure of
28 of 30 was not reached in this run, and the cause was not looked into.

Not checked: the fault runs from the random starts of gate simulation, the
coverage check with the extra benches, and the runs on netlists built from
this commit.
