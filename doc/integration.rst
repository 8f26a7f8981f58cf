Integration
===========

``soest_tex`` is delivered to the chip as a hard block of 4306.56 x
2203.74 um with one supply pair, VDD and VSS at 1.2 V. Four copies of the
``sector`` partition stand in a row along its south edge, on a channel of
rows that holds their port buffers. The top level's own logic and its two
SRAMs fill the band above them. The north-east corner is a keep-out that the
block leaves to the chip. Signals use Metal2 to TopMetal1, and TopMetal2
carries power only.

.. image:: soest_tex_layout.png
   :alt: soest_tex: four partitions with their SRAMs on the port channel along the south edge, the band's cells with the spare clusters in red and two SRAMs above them, the keep-out at the north-east corner

Coordinates below are in microns from the die's lower-left corner.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/`` from
their final layouts, and builds those layouts first where they are missing.
None of the views is committed. The chip takes the block by the ``soest_tex``
views. The partition's views come with them for analyses that read the two
levels apart.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``gds/soest_tex.gds``
     - the block, merged with the partition's layout and the kit's cells
       and SRAMs
   * - ``gds/sector.gds``
     - the partition, merged with the kit's cells and SRAMs
   * - ``lef/soest_tex.lef``, ``lef/sector.lef``
     - abstracts with pins and obstructions; the block's supply pins are on
       TopMetal2, and the keep-out is free of obstructions
   * - ``lib/soest_tex_{slow,typ,fast}.lib``
     - timing models of the block
   * - ``lib/sector_{slow,typ,fast}.lib``
     - timing models of the partition, which the top level was built with
   * - ``netlist/soest_tex.v``, ``netlist/sector.v``
     - final netlists with scan; ``soest_tex`` instantiates ``sector``
       four times (``u_sector0`` to ``u_sector3``)
   * - ``spef/{soest_tex,sector}_{slow,typ,fast}.spef``
     - parasitics of each level at each corner; the partition's file serves
       each of its four instances
   * - ``sdc/{soest_tex,sector}_{func,shift,bist}.sdc``
     - constraints, one file a mode
   * - ``scan/{soest_tex,sector}_chains.csv``
     - each chain with its length, scan-in and scan-out port, and first and
       last flop
   * - ``spares/{soest_tex,sector}_spares.tsv``
     - the spare map: every spare cell, its tie and clock-gate cells and
       the revision field's ties, with cell, place, orientation, cluster,
       kind and state (`Spare cells and metal revisions`_)
   * - ``timing/summary.csv``, ``timing/*.rpt``
     - worst setup and hold slack and the five worst paths in each mode and
       corner, for the partition alone, the top level with the partition's
       models, and both levels flat
   * - ``power/figures.txt``
     - power of the idle, quarter and full runs at the typical corner, with
       cells and SRAMs apart
   * - ``power/ir_{vdd,vss}_{soest_tex,sector}.png``
     - maps of the static drop at 1.25 times full power
   * - ``MANIFEST.tsv``
     - each file with its size and the commit that built it

The SPEF of each level is extracted from its final DEF with the rules,
model and layer resistances that sign-off uses, at 1.12 times the extracted
capacitance at the slow corner, 1.0 at typical and 0.88 at the fast corner.
The timing reports lie within 10 ps of sign-off's in every mode and corner,
on the same worst endpoints (``make handoff`` checks this against the last
sign-off run). Every level is timed one corner a session, with the
extraction read before the constraints, as sign-off times. With several
corners loaded, the port budgets would count from a reference register
chosen across all of them. The partition alone and the top alone are timed
by the open timer that sign-off runs, both levels flat by the layout
program's. The two differ on an output whose budget counts from a reference
register: for hold, sign-off's timer takes the register's early clock
arrival, the layout program's its late arrival less the pessimism of the
shared clock path. On the top of release 1.1 the output ``strip0_v_ready``
holds by 0.199 ns at the fast corner in the first and by 0.087 ns in the
second, against ``u_track_match.cand_layer[1]``, which arrives at 1.224 ns
early and 1.353 ns late. A chip timer that counts the reference's late
arrival for hold reads the hold of the top's ``clk`` outputs about 0.11 ns
lower than sign-off does at the fast corner. In the layout program's timing
of the top at that corner the least hold slack of any endpoint is 0.087 ns
(the hand-off at 7d39d99, ``runs/release-1.1.rst``). At the slow and fast
corners the flat reports' worst setup and hold slack must lie within 2 ps of
the project's flat check (``make flat-timing``), which ``make handoff`` runs
when its tables are out of date.

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow corner's delays. The models are
written from constraints without ``set_driving_cell``, which the model would
otherwise count into every arc. Each model keeps the arcs of ``scan_en``
and ``scan_mode``, so that it serves every mode. ``make handoff`` times each
model under the ``func`` constraints and compares it with its block on the
same extraction: every input's setup and hold time and every output's
earliest and latest arrival agree within 10 ps or 2% of the block's figure,
whichever is larger, at every corner. The top level's models have no arc on
``rst_n``, ``trk_rst_n`` and ``jtag_trst_n``, whose only check is the delay
bound given under `Clocks and resets`_. A Liberty arc cannot state such a
bound, and the model writer turns it into a setup arc from which the clock
tree's insertion delay has been taken, up to 3.4 ns optimistic. The netlists
leave out the filler cells, which stand only in the GDS.

.. list-table:: Corners
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - corner
     - supply
     - temperature
     - cells' Liberty
     - SRAMs' Liberty
   * - slow
     - 1.08 V
     - 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - typ
     - 1.20 V
     - 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - 1.32 V
     - -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``

The kit gives the SRAMs' fast view at -55 C only, and the fast corner uses
it.

Pins
----

The strip links enter the south edge straight below their partition's own
pins, each pin on the layer of the partition pin above it. The track port,
the scan pins and the TAP are on the west edge beside the band, the ROI port
on the east edge just below the keep-out, and ``clk`` and ``rst_n`` at the
north centre. Pins on the south and north edges are 0.20 x 0.72 um, and
those on the west and east edges 0.72 x 0.20 um.

.. list-table:: Pin spans (centres)
   :header-rows: 1
   :widths: 14 86

   * - edge
     - span (um)
   * - south
     - ``strip{S}_*``: x = 834.24 + 1064.16 S to 1064.64 + 1064.16 S, the u
       link west of the v link
   * - west
     - y = 1433.46 to 2159.22
   * - east
     - y = 1720.74 to 1794.66
   * - north
     - ``clk`` and ``rst_n``, both at x = 2103.84

A budget is the time that the chip may take outside the block, counted from
the clock edge at the mean clock arrival of the block's registers. For an
input it is the latest arrival at the pin, and for an output the time from
the pin to the chip's capturing register, its setup included. The earliest
input change and the hold time at an output are both 0 ns. The table gives
the budgets in ``func`` and ``bist``.

.. list-table:: Pins and budgets
   :header-rows: 1
   :widths: 9 33 7 16 17 18

   * - edge
     - ports
     - count
     - layer
     - input
     - output
   * - south
     - ``strip{S}_{u,v}_data[31:0]``
     - 256
     - Metal2 (144), Metal4 (112)
     - 2.9 ns
     -
   * - south
     - ``strip{S}_u_valid``
     - 4
     - Metal2
     - 2.9 ns
     -
   * - south
     - ``strip{S}_v_valid``
     - 4
     - Metal4
     - 2.9 ns
     -
   * - south
     - ``strip{S}_{u,v}_ready``
     - 8
     - Metal2
     -
     - 2.9 ns
   * - west
     - ``trk_clk``
     - 1
     - Metal3
     - clock
     -
   * - west
     - ``trk_rst_n``
     - 1
     - Metal3
     - asynchronous
     -
   * - west
     - ``trk_valid``, ``trk_data[63:0]``
     - 65
     - Metal3
     - 3.5 ns
     -
   * - west
     - ``trk_ready``
     - 1
     - Metal3
     -
     - 3.5 ns
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``
     - 22
     - Metal3
     - 1.838 ns (25% of ``clk``)
     -
   * - west
     - ``scan_out[19:0]``
     - 20
     - Metal3
     -
     - 1.838 ns
   * - west
     - ``scan_in[20]``
     - 1
     - Metal3
     - 1.969 ns (25% of ``trk_clk``)
     -
   * - west
     - ``scan_out[20]``
     - 1
     - Metal3
     -
     - 1.969 ns
   * - west
     - ``jtag_tck``
     - 1
     - Metal3
     - clock
     -
   * - west
     - ``jtag_trst_n``
     - 1
     - Metal3
     - asynchronous
     -
   * - west
     - ``jtag_tms``, ``jtag_tdi``
     - 2
     - Metal3
     - 10 ns
     -
   * - west
     - ``jtag_tdo``
     - 1
     - Metal3
     -
     - 10 ns
   * - east
     - ``roi_ready``
     - 1
     - Metal3
     - 3.7 ns
     -
   * - east
     - ``roi_valid``, ``roi_data[47:0]``
     - 49
     - Metal3
     -
     - 3.7 ns
   * - north
     - ``clk``
     - 1
     - Metal2
     - clock
     -
   * - north
     - ``rst_n``
     - 1
     - Metal4
     - asynchronous
     -
   * - TopMetal2
     - ``VDD``, ``VSS``
     - 2
     - TopMetal2
     - supply
     -

In ``shift`` every data, scan and TAP port has 25% of the 40 ns period,
10 ns, as its budget. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is
taken outside on the next rising one. The budgets assume that an
``sg13g2_buf_4`` drives each clock input, an ``sg13g2_buf_2`` each other
input, and that each output carries 20 fF. Every switching port meets a
buffer inside the block, and repair never hangs a load on a port net ahead
of its buffer (run ``record-1.5``).

Clocks and resets
-----------------

``clk`` (136 MHz), ``trk_clk`` (127 MHz) and ``jtag_tck`` (25 MHz at most)
are asynchronous to each other. Each reset is asserted asynchronously and
released inside the block through a two-stage synchronizer of its own
domain, so the chip needs no reset synchronizer of its own. A reset of one
domain alone leaves the others running, with the outcomes given in
:doc:`interface`. The resets have no budget at the block's pins. Inside the
block their wires are bounded by one ``clk`` period, 7.352 ns, from the pin,
without clock latency (``set_max_delay -ignore_clock_latency`` in the
constraints). The timing models carry no arc for them, so the chip's own
timing does not check this bound.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - clock
     - ``func``, ``bist``
     - ``shift``
     - sinks
   * - ``clk``
     - 7.352 ns
     - 40 ns
     - the partitions, the SRAMs and the top level's registers but those
       below
   * - ``trk_clk``
     - 7.874 ns
     - 40 ns
     - the track FIFO's write side
   * - ``jtag_tck``
     - 40 ns
     - 40 ns
     - the TAP

The constraints take 0.22 ns of setup and 0.05 ns of hold uncertainty on
every clock, with derates of 5% early and late on cells and nets.

Bring-up
--------

At power-on ``rst_n`` and ``trk_rst_n`` must be asserted together, because a
link's place in a configuration packet is cleared only while both are low.
``jtag_trst_n`` must be asserted too, because only it clears the memory BIST
request, and ``clk`` must run for at least three cycles while all three are
low, so that the cleared request reaches the BIST sequencer, whose record of
it has no reset. After reset every table counts as not loaded until ``TABLES_LOADED``
is written with 1, and events are closed with an error flag. ``rst_n`` leaves
the tables' contents as they are. The configuration is sent in-band on
sector 0's u link before the first event: the registers, the geometry words
of the sensors in use, the pixel table, and last ``TABLES_LOADED`` = 1.
Memory BIST is requested through the TAP (``MBIST_CTRL``), and afterwards the
tables must be loaded again.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 10 13 11 66

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - entered by
   * - ``func``
     - 0
     - 0
     - reset and configuration (`Bring-up`_)
   * - ``shift``
     - 1
     - 1
     - the tester, with ``clk`` and ``trk_clk`` at 25 MHz and ``rst_n`` and
       ``trk_rst_n`` held high
   * - ``bist``
     - 0
     - 0
     - the TAP instruction ``MBIST_CTRL``

In scan test ``scan_mode`` is held at 1, which bypasses the reset
synchronizers, and ``scan_en`` is 1 while the chains shift. ``scan_en`` also
opens every clock gate. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The TAP's registers are not scanned. The exact lengths and
end flops of the delivered netlist are in ``scan/soest_tex_chains.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - chains
     - clock
     - place
     - flops
   * - 4S to 4S+3
     - ``clk``
     - partition S
     - about 1,030 each
   * - 16 to 19
     - ``clk``
     - top level
     - about 2,760 each
   * - 20
     - ``trk_clk``
     - top level
     - about 540

All 21 chains were flushed through the final netlist in 5,601 cycles, the
spare flops included (run ``record-1.5``).

Memory BIST is requested by loading ``MBIST_CTRL`` (0100) and writing 1 in
Update-DR, and withdrawn by writing 0. ``MBIST_STAT`` (0101) reports whether
BIST runs, has finished or found a failure, and which SRAM failed
(:doc:`interface`). The request stops admission. Once the events in flight
have drained, every strip ready and ``trk_ready`` are held low while the
fourteen SRAMs run March C- together at speed on ``clk``. The ``bist``
timing mode holds the SRAMs' BIST enables at 1 and keeps the functional
clocks.

Power hookup
------------

The core ring runs 4 um outside the core, with VSS inside and VDD outside,
each 10 um wide and 5 um apart, the space that the kit's recommended rule
TM2.bR asks beside TopMetal2 lines wider than 5 um over a run of more than
50 um. Its north and south sides are on TopMetal2
and its east and west sides on TopMetal1, and it steps around the keep-out.
TopMetal2 straps run east to west across the core outside the keep-out. The
ring's TopMetal2 sides and these straps are the block's VDD and VSS pins. No
signal of the block uses TopMetal2.

.. list-table:: Grid
   :header-rows: 1
   :widths: 14 56 14 16

   * - layer
     - wires
     - width (um)
     - pitch (um)
   * - TopMetal2
     - ring, north and south sides
     - 10
     -
   * - TopMetal2
     - straps across the core
     - 6
     - 90
   * - TopMetal1
     - ring, east and west sides
     - 10
     -
   * - TopMetal1
     - the partitions' straps, carried south across the port channel to
       the ring
     - 2.2
     -
   * - TopMetal1
     - the same straps carried north across the band
     - 6
     -
   * - Metal5
     - straps over the top level's SRAMs
     - 2.2
     - 20
   * - Metal1
     - rails of the rows
     - 0.44
     -

The chip feeds each rail at six taps on the ring's TopMetal2 sides. Three
lie on the north side, at a sixth, a half and five sixths of its length west
of the keep-out, and three on the south side in the middle of the channels
between the partitions. They are the supply sources of the block's drop
analysis, as ``flow/soest_tex/settings.tcl`` and the ``[power]`` sources of
``signoff/soest_tex.toml`` give them.

.. list-table:: Feed taps on TopMetal2
   :header-rows: 1
   :widths: 40 30 30

   * - tap
     - VDD (x, y)
     - VSS (x, y)
   * - north, west
     - 598.61, 2186.16
     - 598.61, 2171.16
   * - north, middle
     - 1716.14, 2186.16
     - 1716.14, 2171.16
   * - north, east
     - 2833.67, 2186.16
     - 2833.67, 2171.16
   * - south, partitions 0 and 1
     - 1089.12, 17.58
     - 1089.12, 32.58
   * - south, partitions 1 and 2
     - 2153.28, 17.58
     - 2153.28, 32.58
   * - south, partitions 2 and 3
     - 3217.44, 17.58
     - 3217.44, 32.58

With ideal sources at these taps the static drop at 1.25 times full power is
1.186% on VDD (1.067% in the top level, 0.119% in a partition) and 1.165% on
VSS, against the specification's 2% (run ``record-1.5``).

Keep-out
--------

The keep-out spans 885.12 x 408.24 um from (3421.44, 1795.50) to the
die's north-east corner at (4306.56, 2203.74). Inside the core it is a fifth
of the core width by half the band height (845.28 x 366.66 um), and it
reaches across the margin to the north and east die edges. It carries a
placement blockage and an obstruction on every routing and cut layer. The
rows beside it end one site short of its west edge, because a cell's n-well
and implant reach 0.24 um past the cell. The merged GDS has no shape inside
the keep-out on any layer but the die boundary (``make check-keepout``).

The chip places its laser-fuse bank and process monitor in the keep-out and
reaches them across the north and east die edges.

Antenna diodes at the partition pins
------------------------------------

The top level's router sees a partition pin as the end of a net. In the
merged GDS the net continues into the partition's own wiring, and a deck that
gives no credit to a driver joined only through a higher metal finds the
gates on the far side of the partition edge unprotected. The flow therefore
places an ``sg13g2_antennanp`` diode beside each partition input and beside
each top-level gate that a partition output drives. The diodes are placed
before the repairs on the global routes, so that these time the nets with
them.

The diodes of the partitions' south pins stand in the port channel's rows.
Inputs on a partition's east and west sides have no row near them, so their
nets are routed on Metal5 and TopMetal1, with the diode in the band, and
drop to the pin in a short stack. Nets that reach the inputs of several
partitions (the configuration broadcast) are routed the same way, because
along the partitions' north edges their Metal3 would count against a
partition's gate in the sign-off antenna check. The router's own antenna
repair follows on the global routes with a 20% ratio margin. The sign-off
antenna check, by the technology LEF's rules, passes at both levels (run
``record-1.5``). The kit's antenna deck, read strictly on the final GDS of
each level, found no net at its limit of 200 (the partition's GDS of run
``record-1.4``, the same layout in release 1.5, and the top's of run
``record-1.5``, by hand, ``runs/release-1.4.rst``, ``runs/release-1.5.rst``). On the
top of release 1.0 the worst ratio lay between 195 and 200, on 17 cells, one
of them near a partition edge (run ``closure``); the ratios of later tops
were not banded.

Spare cells and metal revisions
-------------------------------

Both levels carry spare cells in their base layers for changes made in the
metal and via layers alone. They stand in clusters of 13 cells (a scan flop
with reset, a ``mux2_1``, an ``a22oi_1``, two each of ``nand2_1``,
``nor2_1`` and ``inv_1``, an ``a21oi_1``, an ``o21ai_1``, an ``xnor2_1`` and
a ``buf_4``) with four tie-low cells, 44 clusters in each partition and 145
in the top level's band. Every standard cell of a partition and of the band
has a whole cluster within 300 um. The spares are fixed, their inputs are
tied low and their outputs are open. The spare flops sit in the scan chains
and on the functional reset, behind spare clock gates that stay shut until a
metal change ties their enable register's input high. The
implementation notes give the plan and its figures.

The spare map (``spares/<level>_spares.tsv``) is a tab-separated table with
one row a cell, which a script of the metal change reads:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - contents
   * - ``instance``
     - the instance name, as in the netlist and the DEF
   * - ``master``
     - the cell
   * - ``x``, ``y``
     - the lower-left corner in um, in the level's own coordinates
   * - ``orient``
     - R0 or MX
   * - ``cluster``
     - the cluster's number, the gate group (``g0``, ``g1``, ...) or
       ``revision``
   * - ``kind``
     - ``spare``, ``tie``, ``clock_gate``, ``gate_enable``, ``gate_tie`` or
       ``revision``
   * - ``status``
     - ``free`` or ``used`` for a spare, ``-`` otherwise; all spares are
       free in release 1.3

A partition's map is in the partition's coordinates. A spare of
``u_sectorN`` lies at that instance's origin plus the map's place, as the
instance's orientation turns it.

The TAP's IDCODE reads 0x10C57001. Its version field (bits 31 to 28) comes
from four pairs of a tie-high and a tie-low cell
(``u_jtag_tap.u_revision.g_bit[i].u_high`` and ``.u_low``), placed side by
side, and each bit's net takes one of its pair. A metal revision sets the
field by moving a bit's connection from one cell of the pair to the other, so
silicon of a later metal revision tells itself apart at the TAP.

A metal revision changes the metal and via layers of the GDS, the netlist,
the parasitics and the timing reports. The base layers, the die outline, the
LEF abstracts and the pins stay as they are. The timing models change only
where the revision touches a path to or from a pin.

Left to the chip
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - what the chip must do
   * - metal fill and density
     - The block carries filler cells and no metal fill, and its density was
       not checked. The chip adds metal fill over the block, the keep-out
       included, and checks density over the whole die.
   * - antennas
     - The chip checks antennas on the merged GDS, its own nets into the
       block's pins included, and gives no credit at the partition edges to
       a driver joined only through a higher metal.
   * - static drop
     - The chip analyses its own grid with the block's current drawn at the
       six taps a rail. The block's full-load power is 115.52 mW at the
       typical corner (101.84 mW cells, 13.68 mW SRAMs), about 96 mA at
       1.2 V, with every event at the trigger interval (run
       ``record-1.5``). The block's own drop analysis draws 1.25 times
       that power.
   * - pad ring
     - The block has no pads. The chip provides the pads and drivers of
       every port, within the drivers and loads that the budgets assume.
   * - keep-out
     - the laser-fuse bank and the process monitor

Not checked at block level
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - metal density
     - The sign-off DRC notes that density was not checked (run
       ``release-1.1``).
   * - the kit's extra DRC rules
     - Left out of the top's release run, as the sign-off command does
       above 10,000 cells. They ran in the partition's own sign-off run
       with no marker (run ``record-1.5``). On the top's GDS they ran by hand with the partitions
       as black boxes on release 1.3's layout, with no marker
       (``runs/release-1.3.rst``), and were not run again on the top levels
       of releases 1.4 and 1.5, which were laid out anew. The recommended
       rule TM2.bR, which the kit's deck does not report between two wide
       lines, is held by ``make check-topmetal2`` on the top's merged GDS
       (no marker, run ``record-1.5``); the partition draws no TopMetal2. Read inside the
       partitions, the deck marks 1,024 corners of Metal1 pin shapes off
       the 5 nm grid in each partition's ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
       all in the kit's own layout of that memory; the chip's DRC will meet
       them wherever it reads inside the kit's memories. On the top of
       release 1.0.1 they passed (``runs/release-1.0.1.rst``).
   * - antennas across the partition edge
     - The sign-off antenna check reads the partition as its abstract. The
       kit's deck read strictly on the merged GDS was run by hand on both
       levels of release 1.3, with no marker, and is not part of ``make
       signoff``.
   * - drop
     - Static only, at the typical corner, from each instance's power of
       the full run. No dynamic or transistor-level drop analysis and no
       current-density check was run.
   * - crosstalk
     - No run analyses coupling between signal wires.
   * - timing models
     - Sign-off times the top level with the partition's models as given,
       so its slack leaves out the paths inside the partitions. Flat
       timing across both levels is the project's own check, and passes in
       every mode and corner (``func`` setup +0.383 ns, hold +0.115 ns,
       one corner a session, run ``record-1.5``). ``make handoff``
       compares each level's models with the block they stand for, and
       its own flat timing with the flat check, within 2 ps. The models carry no arc for the three
       resets.
   * - output hold against a reference register
     - Sign-off counts an output's hold budget from the reference
       register's early clock arrival. A timer that counts its late arrival
       reads the top's ``clk`` outputs about 0.11 ns lower at the fast
       corner (least 0.087 ns, see `Views`_); no run checks
       the chip's own convention.
   * - strip input budget
     - Hold repair at the top can add delay cells to a strip input beyond
       the 0.4 ns that the partition's budget allows for the top-level wire
       and buffer. Flat timing covers these paths, and no check counts how
       many inputs exceed the share.
   * - scan capture
     - No mode times the capture cycle (``scan_mode`` 1, ``scan_en`` 0) on
       its own. Its paths are those of ``func``, apart from the reset
       bypass.
   * - top-level equivalence to the RTL
     - The sign-off rtl check compares 178 of 35,594 points (the track
       store's write data) by 20,000 random cycles rather than by proof
       (run ``record-1.5``).
