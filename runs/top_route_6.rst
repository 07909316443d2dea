.. ============================================================================
.. top_route_6.rst
.. Run record: top fresh route and ECO
.. ============================================================================

====================================
Run: top fresh route and ECO
====================================

The top of *Run: top routed on the freeze outline* (RTL of 2c36db7, flow
of 39f68cb to detailed routing) had been brought onto the signed-off
core's views by the views ECO, whose reroute of the 2,402 nets it changed
left 5,009 router violations. This run routed that repaired top afresh and
took it through the routing, timing and electrical ECOs to GDS and a
sign-off run of the timing and layout checks, on the signed-off core of
9c02831. Flow of f8b7585 to the first sign-off run, of cda5576 for the
electrical ECO. Detailed routing ran on 8 threads throughout.

1 Fresh route
=============

``make top-reroute`` (``top_reroute.tcl``) read the views ECO's database,
destroyed the wires of 59,741 of its 59,745 signal nets (clock nets
included) and routed it as the first route had:

- pin access, 171 s;
- a full global route with the flow's arguments, 28 s: 0 overflow,
  1,083,959 um against the first global route's 1,075,404 um;
- detailed routing with the flow's limit of 7 iterations, 24 minutes, peak
  11.4 GB: 18,925 violations after the first iteration, 2,664 after the
  second, 132 after the seventh (129 Rect Only, 2 metal spacing, 1
  end-of-line keep-out). The views ECO's reroute had stalled at 5,011.

The 129 Rect Only violations lay where the clock trunk's nets reach their
buffers' pins on M2, M4, M5 and M6 (84 of the first route's 90 violations
were the same). The trunk's routing rule doubled width and spacing from M2
up, so the wide wire, the pin and the via enclosure made outlines that are
not rectangles. The routing ECO (``top_route_eco.tcl``) now narrows the
rule to each layer's own width and spacing on M2 to M5, where the trunk
only reaches its pins, before it reroutes the nets in the report. Its first
round rerouted 13 nets in 12 minutes and left 0 violations.

2 Timing ECO
============

Extracted by OpenRCX (``eco_extract.tcl``, in a session of its own) and
timed on the flow's constraints, the fresh route read:

.. table:: Top after the fresh route, flow's constraints

   ==========================  ===============  ===============
   figure                      before swaps     after 508 swaps
   ==========================  ===============  ===============
   setup WNS / TNS at SS (ps)  -99.8 / -10,361  -92.4 / -3,966
   setup WNS at FF (ps)        +34.0            +34.5
   hold WNS at SS (ps)         -15.1            -15.1
   hold WNS / TNS at FF (ps)   -25.5 / -1,497   -25.5 / -1,500
   ==========================  ===============  ===============

The swaps (``eco_timing.tcl``, the core's setup ECO) move the cells of the
paths under 5 ps at SS to SLVT, in eight rounds. SLVT cells share their
twins' footprint and pins, so no wire changed. The guide figures of the
views ECO (-27.2 ps at SS) had timed its new nets without wire; extracted,
the same paths read 65 ps worse.

3 Sign-off after the swaps
==========================

``signoff run signoff/snn_array.toml --only timing,layout`` on the GDS of
this database (run folder ``build/signoff/snn_array_tl``, 10 minutes on 8
threads). ``runs/snn_array_route.png`` is its routed picture:

.. table:: Top sign-off, timing and layout checks

   ===========  ======  ======================================================
   check        result  figure
   ===========  ======  ======================================================
   slack        open    setup -70.5 ps at SS, 101 of 31,937 endpoints (TNS
                        -1,092 ps); hold -15.1 ps at SS (8 endpoints), -25.5 ps
                        at FF (357 endpoints)
   electrical   open    slew over 320 ps at 734 pins at SS (worst 523.7 ps at
                        ``u_spine/_4240_/Y``), 355 at TT, 319 at FF
   clocks       open    clock pin slew at TT 34.3 ps (limit 60, pass); port
                        register skew 153.8 ps at SS against 44.45 ps, 37 of
                        936 port registers over
   ir           pass    2.00% on VDD, 1.96% on VSS (limit 2.1%)
   routing      pass    0 violations
   power        pass    532.3 mW (cores 525.7 mW, top logic 6.5 mW of which
                        clock 3.9 mW)
   others       pass    placement, grid, macros, parasitics, corners, sdc,
                        constrained, exceptions
   ===========  ======  ======================================================

``make check-scan-array`` on this database's netlist, joined with the core
re-implemented for the rebudget, shifted all sixteen chains (3,992 flops in
chain 0, 3,880 or 3,881 in the others) and passed.

The ir and routing checks failed only on their pending rows, which say the
classes are not yet judged; with the rows removed they pass.

The failing setup endpoints fall in two groups:

- 73 at the event ingress: ``u_ingress/s0_data`` through the label table's
  match logic into ``u_label_table/read_*`` and ``u_ingress/s1_*``. The
  launching registers sit on a branch of the row 4 tap whose first wire
  takes 127 ps, and are clocked 726.6 ps into the tree at SS; the capturing
  ones at 510.9 ps. The path's logic takes 713 ps of the period; the 216 ps
  between the two clocks decide it.
- 28 from the ``spk_out_ready`` port into ``u_merge/spk_out_data``, the
  select of the output register's 305 enable muxes, whose buffer tree takes
  about 280 ps from the port.

The hold misses at FF are on the spine's data stages (``u_spine/s2_data``
into ``g_s3``, 148; ``g_s3`` into ``g_s4``, 80) and the ingress FIFO
(``u_ingress/g_entry`` into ``s0_data``, 89). The latest port register,
``u_spine/g_request_row[3]``, is clocked at 732 ps against a mean of 578 ps
at SS; its branch has not been traced.

4 Electrical ECO
================

``eco_electrical.tcl`` (the core's slew and hold ECO) ran on the swapped
database: no register clock pin over 60 ps; repair_design found 256 nets
over the slew limit less 10%, resized 137 cells and inserted 76 buffers;
5 more cells went to SLVT; hold repair to 5 ps found 420 endpoints and
inserted 422 buffers. 498 cells were added and the wires of 746 nets
destroyed.

Three attempts on the old views did not finish:

- The first routed those nets with the pin access points of the global
  route stage. The router stopped on DRT-1231 (a pin without an access
  point) after its second iteration, three times in a row, each time on
  other pins of cells that the ECO had not changed, with 3,970 to 4,333
  violations after its first iteration and 216 to 488 after its second.
  It was stopped in its fourth attempt.
- The second computed pin access again after the ECO's placement (203 s)
  and stopped on DRT-1231 at the same pin as the first
  (``u_label_table/g_entry[15].next[8]``, SE). It was stopped in its retry.
- The third legalised new and resized cells with a site of padding on
  either side (635 cells). It was stopped by mistake in its route's second
  iteration (4,250 violations after the first), by a command meant for the
  core's ECO that matched the top's process too.

5 Electrical ECO with useful skew, on the first re-implemented core
===================================================================

The fourth attempt (flow of 2b3f027, 7 threads) ran on the views of the
core as first re-implemented for the rebudget (``TOP_SIGNOFF_ABSTRACT``, LEF
identical to the signed-off core's), beside that core's second
re-implementation:

- the swaps and repair_design as before;
- useful skew (``eco_skew.tcl``): 90 delay cells ahead of the clock pins of
  237 registers that still missed setup, none of which lacked room in the
  paths it launches. Setup at SS went from -92.4 ps to -2.7 ps (TNS
  -9.5 ps), hold to -63.8 ps at SS and -45.8 ps at FF, all estimated with
  the new nets unwired;
- hold repair: 570 endpoints, 785 buffers; no output port under 5 ps;
- 951 cells added and 1,084 legalised with padding, wires of 1,148 nets
  destroyed, pin access computed again (210 s).

The route stopped on DRT-1231 at ``u_label_table/g_entry[15].next[8]``
(SE) after its second iteration (4,883 and 265 violations), and again, in
its retry, at the two pins where the first attempt's retry had stopped.
It was stopped there. The pins that the router could not reach are the
scan enable and scan inputs of flops, and the same ones failed with and
without padding and fresh pin access; the fresh route of section 1, which
started from no wires at all, reached every pin. The useful skew, hold and slew repairs therefore stand
unrouted. The next attempt routes the ECO's result afresh, as section 1
did, instead of routing only the changed nets.
