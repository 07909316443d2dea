.. ============================================================================
.. top_place_1.rst
.. Run record: top placement
.. ============================================================================

=====================
Run: top placement
=====================

``make top-place`` (4 threads) synthesized ``snn_array`` of commit 962121a
with the eight cores as black boxes, built the core's abstract from the
placed core (LEF and one timing view per corner, each written in a session
of its own from the core's SDC without ``set_driving_cell``), and placed the
top. The cores stand in two columns of four about an 80 um spine, the west
column in R0 and the east in MY, with the PLL keep-out of 30 x 30 um at the
spine's centre line beside rows 3 and 4. The picture is
``snn_array_place.png`` beside this record, with the placement density.

1 Figures
=========

The die is 442.908 x 544.32 um. The spine is 80.028 um wide, rounded up to
whole sites, and the channels between rows are 8.64 um, because the cores
snap to both the rows and the M4/M6 track grid. The top's own logic fills
17.1% of the spine's rows.

.. table:: Placed top, SS, ideal clocks, no setup repair

   =================================  ==========================
   figure                             value
   =================================  ==========================
   cells at synthesis                 40,527 (13,827 flops)
   cells after placement              43,419, and 7,062 taps
   setup WNS                          -200.7 ps
   setup TNS                          -4,419.8 ps
   failing endpoints                  106
   hold WNS at FF, before repair      -5.4 ps
   placement overflow                 0.63% of tiles
   trial global route                 no overflow
   =================================  ==========================

.. table:: Top cells at synthesis by unit

   ====================  =======  ======
   unit                  cells    flops
   ====================  =======  ======
   ``spike_merge``       18,246   6,152
   ``label_table``       12,771   3,778
   ``spine_broadcast``    5,796   2,819
   ``event_ingress``      2,001     700
   ``array_regs``         1,413     266
   ``axi_lite_slave``       300     112
   ====================  =======  ======

2 Cause
=======

The worst path ends at ``evt_in_ready``::

    0.0    0.0 ^ u_spine/rst_n_sampled$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
  418.1  ...   ^ u_ingress/_1089_/Y (AOI21x1_ASAP7_75t_R)
  662.7  662.7 ^ evt_in_ready (out)
        -200.7   slack (VIOLATED)

The placer put the ready logic of ``event_ingress`` about 300 um north of
the south-edge port, beside the label table, which sits at the north end of
the spine (median y of 379 um) while the ingress registers sit at the south
edge. The label lookup from ``s0_data`` through the table into the ingress
registers fails for the same reason at 105 endpoints (worst -94.4 ps). A
fence that pulled the label table south made global placement diverge
(GPL-0305), and was taken out.

3 Setup repair after placement
===============================

The stock flow repairs no setup before the clock tree. A trial
``repair_timing -setup`` on the placed database took WNS from -200.7 ps to
-16.8 ps, by sizing 175 cells (150 of them to another Vt) and buffering,
so ``place_repair.tcl``, which the core already runs after placement
buffering, was added to the top's configuration. The second run of
``make top-place`` (same RTL and abstract) gave the figures below.

.. table:: Placed top before and after setup repair

   ==========================  ==================  ==================
   figure                      run 1               run 2 (repair)
   ==========================  ==================  ==================
   setup WNS at SS             -200.7 ps           -5.5 ps
   setup TNS at SS             -4,419.8 ps         -29.4 ps
   worst endpoint              ``evt_in_ready``    ``evt_in_ready``
   trial global route          no overflow         no overflow
   cells after placement       43,419              43,419
   ==========================  ==================  ==================

The remaining misses are ``evt_in_ready`` (-5.5 ps), five ingress registers
and four label-table registers (worst -4.8 ps).

4 Next
======

``evt_in_ready`` is to come straight from a register beside its port, and
the table is to be kept near the ingress by a placement guide or split by a
pipeline stage in the lookup, to leave margin for the top's clock tree. The stock adder
map had given -1,042 ps on a 32-bit counter, which is why the top maps
adders as the core does.

5 Not checked
=============

No clock tree, scan at the top or routing. The core's views
come from its placed database without a clock tree, so they carry no
insertion delay.
