closure
=======

The work between ``signoff-clean`` and ``release-1.0``: the corrected limits,
the findings on the landed design (rows L1 to L6 of the design review), and
the runs that decided them. Each layout run below was made at 8 threads, as
the release run is, on the commit named.

Corrected limits
----------------

The specification now plans the top level at 57,000 cells, the 32 match
lanes counted, so the size check passes (58,492 synthesized cells at commit
5c5b273, buffers and ties included), and its row left ``signoff/pending``.
Both levels also have a die-area goal from the outlines measured at the RTL
freeze. The outlines did not change: the partition is 1,384,130 um2 against
1,398,000 and the top 9,490,610 um2 against 9,586,000.

SEC-DED matrix written once (L1)
--------------------------------

At commit 8547a29 both levels synthesize to netlists equal byte for byte to
those of ``signoff-clean``. The equivalence checker proved the new RTL equal
to the signed-off routed netlists of ``signoff-clean``: the partition with
the project's job (``tools/equiv.yaml``), and the top with all three clocks
listed and the control rule off, as a top with several clocks needs. Both
ended ``EQUIVALENT (exit 0)``.

Keep-out (L2)
-------------

A new check (``make check-keepout``) reads the merged GDS for shapes inside
the keep-out. On the layout of ``signoff-clean`` it failed:

.. code-block:: text

   keep-out 3421.44 1795.50 4306.56 2203.74 um, 885.12 x 408.24 um
     14/0: 258 shapes in (3421.44 1795.50) (3421.51 2037.60)
     31/0: 128 shapes in (3421.44 1797.25) (3421.68 2035.67)
   FAIL 2 of 38 layers have shapes inside the keep-out

The n-well and implant of the cells beside the keep-out's west edge reached
0.24 um into it. The rows there now end a site short of the edge, and the
check passes on every later layout (commit 63eaa98 and after).

Extraction (L3)
---------------

The hand-off's timing of the partition alone read +0.122 ns of setup slack
at the slow corner, where sign-off had +0.195 ns on the same layout and
path. Timing the same netlist with sign-off's own parasitics gave +0.195
ns, so the difference lies in the extraction. The platform's RC script
leaves per-micron wire estimates in the database (1.37 ohm a square on
Metal1 against the LEF's 0.135, 2 ohm a via against 20), and every
extraction of the flow now takes the technology LEF's resistances first, as
sign-off's does (commit 43125cd). The partition's views changed with it, so
the top was synthesized and laid out again.

That change did not close the gap. On the final layout the partition's
worst path reads +0.102 ns with the router's extraction and +0.195 ns with
sign-off's, and the router's extraction with the rules file's first model
selected, as sign-off selects it, gives +0.102 ns as well. Sign-off extracts
with OpenROAD from the DEF, the flow with the router from its own database,
and the remaining difference was not traced further. The router's figures
are the lower ones for setup, and flat timing and the hand-off's timing
reports rest on them. For hold at the fast corner the partition alone reads
+0.056 ns in the hand-off's timing and +0.049 ns in sign-off.

Track receiver and port buffers (L5)
------------------------------------

The track receiver's fix (commit 8a2e5c0) changed the top's netlist. In its
layout, hold repair after the clock tree hung the reset flop of
``trk_rst_n`` on the port net ahead of the port buffer, and sign-off's
electrical check failed (``port_buffers: 1 ports meet logic with no buffer
or pad between: trk_rst_n``). The top's port nets are now kept from repair
once buffered (commit 8276b62), and a slack and electrical run on that
layout passes 28 of 28 electrical items and 72 of 72 slack items.

Power window (L4)
-----------------

The power figures are now taken over 1,200 cycles (four trigger intervals)
in each run, after the first event has left. The full run is the bench's
paced test, with all ten events at the trigger interval, since the workload
ends with six events back to back. The window script fails a window that is
not steady, and its self-test sees four wrong windows refused. On the final
layout (``closure-signoff`` below) idle standard-cell power is 12.1% of full
and quarter power 25.7%, against 11.8% and 25.4% over the old 600-cycle
window.

.. code-block:: text

   run      test     window (cycles)  event headers (cycle)  first out  cells (mW)  SRAM (mW)  total (mW)
   full     paced    3888 to 5088     3888 4188 4488 4788    3705       110.30      13.66      123.96
   idle     idle     1594 to 2794     none                   52         13.39       0.00       13.39
   quarter  quarter  2653 to 3853     2653 2953 3253 3553    2496       31.38       0.48       31.86

Mutants (L6)
------------

The top bench now checks when ``trk_ready`` returns after ``rst_n`` (15 to
19 cycles, as the specification now states), sends tracks into the store as
the BIST hold begins, and checks the lengths of the hold and ``MBIST_STAT``
after a complete run. It catches top mutants 30 and 93, which survived
``signoff-clean``, and it found the defect of row L5. The mutation check
then caught 29 of 30 and 15 of 20 at the top, and 27 of 30 and 20 of 20 in
the partition, as before. The nine survivors are given with their arguments
in ``release-1.0``.

The kit's extra DRC rules
-------------------------

The final layouts of both levels were checked once with the kit's extra
rules switched on. The partition's layout is the one of ``signoff-clean``
(the same routed DEF, byte for byte), whose sign-off DRC ran the extra rules
and found no marker. The top's final GDS (the same routed DEF as in
``closure-signoff`` and ``release-1.0``) was checked by ``--only drc`` with
``extra_rules = true`` in a copy of the configuration. It passed with no
marker in 8,630 seconds, most of it one of the extra decks on a single core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8630 s
           note: black boxes, not checked inside: sector (passed in build/signoff/sector/report.json)
           note: density was not checked

Antennas across the partition edges
-----------------------------------

Sign-off's antenna check reads a partition as its abstract, so the nets that
cross a partition edge were checked once on the final top GDS with the kit's
antenna deck read strictly, as its notes describe: a diode counts only where
its own area exceeds 0.16 um2, and a driver counts only through the layers
below the one being judged. A copy of the deck outside the repository also
wrote out every gate whose cumulative metal ratio passed 25, 50, 100, 150,
160, 170, 180, 190 and 195. The deck's own rules found no marker, so no net
reaches the limit of 200. Counting each marked gate shape once:

.. list-table::
   :header-rows: 1

   * - ratio at least
     - in the band
     - in a partition, within 20 um of its edge
     - in a partition, further in
   * - 150
     - 317
     - 6
     - 152
   * - 180
     - 99
     - 4
     - 18
   * - 195
     - 28
     - 2
     - 4

The worst ratio lies between 195 and 200. The gates at 195 or more are 17
cells (two gate shapes each), one of them 10 um inside the north edge of
``u_sector3``; the rest are top-level nets in the band and cells inside the
partitions. Nothing broke the rule, so nothing was repaired. The two deck
runs took 46 and 45 minutes at four threads.

Whole sign-off (``closure-signoff``)
------------------------------------

``make signoff`` on a clean checkout of commit b74393c with an empty build
folder took 88 minutes. It recorded the figures now in ``runs/signoff.csv``
(commit c31460f). The last lines of the two reports:

.. code-block:: text

   SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS soest_tex: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean``
     - ``closure-signoff``
   * - top verdict
     - SIGNOFF OPEN (size)
     - SIGNOFF PASS
   * - top setup / hold slack (ns)
     - +0.208 / +0.106
     - +0.287 / +0.108
   * - top cells, buffers and ties aside
     - 56,192 (against 42,000)
     - 57,281 (against 171,000)
   * - top mutants caught (all, control)
     - 28 of 30, 14 of 20
     - 29 of 30, 15 of 20
   * - flat timing, func (setup / hold, ns)
     - +0.122 / +0.053
     - +0.102 / +0.056
   * - idle and quarter power
     - 11.8%, 25.4% (600 cycles)
     - 12.1%, 25.7% (1,200 cycles)
   * - static drop at 1.25 times full power, VDD
     - 1.251%
     - 1.308%

The partition's figures did not move. The project's own checks all passed:
floorplan rules at both levels, the keep-out, 98.6% of the partition's flops
behind clock gates (96.9% at the top, by hand on the same run's netlist),
scan flush (4 chains of at most 1,018 flops a partition in 2,121 cycles, 21
chains of at most 2,711 through the top in 5,507), control outputs known
after reset (13 and 11), the power figures above, the drop (VDD 1.308%, VSS
1.239%, limit 2%) and flat timing in every mode and corner.

Not run in this record: the hand-off views, which the release run builds.
