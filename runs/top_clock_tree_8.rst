.. ============================================================================
.. top_clock_tree_8.rst
.. Run record: top clock tree on the rebuilt core
.. ============================================================================

===============================================
Run: top clock tree on the rebuilt core
===============================================

The top was laid out afresh on the views of the core rebuilt from an empty
build (*Run: core rebuilt from an empty build*). Synthesis, floorplan and
placement ran with the flow of cc3a10b on 4 threads, as before. The clock
tree stage then failed twice in the same way, and its cause was found on a
copy of the placed top with the tree built but not repaired.

1 Failure
=========

The stage's timing repair spent 55 minutes on hold and stopped::

    1500 |  0 | 2509 |  0 | +0.1% | -160.834 | -49830.590 | u_spine/s2_data[48]$_DFF_P_/D
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_ingress/_2352_/Y'.
    Error: cts.tcl, 90 RSZ-3009

Its worst hold path never moved from -160.8 ps. The unrepaired tree read
hold -148.4 ps at SS and -182.1 ps at FF (3,727 endpoints), against -13.2
and -43.3 ps at the same point in *Run: top fresh route and ECO*.

2 Cause
=======

The worst hold path at FF ran from ``u_ingress/s1_data[91]`` to
``u_spine/s2_data[91]`` at -340.9 ps. The capturing clock went through the
s2 gate with 195.8 ps on the gate's output and 291.6 ps on one leaf::

    2  65.7  206.4 ^ clock_trunk_7/Y (BUFx12f_ASAP7_75t_SL)
   13  13.2  261.9 ^ clock_row_4_top/Y (BUFx12f_ASAP7_75t_SL)
    1 195.8  457.7 ^ u_spine/u_s2_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   24  21.7  479.4 ^ u_spine/u_s2_gate/clock_gate_root_5913424/Y (BUFx12_ASAP7_75t_L)
   38 291.6  771.0 ^ clock_gate_leaf_3713402/Y (BUFx12_ASAP7_75t_L)

Placement put the s2 gate at (210.1, 344.5) um and its registers between
y = 100 and 180 um. The tree builder cloned the gate near the registers,
but the clone got no clock, and the clock hook sent its registers back to
the gate, 200 um away, so about 300 registers sat 330 ps after the mean.
The spine's s1 gate had the same clone, which did get a clock.

3 Fix
=====

``top_post_cts.tcl`` now keeps such a clone and connects its clock input
to the nearest leaf of a row tap's tree, where that leaf is nearer than
the gate, and then builds the clone's own leaves as before. The root
buffer above the leaves is now inserted by its load pins, because a clone's
net name carries escaped brackets that ``insert_buffer -net`` did not find
(RSZ-3001). A hold repair stopped by RSZ-3009, a known fault of the
resizer under many violations, now keeps what it repaired and the stage
goes on, because global routing repairs hold again.

The three clones without a clock were each connected to a row leaf (the
two merge slot gates' clones 75 um away, the s2 gate's clone 25.8 um). The
tree before repair compares as below (copies of the placed top, flow of
f2aeb27, repair off).

.. table:: Top clock tree before repair

   ===============================  ==================  ==================
   figure                           clones sent back    clones on a leaf
   ===============================  ==================  ==================
   setup WNS at SS (ps)             -180.3              -180.3
   hold WNS at SS / FF (ps)         -148.4 / -182.1     -78.9 / -62.1
   hold TNS at FF (ps)              -80,590             -35,444
   register skew at SS / FF (ps)    176.4 / 182.8       145.3 / 110.1
   aclk against clk at SS / FF      +30.2 / -15.9       +20.1 / -14.9
   worst register clock slew (ps)   54.6                48.3
   ===============================  ==================  ==================

The skew is still wider than the 147.7 and 95.7 ps of the earlier top, and
the merge clones' 75 um clock wires were not looked at further.

4 Stage with repair
===================

The full stage on f2aeb27 took 66 minutes on 4 threads and finished.
Setup repair resized 1,839 cells (1,482 of them threshold-voltage moves)
and inserted 84 buffers, and hold repair inserted 6,285 hold buffers
without stopping. The hook's own figures after repair are listed below.

.. table:: Top clock tree stage after repair (flow of f2aeb27)

   ===============================  ==================
   figure                           after repair
   ===============================  ==================
   setup WNS / TNS at SS (ps)       -21.2 / -126.0
   hold WNS at SS / FF (ps)         +3.4 / +1.5
   register skew at SS / FF (ps)    141.7 / 110.0
   aclk against clk at SS / FF      +22.4 / -17.0
   cores against top registers      -10.6 to +4.5 ps at SS, -2.7 to +17.0 ps at FF
   worst register clock slew (ps)   48.3
   cells, SLVT, utilization         55,198, 14.3%, 83.5%
   ===============================  ==================

The hold census gives the hold buffers by cause: 1,969 short paths, 1,719
skew, 1,174 scan shift, 966 input ports, 338 between ``aclk`` and ``clk``,
119 from cores to the top and 29 on no hold path (6,314 in all). The
earlier top's tree stage read hold -13.2 ps at SS and -43.3 ps at FF with
6,274 hold buffers.
