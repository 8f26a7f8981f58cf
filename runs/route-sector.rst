route-sector
============

Clock tree, routing and GDS of ``sector`` from the trial placement, on the
RTL of commit 3d68d7a with the stages of commit 42a8469. It decides the
tree's settings and the margins of the repair steps.

The tree keeps IHP's fanout of 8 on every clock net, with a ``buf_16`` root,
clusters of 8, 150 um between buffers and a skew bound of 0.15 ns. It has
1,271 buffers over up to 23 levels and 170 mm of clock wire. Insertion delay
is 3.11 to 3.34 ns at the slow corner, most of it from the three nested
levels of clock gates. Every SRAM's clock arrives 0.05 to 0.18 ns before the
flops that take its read data, and the stage stops if one arrives later
(seen once with four buffers added on a memory clock, at -0.267 ns).

.. list-table:: Slack by stage (ns; TNS 0 where slack is positive)
   :header-rows: 1

   * - stage
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - placement, ideal clocks
     - +0.362
     -
     -
     -
   * - tree built, before repair
     - -0.801 (TNS -12.1)
     - -0.655 (TNS -26.7)
     - +1.383
     - -0.274 (TNS -13.3)
   * - after repair
     - +0.353
     - +0.240
     - +1.625
     - +0.100
   * - global route, before repair
     - +0.055
     - -0.026
     - +1.707
     - -0.014
   * - routed
     - +0.439
     - +0.224
     - +1.704
     - +0.100
   * - final, extracted
     - +0.376
     - +0.207
     - +1.757
     - +0.084
   * - sign-off
     - +0.187
     - +0.233
     - +1.784
     - +0.072

Sign-off times the slow corner with 1.12 times the extracted capacitance and
reads setup about 0.19 ns worse than the flow, so the repair steps keep a
setup margin of 0.2 ns. The hold margin of 0.1 ns, needed into the SRAMs,
applies to every endpoint because the repair command takes one margin for
all, and cost 784 hold buffers.

Global routing had no overflow. 30 grid edges lay over the adjusted capacity
(50 tracks after repair), none over the real capacity, in the margin west of
the v bank and at its north-east corner. Detailed routing left no violation,
and antenna repair placed 12 diodes with no violation left. Wire length is
1.45 m on Metal2 to Metal5.

The layout groups of sign-off (placement, macros, grid, routing, antenna,
slack, clocks, electrical) all passed: worst fanout 8 of 8, worst
capacitance 272 of 300 fF, clock slew 62.9 of 150 ps, port skew 0.118 of
0.5 ns. Not run in this record: the sector's power and drop, which failed
to run in the whole sign-off of this layout because the bench did not yet
name the design ``dut``.
