trial-sector
============

The first full-size synthesis and placement of ``sector`` with eight lanes,
on commit 3d68d7a. It sets the partition's outline and decides ``LANES``.

Synthesis gave 14,402 cells and 4,066 flops (589,240 um2, of which
285,714 um2 are the three SRAMs). An earlier synthesis of the same units at
eight lanes, before the pairing engine's final pipeline, gave 16,309 cells.
Both lie within 15% of the 17,000-cell estimate, so ``LANES`` stays at 8.
The pairing engine alone synthesized to 9,407 cells at eight lanes and 7,889
at four, so four lanes would have moved the partition 1,500 cells away from
the estimate.

The floorplan derived a core of 1018.56 x 1323.00 um from 415,708 um2 of
cells at scan-flop size. Placement with scan stitching, repair and detailed
placement reached:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst slack (setup, ideal clocks)
     - +0.362 ns
   * - TNS
     - 0.000 ns
   * - utilization
     - 52%
   * - scan chains
     - 1016, 1017, 1017 and 1017 flops
   * - flops behind a clock gate
     - 98.7% (synthesized netlist)

The worst path is the recovery check from ``rst_n`` (4.4 ns of input budget)
to the engine's committed-count register, through the reset buffer tree.
The first register-to-register paths are the slice register and the
multiplier stage of the point conversion.

Not run in this record: clock tree, hold, routing, DRC and sign-off beyond
the early constraint checks, which passed in all three modes.
