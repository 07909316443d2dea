.. ============================================================================
.. top_clock_trial_2.rst
.. Run record: top clock trunk with timing repair, trial to global route
.. ============================================================================

=================================================================
Run: top clock trunk with timing repair, trial to global route
=================================================================

A trial on a copy of the scan-stitched placed top (4 threads, placement
stamps unchanged) took the core trunk of *Top clock tree with a core trunk,
trial* into the flow's clock tree stage and switched timing repair on after
the tree, with both corners and the flow's hold margin. The repo's flow was
left as it is, and the trial's changes were kept as a patch against commit
2e2c399, which commit 08bece2 adopted unchanged. Two runs were made.

- Run 1: the trunk (``PRE_CTS_TCL = top_core_clock.tcl``, a BUFx12f repeater
  at least every 150 um, the core pins' delay cells replaced by the trunk's
  taps), repair on. Setup repair also swapped 16 clock buffers near the
  root to SLVT, which left cores 2, 4, 5 and 6 35 to 39 ps behind their top
  registers at SS.
- Run 2: as run 1, with every clock tree cell set do-not-touch during
  ``repair_timing``. The figures below are from run 2.

The first attempt stopped in the post-CTS hook with EST-0104, a buffer
inserted after database edits had left the parasitics stale. All removals
now come before the first insertion.

1 Figures
=========

The trial is compared below with the flow of *First top global route, no
timing repair* at the same stages (ps unless noted, SS unless noted).

.. table:: Top clock tree and global route, present flow against the trunk with repair

   =========================================  ==================  ==================  ==================
   figure                                     present flow,       trial, after        trial, global
                                              global route        repair              route
   =========================================  ==================  ==================  ==================
   ``clk`` insertion, SS (mean, skew)         860.1, 141.8        654.8, 101.6        693.8, 111.5
   ``clk`` insertion, FF (mean, skew)         541.1, 85.6         408.4, 75.1         439.9, 118.2
   core clock pins, SS                        552 to 557          339 to 382          348 to 423
   cores against their top registers, SS      -44.1 to +1.6       -21.8 to +21.3      -40.8 to -0.2
   ``aclk`` against ``clk``, SS / FF          -30.7 / -19.0       +12.6 / +11.0       -3.9 / -4.8
   setup WNS / TNS, SS                        -325.3 / -34.3 ns   -50.7 / -0.27 ns    -62.5 / -1.48 ns
   setup WNS, FF                              -39.8               +135.0              +126.9
   hold WNS / TNS, SS                         -99.9 / -85.3 ns    +9.3 / 0            -15.0 / -1.7 ns
   hold WNS / TNS, FF                         -73.1 / -87.8 ns    +6.7 / 0            -41.4 / -11.6 ns
   hold buffers                               0                   10,261              10,261
   cells, SLVT share                          47,175, 12.2%       57,212, 11.4%       57,212, 11.4%
   global-route overflow                      0                   \-                  0
   =========================================  ==================  ==================  ==================

The clock tree stage took 53 minutes (2.6 GB), 45 of them in
``repair_timing``: about 35 on setup and 10 on hold (6,875 endpoints). It
did not stop at the buffer limit (RSZ-0060). Global routing took 13
minutes. A hold-only repair from the saved tree, run beside it, also met
hold at both corners (10,254 buffers) and left setup at -177.1 ps.

2 Findings
==========

The worst setup endpoints after repair are clock-gate enables fed from
input ports (``u_merge/u_out_gate/u_icg/ENA`` -50.7 ps, ``u_hold_gate``
-48.6 ps, ``clone_1_u_ingress/u_s0_gate`` -42.3 ps). Their 400 ps port
budget counts from the register arrival, the gate's own tree (ICGx1 and
three BUFx12 levels) puts its registers about 160 ps after its clock pin,
and the ICGx1 setup time is 70 to 97 ps. Moving the branch balance's delay
ahead of the gates was tried and changed nothing for these three, since
none of them has balance delay behind it.

Skew grows from the tree to global route (FF skew 75 to 118 ps), because
one leaf net in the spine slows from about 20 to 88 ps at FF once routed.
That gives the -41 ps of FF hold at global route on ``u_spine/g_s4[2]``
data inputs.

3 Not checked
=============

No detailed routing, no repair at global route, no routing rule on the
trunk nets, and no change to clock gate sizes (``ICG*`` stays on the
don't-use list) were tried. The 10,261 hold buffers lie close to the
resizer's limit, which was not looked up.
