trial-top
=========

The first synthesis and placement of ``soest_tex`` with the four partitions
as blocks from their placed views, on commit db681a5. It sizes the band and
the die.

Synthesis gave 58,724 cells and 11,393 flops for the top level's own logic,
4.2 times the 14,000-cell estimate and 2.1 times the limit's 28,000. The 32
match lanes dominate: one lane synthesized alone to 1,158 cells with 198
flops, about 37,000 cells for the array. An earlier synthesis, before the
top-level units reached their present form, gave 63,911 cells. The lanes keep
a 19-bit key (score, azimuth residual and the sign of the z residual), which
orders points exactly as the specified 27-bit key.

The band is 729.54 um high for 1,327,137 um2 of cells and 164,030 um2 of
SRAM at 53.8%, the keep-out 844.80 x 366.66 um, the core 4224.96 x
2094.12 um and the die 4304.64 x 2177.28 um. The plan's first estimate of the
band was 350 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst slack (setup, ideal clocks)
     - +0.558 ns
   * - TNS
     - 0.000 ns
   * - band utilization
     - 53.8% planned
   * - flops behind a clock gate
     - 95.8% of the top level's own (synthesized netlist)

Without a pass of setup repair after global placement, an earlier trial
missed by 0.78 ns on the broadcast of the merged points to the 32 lanes. The
placement script now repairs setup once before detailed placement.

The power grid script refused the run twice until the six feed taps recorded
in the settings matched the taps that it computed from the new outline, so
that the taps named as supply sources always match the layout.

Not run in this record: clock tree, hold, routing and IR drop. Shift mode
missed by 0.77 ns on the reset bypass into the reset pins, and hold into the
SRAMs' BIST data pins by 0.51 ns; both are left for the clock-tree stage.
