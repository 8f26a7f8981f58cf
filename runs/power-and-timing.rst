power-and-timing
================

The project's own checks of the routed design at commit 61e9819 (flat timing
again at a61068c): power of the three bench runs at the typical corner,
static drop at 1.25 times full power, and flat timing across both levels.
Parasitics are extracted from the routed databases with the kit's RC rules.

Power
-----

Every run is measured over the same 600 cycles (two trigger intervals),
with 100% of pins annotated from the bench's activity on the final netlists.

.. list-table::
   :header-rows: 1

   * - run
     - event spacing
     - cells (mW)
     - SRAM (mW)
     - total (mW)
   * - full (workload)
     - 300, 300
     - 108.03
     - 13.85
     - 121.88
   * - idle
     - no events
     - 27.05
     - 0.00
     - 27.05
   * - quarter
     - 300, 300
     - 37.96
     - 0.88
     - 38.84

Quarter power is 31.9% of full, within the 40% target. Idle standard-cell
power is 25.0% of full, against 15%. Of the 27.05 mW, 17.2 mW is clock
buffers (10.6 in the partitions and 6.6 at the top), 7.3 mW flops on the
free-running clock and 1.9 mW the clock inputs of the gates. The partition
clock gate is on whenever the sector is unmasked, so its tree toggles with
no event in flight. The fix is an RTL change: the partition gate must follow
the partition's activity (an event in a link, the banks, the engine or the
point FIFO), not the mask. It is not made in this record.

Static drop
-----------

At 1.25 times full power (152 mW), with the six feed taps a rail as sources
and each partition as a block current:

.. list-table::
   :header-rows: 1

   * - rail
     - top
     - partition (u_sector2)
     - together
   * - VDD
     - 17.20 mV (1.433%)
     - 0.133%
     - 1.567%
   * - VSS
     - 15.90 mV (1.325%)
     - 0.124%
     - 1.449%

The total is within the 2% target on both rails. The top's grid takes more
than its 1.25% share, and a partition far less than its 0.75%. The worst
point is the band's south-east corner, furthest from the north taps, which
carry 58% of the current. The taps carry 15.5 to 26.4 mA each, the middle
south tap the least. Wider TopMetal1 and TopMetal2 straps in the band's
eastern half are the next step to bring the top within its share.

Flat timing
-----------

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func
     - +0.122
     - +0.236
     - +2.182
     - +0.058
   * - shift (before a61068c)
     - -1.203
     - +0.236
     - +3.759
     - +0.058
   * - shift (a61068c)
     - +5.691
     - +0.236
     - +6.747
     - +0.058
   * - bist
     - +0.122
     - +0.236
     - +2.182
     - +0.058

The shift miss was ``rst_n`` through the scan-mode reset bypass into every
partition flop's reset pin, which the top's own timing could not see behind
the partition's timing model. The tester holds the resets inactive while it
shifts, so the top's constraints now hold them by case analysis in shift.

Each check was seen to fail on a wrong input: idle activity replaced by the
full run's, one tap a rail (7.9% drop), and 10 ns of setup uncertainty.
