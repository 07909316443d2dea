.. ============================================================================
.. top_route_2.rst
.. Run record: top detailed route, routing ECO and GDS
.. ============================================================================

==================================================
Run: top detailed route, routing ECO and GDS
==================================================

``make top-gds`` took the top of *First top global route, no timing repair*
(commit 2133f0d layout, clock tree and global route unchanged) through
detailed routing, the routing ECO, fill, the final report and the GDS
merge. Detailed routing ran alone on 8 threads and stopped after iteration
7 (``DETAILED_ROUTE_END_ITERATION``), the ECO and the later stages ran on 4.

1 Detailed routing
==================

The router repeated the first route's iterations exactly, as its inputs
and thread count were the same. It took 1 hour 52 minutes with a peak of
26.9 GB, and stopped at 59 violations, where the first route had been
killed in its stubborn-tile iteration.

.. table:: Violations and time after each detailed-routing iteration

   =========  ======  =====  =====  ====  ===  ===  ===  ===
   iteration  0       1      2      3     4    5    6    7
   =========  ======  =====  =====  ====  ===  ===  ===  ===
   count      23,576  4,476  3,911  315   75   62   59   59
   minutes    27      35     24     14    5    1    1    1
   =========  ======  =====  =====  ====  ===  ===  ===  ===

2 Routing ECO
=============

Of the 59 violations, 58 were M3 spacing, short and end-of-line keep-out
errors between a signal wire and a supply via stack in the spine::

    violation type: Metal Spacing
        srcs: net:VSS net:net13179
        bbox = (196.2360, 428.2370) - (196.2540, 428.2510) on Layer M3

The top grid joins the M2 rails to the M7 straps by stacks of seven-cut
vias, whose pads on M3 to M6 are 0.5 um wide and 34 nm tall, one at each
rail under each strap. A vertical M3 wire that ends just above or below
such a pad breaks the spacing rule, and the router's guide-tile iterations
did not move it. ``top_route_eco.tcl`` removed the stack at each of these
rail crossings, 55 in all (275 vias and 110 M5 and M6 patches), while each rail stays
joined to the straps at all its other crossings. The first ECO left the patches
in place, and the final report's supply connectivity check stopped on
them (PSM-0069, 24 unconnected shapes on VDD).

One violation is left, an M4 spacing error between the clock net
``delaynet_108_clk`` and a routing blockage at (206.44, 134.22) um. It
names no supply net. A reroute round of the ECO (``ECO_ROUNDS = 1``, the
net's wire destroyed) was tried on a copy of the routed database with 8
threads. The router worked through the whole die again, at 20 to 23 GB,
and its first iteration stood at 1,318 violations at 80% after 17
minutes, no faster than the first route. It was stopped there, and the
violation stays in the layout.

3 Final figures
===============

The final report (OpenROAD, parasitics from the flow's extraction) gives
the figures below. No timing repair ran after the clock tree.

.. table:: Top after the final report

   =====================================  ========================
   figure                                 value
   =====================================  ========================
   setup WNS / TNS, SS                    -260.2 / -26,305 ps
   setup WNS / TNS, FF                    +19.8 / 0 ps
   hold WNS / TNS, SS                     -130.9 / -53,707 ps
   hold WNS / TNS, FF                     -80.3 / -62,146 ps
   ``clk`` insertion, SS (mean, skew)     786.7 ps, 152.2 ps
   ``clk`` insertion, FF (mean, skew)     493.4 ps, 86.8 ps
   ``aclk`` against ``clk``, SS / FF      -2.7 / +3.5 ps
   cores against their top registers, SS  -28.6 to +19.7 ps
   cells, SLVT share                      47,175, 12.2%
   router violations left                 1
   =====================================  ========================

The routed layout is in ``runs/snn_array_route.png``.

4 Not checked
=============

The supply via stacks that were removed were not counted against the
grid's total, and the drop that their removal adds was only seen through
sign-off's IR check of the whole top (*First top sign-off run*). The next
floorplan should join the rails to the straps through narrower stacks or
an intermediate strap layer, so that the router leaves no such errors.
