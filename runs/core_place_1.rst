.. ============================================================================
.. core_place_1.rst
.. Run record: core placement
.. ============================================================================

=======================
Run: core placement
=======================

``make ci-flow`` took ``snn_core`` of commit 962121a through floorplan,
scan swap and stitch, global placement, buffering, setup repair and detail
placement (ORFS, 8 threads, SS and FF libraries, 5% OCV in the SDC, 27 ps
setup uncertainty, ideal clock). The placed picture is ``snn_core_place.png``
beside this record.

1 Cause and fix
===============

After global placement and ORFS's buffering the core missed setup by
92.9 ps at 296 endpoints. The stock flow repairs no setup before the clock
tree, so ``place_repair.tcl`` runs ``repair_timing`` after buffering and
``global_connect`` after it. The first version left 16 repair buffers with
open supply pins, which ``ci-flow`` failed on. The lines below are from
``core_report.tcl`` on ``3_place.odb``::

    setup WNS -14.6 ps, TNS -70.1 ps
    hold  WNS -12.4 ps, TNS -438.2 ps
    standard cells    5979.3 um2
    core             22189.6 um2, utilization 54.8%

.. table:: Placed core, before and after setup repair

   ==========================  ===============  ===============
   figure                      before repair    after repair
   ==========================  ===============  ===============
   setup WNS at SS             -92.9 ps         -14.6 ps
   setup TNS at SS             -7,989 ps        -70.1 ps
   cells                       \-               43,747
   standard-cell area          \-               5,979 um2
   utilization                 \-               54.8%
   SLVT share                  \-               0.0%
   ==========================  ===============  ===============

The goal for this stage was a worst slack no worse than about -45 ps, which
is met. The worst path runs from a lane multiplier's product register in the
west channel to the lane adder's sum register in the east third, through 19
cells of the 4-input adder: the distance between the lanes and the adder is
in the path.

2 Floorplan and scan
====================

``check_floorplan.tcl`` passes every rule on ``3_place.odb``: every port on
the east edge, the eight weight SRAMs mirrored (MY) with their pins facing
east, routing on M1 to M6, and 5,971 scan flops in two chains of 2,986 and
2,985 flops, each ending in a lockup latch. ``signoff run --early`` on the
same database passed lock, placement (taps), sdc, constrained and
exceptions, with 26,112 timed endpoints and three exceptions.

The utilization of 54.8% lies above the 53% of the outline because scan
flops and repair buffers were added after the synthesis that set it.

3 Not checked
=============

Clock tree, hold, routing and every sign-off check that needs a routed
database. Hold at FF before the tree (-12.4 ps) is not a sign-off figure.
