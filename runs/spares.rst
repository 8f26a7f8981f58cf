spares
======

Release 1.2 puts spare cells into the base layers of both levels, for
changes of function made later in the metal and via layers alone. The plan
is in the implementation notes (Spare cells). This record gives its figures
and the spare maps of run ``record-1.2``: ``make signoff`` on a clean
checkout of dba25c3, whose routed layouts equal those of the development
build, DEF for DEF.

Plan figures
------------

The count was set from the standard-cell area of the release 1.1 layouts,
read from their final DEF with the cells' LEF sizes, fill and decap cells
left out. A cluster holds 13 spares and four tie cells, 214.1 um2. A spare
clock gate, its enable register and its two ties take 114.3 um2 for up to
eight spare flops.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sector``
     - ``soest_tex``
   * - standard-cell area, release 1.1 (um2)
     - 440,995
     - 1,509,797
   * - 2% of it (um2)
     - 8,820
     - 30,196
   * - grid pitch (um)
     - 220
     - 140
   * - region
     - the core
     - the band above the partitions
   * - clusters (one a bin, two in a dense bin, in front of a memory,
       beside port registers, added for reach)
     - 44 (37, 3, 2, 2)
     - 144 (126, 2, 13, 3)
   * - spare clock gates
     - 6
     - 18
   * - cells in the map, revision field aside
     - 772
     - 2,520
   * - their area (um2)
     - 10,106
     - 32,888
   * - share of the level's standard-cell area in release 1.2
     - 2.24% of 451,348 um2
     - 2.08% of 1,582,195 um2
   * - row utilization without and with the spares
     - 42.4%, 43.3%
     - 57.9%, 59.1%
   * - planned distance to a whole cluster (um)
     - 300
     - 300, in the band
   * - worst distance in the final layout (um)
     - 220.7
     - 273.2

The first two columns of clusters by kind count the bins (37 and 126)
including the dense ones, which hold two. The stage's counts come from its
log line, for instance ``spares: 144 clusters (reach 3, bin 126, port 13,
memory 2), 18 gates, 4 revision pairs``.

Spare maps
----------

.. list-table:: Cells by kind and type
   :header-rows: 1

   * - kind
     - cell
     - ``sector``
     - ``soest_tex``
   * - spare
     - ``sg13g2_sdfrbp_1``
     - 44
     - 144
   * - spare
     - ``sg13g2_mux2_1``, ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_4``
     - 44 each
     - 144 each
   * - spare
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 88 each
     - 288 each
   * - tie
     - ``sg13g2_tielo``
     - 176
     - 576
   * - clock_gate
     - ``sg13g2_slgcp_1``
     - 6
     - 18
   * - gate_enable
     - ``sg13g2_sdfrbp_1``
     - 6
     - 18
   * - gate_tie
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 each
     - 18 each
   * - revision
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     -
     - 4 each

In the partition 23 clusters lie south of the v bank, 3 beside it and 18
north of it. In the top level's band 40 clusters lie above ``u_sector0``'s
column, 39 above ``u_sector1``'s, 45 above ``u_sector2``'s and 20 above
``u_sector3``'s, where the keep-out shortens the band. Every spare is free.

Check
-----

``make check-spares`` is one of the own checks of ``make signoff``. At each
level it holds the map to the final DEF: every cell placed and fixed where
the map says, the mix in every cluster, every spare input on a tie of its
cluster, every spare output open, the spare flops and enable registers on
``scan_en``, the functional reset, a spare gate's clock and the scan chain,
the gates' enables on their registers with a tie high beside, and the
distance from every standard cell of the region to a whole cluster. At the
top it also reads the revision field (0001).

.. code-block:: text

   spares: PASS 44 clusters, 772 cells, worst distance 220.7 um
   spares: PASS 144 clusters, 2528 cells, worst distance 273.2 um

At the top 362 cells of the port channel, below the band, are not judged.
``make check-spares-selftest`` gives the check four bad inputs made from the
partition's final layout and map, and each is refused with its own line: a
spare taken out of the DEF, a spare output added to a signal net, the
cluster farthest from its neighbours moved 900 um (62 cells then lie beyond
300 um, the worst at 447.7 um), and a DEF line that the check cannot read
(exit 2).

Worked case
-----------

``make spare-case`` lists the free spares nearest to a register for a change
of its next-state condition that needs one flop, a two-input mux and four
gates, and the delay that the added wire costs at the slow corner. The
wire runs on Metal3 and Metal2 (0.515 ohm/um, 0.093 fF/um), driven through
the spare's output resistance, which the script reads from the slow
Liberty's delay table.

.. list-table::
   :header-rows: 1

   * - register
     - need
     - spare
     - distance (um)
     - added delay (ns)
   * - ``u_roi_former.reserved[0]``
     - flop
     - ``spare_44_0_sdfrbp_1``
     - 79.3
     - 0.030
   * -
     - mux
     - ``spare_44_1_mux2_1``
     - 67.7
     - 0.036
   * -
     - four gates
     - ``spare_44_4_nand2_1``, ``_3_nand2_1``, ``_2_a22oi_1``,
       ``_11_inv_1``
     - 59.6 to 70.0
     - 0.056 to 0.071
   * - ``u_engine.u_core.running``
     - flop
     - ``spare_22_0_sdfrbp_1``
     - 24.3
     - 0.009
   * -
     - mux
     - ``spare_22_1_mux2_1``
     - 35.8
     - 0.019
   * -
     - four gates
     - ``spare_22_5_nor2_1``, ``_6_nor2_1``, ``_7_o21ai_1``,
       ``_8_a21oi_1``
     - 12.4 to 18.8
     - 0.014 to 0.021

At the planned distance of 300 um the wire adds 0.35 ns behind a spare
``nor2_1`` and 0.04 ns behind a ``buf_4``.
