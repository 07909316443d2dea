.. ============================================================================
.. snn_core_grt_1.rst
.. Run record: core global routing
.. ============================================================================

==========================
Run: core global routing
==========================

``make core-grt`` routed the tree stage's database globally (commit 372fbb7,
ORFS, 8 threads), with signals on M2 to M6, clocks on M4 to M6 and the
platform's layer adjustment of 0.25. ORFS then repaired slew, setup and hold
with global-route parasitics, the membrane loop nets held dont-touch by
``pre_global_route.tcl`` and released after. The run decided that detailed
routing could start.

1 Congestion
============

Global routing finished without overflow. The lines below are from
``5_1_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              450126        142804           31.73%             0 /  0 /  0
    M3              596572        192937           32.34%             0 /  0 /  0
    Total          2394145        500791           20.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 364792 um

2 Repair
========

With global-route parasitics the core missed setup by 42.4 ps at 348
endpoints, against 11.0 ps with the placement estimate at the end of the
tree stage. Repair met it almost entirely by threshold voltage::

    [INFO RSZ-0051] Resized 618 instances: 18 up, 0 up match, 0 down, 600 VT
    [INFO RSZ-0032] Inserted 141 hold buffers.
    global_route: slow setup WNS    -0.4 ps TNS      -0.5 ps, hold WNS    24.7 ps TNS       0.0 ps
    global_route: fast setup WNS   152.0 ps TNS       0.0 ps, hold WNS     9.4 ps TNS       0.0 ps

Most of the swaps went to SLVT, whose LEF the tree stage had added to the
database. The stage's figures are compared with the tree stage's below.

.. table:: Tree stage and global routing

   ====================================  ====================  ====================
   figure                                tree stage            global routing
   ====================================  ====================  ====================
   parasitics                            placement estimate    global routes
   setup WNS / TNS at SS                 -11.0 / -14.6 ps      -0.4 / -0.5 ps
   setup WNS at FF                       +146.5 ps             +152.0 ps
   hold WNS at SS / FF                   +17.8 / +8.7 ps       +24.7 / +9.4 ps
   register skew at SS / FF              35.5 / 30.2 ps        40.3 / 35.4 ps
   mean insertion delay at SS / FF       317.5 / 183.8 ps      334.4 / 196.0 ps
   membrane loop setup slack at SS       +37.7 ps              +23.2 ps
   hold buffers inserted                 2,537                 2,537 + 141
   cells / cell area                     47,852 / 6,446.7 um2  47,989 / 6,457.0 um2
   utilization / SLVT share              57.4% / 0.0%          57.5% / 1.2%
   overflow                              \-                    0
   ====================================  ====================  ====================

The write data of the membrane SRAMs keep 10.2 ps of hold slack at FF, with
their padding on the register outputs outside the loop.

3 Not checked
=============

Detailed routing, extracted parasitics and sign-off. Setup at SS was left
0.4 ps short, in the expectation that detailed routing and extraction would
gain it back.
