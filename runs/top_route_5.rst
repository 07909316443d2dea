.. ============================================================================
.. top_route_5.rst
.. Run record: top routed on the freeze outline
.. ============================================================================

=========================================
Run: top routed on the freeze outline
=========================================

``make top-grt`` and ``make top-route`` rebuilt ``snn_array`` (RTL of
2c36db7) from its floorplan to detailed routing on the views of the routed
core of this session, before the core's slew ECO (*Run: core with the
membrane grid and the slew ECO*), with the clock distribution of 0d01716,
the repair after global routing of d4608ce and the core insertion of
39f68cb. The tree and global route ran on 4 threads, detailed routing on 8.
The top then stayed on a copy of that core (``TOP_CORE_WORK`` and
``TOP_ABSTRACT``), and the views ECO brings it onto the signed-off core,
whose views differ from the copy's by less than 1 ps on every arc.

1 Stages
========

The figures of each stage are listed below, as the project's hooks print
them at SS and FF. The extracted column is the routed database timed with
OpenRCX parasitics at the start of the views ECO.

.. table:: Top stages

   ====================================  ================  ================  =================
   figure                                clock tree        global route      routed, extracted
   ====================================  ================  ================  =================
   setup WNS / TNS at SS (ps)            -32.0 / -1,157    -30.3 / -220      -74.2 / -1,731
   setup WNS at FF (ps)                  +70.6             +104.3            +59.4
   hold WNS at SS / FF (ps)              -13.2 / -43.3     +15.0 / +3.2      -18.8 / -60.8
   hold TNS at FF (ps)                   -122.5            0                 -17,945
   insertion at SS / FF (ps)             551.6 / 363.7     535.1 / 342.2     \-
   register skew at SS / FF (ps)         147.7 / 95.7      161.0 / 137.8     \-
   aclk against clk at SS / FF (ps)      +54.2 / -5.5      +21.6 / -20.2     -31.3 / -69.3
   cores' pins against top registers     -16.9 to +15.4    -9.8 to +12.2     -7.5 to +18.0
   register clock pins over 60 ps (SS)   0                 0                 \-
   hold buffers                          6,274             7,706             7,706
   cells                                 54,705            56,151            56,151
   SLVT share                            13.9%             14.7%             14.7%
   global-route overflow                 \-                0                 \-
   ====================================  ================  ================  =================

The tree stage took 104 minutes, most of it in setup repair, whose worst
endpoints were the scan inputs of top registers (``u_ingress/s0_data[272]``
SI, -32 ps). The flow's constraints leave ``scan_en`` free, so a scan hop
between distant leaves is timed at 889 ps, although sign-off holds
``scan_en`` in both modes and times shift at 10 ns. The worst data paths run
from the event input into ``u_ingress/issue_mask`` through the label
table's lookup. Global routing with its repair took 32 minutes and detailed
routing 26 minutes (peak 12.6 GB, stopped after iteration 7 as set).

Hold buffers by cause at global route, as the census names them: 3,616
skew between the top's registers, 1,428 scan shift, 868 input ports, 656
short paths, 408 between aclk and clk, 396 from the cores to the top.

2 Routed timing
===============

Extracted, the trunk of ``clk`` reads slower than its estimate, since the
flow estimates every clock wire at M5's RC while the trunk runs on M7 at
double width, and the SLVT chain at the aclk root faster. At the crossing
registers aclk came 31.3 ps ahead of clk at SS and 69.3 ps at FF, against
+21.6 and -20.2 ps at global route. The worst hold endpoints at FF are the
S1 data registers of the event ingress (``u_ingress/s1_data``, -59 to
-61 ps), whose cause was not traced in this run. Because the chain's cells
scale by 1.54 between SS and FF and the wire-heavy trunk much less, no
count of chain cells brings both corners within the 30 ps of design review
R9: three more cells give about +28 and -31 ps.

3 Router
========

The router left 90 violations after its last iteration:

.. table:: Violations after detailed routing

   ==============  =====  ==============================================
   type            count  where
   ==============  =====  ==============================================
   Rect Only       84     M2, M4 and M5 along the clock trunk nets
   Metal Spacing   5      keep-out blockage edges and the trunk on M6/M7
   Short           1      ``u_merge/_00021_`` against ``clock_row_2_cores_net``
   ==============  =====  ==============================================

4 Views ECO
===========

The views ECO ran five times on the routed database, and the fifth
finished:

.. table:: Views ECO attempts

   =========================================  ==============================================
   attempt                                    end
   =========================================  ==============================================
   1, with every repair move                  signal 11 in ``Resizer::stitchTrees``, from
                                              the buffer removal move's slew estimate
   2, buffer removal left out, aclk root      ``insert_buffer`` renamed the first delay
   balanced again                             cell, and the second was asked to drive its
                                              pin by the given name (STA-0132)
   3, delay cells inserted ahead of the same  hold repair stopped on a clock gate's enable
   loads each time                            while the gates were held (RSZ-3009)
   4, clock gates free for hold repair        detailed route stopped on a scan flop's SE
                                              pin without an access point (DRT-1231)
   5, route again with the wires of the       finished on the third route, after DRT-1231
   named pins' cells destroyed, aclk step     on two more pins, with 5,009 violations left
   timed inside the chain                     after the router's seven iterations
   =========================================  ==============================================

In the fourth attempt two delay cells at the aclk root moved aclk to
+7.3 ps at SS and -44.6 ps at FF against clk at the crossing registers. A
third would have given about +27 and -32 ps; the count was chosen with the
delay of the first chain cell in the database, which drives the aclk tree
and is slower than a cell inside the chain. Setup repair resized 307 cells
and cloned 6, and hold repair inserted 844 buffers for 990 endpoints, so
1,461 cells were added and the wires of 2,396 nets destroyed. Detailed
routing then stopped at the 0th iteration on
``u_merge/g_pair[1].data[121]`` SE, a pin of a register that the repair
had not touched.

In the fifth attempt the step, timed on a cell inside the chain (21.0 ps at
SS, 13.4 ps at FF), gave three cells and +27.7 / -31.5 ps at the crossing
registers. Repair added 1,468 cells (850 hold buffers) and destroyed the
wires of 2,402 nets. Timed on the old parasitics with the changed nets
estimated, the result read setup -27.2 ps at SS and hold +3.7 ps at FF, a
guide only. The router stopped twice more on pins without an access point
(``u_merge/g_pair[1].data[121]`` SE and ``u_spine/g_request_row[3].wstrb[2]``
D), each time in an iteration after the 0th, and left 5,009 violations
after its last run (2,331 shorts, 1,662 end-of-line keep-outs, 442 metal
spacing), against 90 after the first route. The routing ECO destroyed the wires of the
3,308 signal nets named in those violations, and its first round stopped
on DRT-1231 as well (``u_merge/g_buffer[2].g_slot[1].data[286]`` SI).

The router met pins without an access point only when it ran on a
database that already held routes, never in the first route from global
routing, and always on flop pins in the dense spine and merge. The next
attempt routes the repaired top afresh: a full global route on the
legalised result, every signal wire destroyed, and a detailed route from
those guides, as the first route ran (26 minutes).
