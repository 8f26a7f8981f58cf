signoff-sector
==============

The whole sign-off run of ``sector`` on the routed partition (RTL frozen at
9aa8e19, layout stages of 42a8469, bench of the commit that follows it),
with ``--record``. Its verdict is SIGNOFF PASS: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge. The main
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.187 ns
   * - hold slack, worst mode and corner
     - +0.072 ns
   * - clock latency, skew
     - 3.29 ns, 0.21 ns
   * - cells (buffers and ties aside)
     - 13,941 of 34,000 planned
   * - utilization
     - 54.2%
   * - wire length
     - 1.45 m
   * - power, bench workload, typical corner
     - 17.2 mW
   * - static drop at that power
     - 0.069% (limit 0.6%)
   * - pairing, 16 clusters a side
     - 32 cycles (goal at most 32)
   * - mutants
     - 26 of 30, 20 of 20 in control logic
   * - DRC
     - the kit's main and extra rules, no marker

An earlier whole run of the same layout (ROUTE's, before the bench named the
design ``dut``) failed bench, gatesim, power and ir on the bench, mutants and
rtl on a file missing from the design's list, and structure on three unread
inputs (``scan_mode`` and two bits of the v link that no word uses). The
bench, the file list and two ``[[allow]]`` entries with their reasons
answered these, and no layout change was needed.
