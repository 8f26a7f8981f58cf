Extraction against sign-off
===========================

Up to release 1.0 the flow extracted its final layouts with the router's own
extractor, and every timing view rested on it: the partition's timing
models, which the top is laid out and signed off with, the flat timing, the
power flow's parasitics and the hand-off's SPEF and timing reports. On the
partition's final layout of release 1.0 (DEF 7da15aad) that extraction read
the worst setup path at the slow corner at +0.102 ns where sign-off read
+0.195 ns, and the worst hold path at the fast corner at +0.056 ns where
sign-off read +0.049 ns, so it was optimistic for hold.

Cause
-----

Sign-off extracts in OpenROAD from the DEF, read with the technology LEF,
the cells' LEF and the memories' LEFs, with each cut layer's resistance set
to the technology LEF's value, the rules file's model 0 of the kit's OpenRCX
rules (the same file as the platform's ``rcx_patterns.rules``), the default
coupling threshold of 0.1 fF, and one thread. Its typical file is written
at 1.0 times the extracted capacitance, the slow one at 1.12 and the fast one
at 0.88, by the SPEF's capacitance unit. It then times each mode and corner
in a session of its own with one corner loaded (its ``parasitics`` and
``timing`` scripts and logs, run ``sector-slack`` below).

Both extractions were compared on the same DEF, and both files were timed in
OpenSTA under the partition's SDC, so that only the parasitics differ. The
extraction with OpenROAD from the DEF equals sign-off's file on every net
(total capacitance 199.618 pF on 20,780 nets in both). The router's extractor
read the same resistances (within 0.4% in all) and 3.5% more capacitance in
all, and on a short net about 0.16 fF more (median over the 8,849 nets under
3 fF). The term that differs is the wire's capacitance to the metal around
it on other layers: with its context depth at 0 the router's extractor read
the short nets within 0.03 fF of sign-off's but 7% less capacitance in all,
and none of its other settings matched both (``tools/README.rst``). Each
stage of a path is then 1 to 5 ps slower, and on the partition's deepest
paths this adds up.

Worst setup path at the slow corner, on the release 1.0 layout: each net of
the data path with the router's extraction (flow) and sign-off's (s-o), the
stage delay being the driver's delay and the wire's to the next pin.

.. code-block:: text

   driver                     net            R (ohm)   C ground (fF) C coupling    C total (fF)  stage (ps)
                                             flow  s-o  flow   s-o    flow  s-o    flow   s-o   flow  s-o
   q[26]$_DFF_P_/Q            q[26]          270  271   2.74   3.15   1.14  0.22   3.88   3.37 373.1 370.1
   _11205_/X                  _00965_        418  419   6.01  11.27   7.05  0.90  13.06  12.17 245.1 241.2
   rebuffer7442/X             net7438        264  265   4.98   5.03   6.56  5.86  11.53  10.89 171.6 169.9
   rebuffer5013/X             net5009        426  427   6.20   6.32   5.87  5.05  12.07  11.37 131.1 130.6
   rebuffer5012/X             net5008        421  422   8.40  11.07   8.18  4.70  16.58  15.77 129.6 129.2
   rebuffer9699/X             net9516        570  572   6.23   7.81   6.15  3.42  12.38  11.23 124.8 124.2
   _18914_/Y                  _08674_         83   84   0.94   1.01   0.58  0.28   1.52   1.29 152.3 149.7
   _18916_/Y                  _08676_        868  870  60.74 149.92  92.81  1.38 153.55 151.31 812.8 801.6
   _18917_/X                  _08677_        129  130   1.60   2.13   2.57  1.74   4.17   3.86 427.1 423.3
   _18918_/Y                  _08678_         41   41   0.44   0.30   0.00  0.00   0.44   0.30 104.7 103.1
   _18920_/Y                  _08680_        123  123   1.04   0.73   0.50  0.45   1.54   1.18 130.1 127.8
   _18924_/Y                  _08684_         81   81   0.39   0.22   0.52  0.47   0.91   0.69 160.5 157.2
   _18925_/Y                  _08685_        122  123   0.74   0.44   0.89  0.75   1.63   1.19  85.7  83.4
   _18926_/Y                  _08686_         81   81   0.52   0.22   0.39  0.43   0.91   0.65 145.5 142.0
   _18927_/Y                  _08687_         64   65   1.16   1.18   0.39  0.26   1.55   1.45  88.4  87.2
   _18928_/Y                  _08688_         41   42   0.47   0.32   0.00  0.03   0.47   0.35 141.2 139.5
   _18929_/Y                  _08689_        107  108   1.74   1.78   1.48  1.23   3.23   3.01  93.3  92.0
   _18940_/Y                  _08700_        185  186   1.42   1.72   0.98  0.38   2.40   2.09 222.9 219.1
   _18958_/Y                  _08718_         63   64   1.01   0.93   0.30  0.22   1.30   1.15 133.5 131.2
   _18968_/Y                  _08728_         41   42   0.48   0.39   0.00  0.00   0.48   0.39 124.5 122.8
   _18969_/Y                  _08729_         87   88   2.11   2.08   0.56  0.42   2.66   2.50 251.0 248.9
   _18975_/Y                  _08735_         42   42   0.59   0.54   0.41  0.40   1.00   0.94 163.0 161.8
   _18976_/X                  _08736_        104  105   1.00   1.03   1.02  0.78   2.03   1.81 226.6 225.0
   _18977_/Y                  _08737_        123  124   0.76   0.71   0.66  0.49   1.42   1.20 187.2 184.2
   _18979_/Y                  _08739_         62   63   0.82   0.65   0.00  0.07   0.82   0.73 180.1 178.3
   _18980_/Y                  _08740_         41   42   0.41   0.31   0.00  0.03   0.41   0.34 168.1 166.6
   _18981_/Y                  _08741_        147  148   1.68   1.94   1.16  0.66   2.84   2.60  86.8  85.8
   _19171_/Y                  _08931_        106  106   1.17   1.49   1.41  0.87   2.59   2.36 179.3 176.5
   _19174_/Y                  _08934_         82   82   0.83   0.50   0.00  0.00   0.83   0.50 214.1 211.3
   _19175_/Y                  _08935_        331  332   4.96   9.65   5.50  0.05  10.46   9.70 147.6 143.1
   rebuffer9351/Y             net9320        224  223   9.27  12.27   5.24  1.92  14.51  14.20  98.1  96.4
   rebuffer8271/Y             net8240        303  305   7.20  11.64   5.84  0.89  13.04  12.53  96.8  94.8
   _19394_/Y                  _09154_        178  179   2.89   5.34   2.85  0.05   5.74   5.39 198.5 193.9
   _19395_/Y                  _09155_        179  179   3.90   4.20   0.98  0.26   4.87   4.46 162.4 157.0
   _19396_/Y                  _09156_         82   82   0.71   0.53   0.19  0.13   0.90   0.66  97.0  93.8
   _19397_/Y                  _09157_         84   84   0.79   1.16   0.44  0.00   1.23   1.16 105.5 103.8
   data path: flow 6559.9 ps, sign-off 6466.3 ps

The path starts at ``u_engine.u_cluster_queue.g_entry[0].u_entry.q[26]`` and
ends at ``u_engine.u_core.u_slice_register.q[15]``. Capacitances are the
extracted values, which the slow corner takes 1.12 times. The launch and
capture clocks differ by under 5 ps between the two extractions. Slack is
+0.102 ns with the router's extraction and +0.201 ns with sign-off's on
this endpoint, and sign-off's worst endpoint (``q[22]``, +0.195 ns) is on
the same cone.

Worst hold path at the fast corner, from
``u_geometry.u_ram.inj_pattern[17]`` to the data input ``A_DIN[17]`` of the
geometry table's memory, where the hold check is the memory's:

.. code-block:: text

   driver                     net            R (ohm)   C ground (fF) C coupling    C total (fF)  stage (ps)
                                             flow  s-o  flow   s-o    flow  s-o    flow   s-o   flow  s-o
   inj_pattern[17]$_DFF_P_/Q  inj_pattern[17] 156 157   6.87   8.03   5.83  4.03  12.70  12.06 136.9 135.9
   _10707_/Y                  _00467_         50   50   2.21   2.55   1.51  1.08   3.73   3.64  40.5  40.0
   _10708_/X                  _00468_        266  267  17.03  22.59   7.09  0.76  24.12  23.36 123.4 120.8
   rebuffer5192/X             net5188        194  195  11.10  10.32   0.33  0.38  11.42  10.70 128.8 126.9
   data path: flow 429.6 ps, sign-off 423.6 ps

Arrival is 1.782 ns with the router's extraction and 1.773 ns with
sign-off's, and the required time 1.726 and 1.723 ns, so the router's
extraction read the hold slack 7 ps better (+0.056 against +0.049 ns).

Fix
---

The final layouts are now extracted as sign-off extracts them, in OpenROAD
from the final DEF (``flow/common/extract.tcl``), and each corner's file
carries sign-off's spread of capacitance. The flow's final timing reads one
file a corner (``flow/common/final_timing.tcl``,
``flow/soest_tex/final_timing.tcl``), and the partition's views, the power
flow, the flat timing and the hand-off read the same files. The router's
repair after detailed routing still extracts with its own engine, whose
margins allow for it. The partition's layout is unchanged; its views changed,
so the top was synthesized and laid out again.

The hand-off's timing reports of each level are compared with sign-off's
slack items in each mode and corner (``scripts/signoff_agreement.py``): the
worst setup and hold slack must lie within 10 ps of sign-off's, and
sign-off's worst endpoint must be among the report's five worst.

Before and after
----------------

Worst slacks in ns, setup at the slow corner and hold at the fast corner,
in ``func``. Release 1.0 is run ``release-1.0``; release 1.0.1 is the top
laid out again on the partition's new views (runs ``record-1.0.1`` and
``release-1.0.1``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.0.1
   * - partition, sign-off (setup / hold)
     - +0.195 / +0.049
     - +0.195 / +0.049, the same layout
   * - partition, the flow's final timing
     - +0.280 / +0.079, extracted capacitance only
     - +0.195 / +0.050
   * - partition, hand-off timing
     - +0.102 / +0.056
     - +0.195 / +0.050
   * - top level, sign-off with the partition's models
     - +0.287 / +0.108
     - +0.234 / +0.109
   * - top level, hand-off timing with the partition's models
     - +0.239 / +0.109
     - +0.233 / +0.109
   * - both levels flat (``make flat-timing``)
     - +0.102 / +0.056
     - +0.195 / +0.030

The worst flat hold path of 1.0.1 runs from the top's ``scan_in[19]`` to a
match lane's register, a top-level path whose input budget counts from the
mean clock arrival of all registers, the partitions' included. The
hand-off's timing lies within 2 ps of sign-off's in all 18 mode, corner and
side combinations of each level, on sign-off's worst endpoints. With the new
top layout and the new extraction of both levels, power at typical over the
paced window went from 123.96 to 126.42 mW, and the static drop from 1.308%
to 1.290% of VDD (top 1.142%, partition 0.148%).
