.. ============================================================================
.. top_mend_17.rst
.. Run record: top laid out again on the mended flow
.. ============================================================================

================================================
Run: top laid out again on the mended flow
================================================

The build folder of *Run: top port register clocks on the routed top* was
gone at the start of this run, so both levels were built again from an
empty build folder, the core at commit 8a8f11e and the top from its
synthesis on the mended flow of commits f449792, ec9a880 and 8a8f11e. The
RTL, the constraints and the core's views are those of the top of flow
15c4e18. Every top stage ran on 4 threads and routing on 8.

1 Mends in the flow
===================

The changes below answer the causes that the previous run measured.

- Changed nets timed with wire. The views ECO and the electrical ECO set
  the parasitics source to placement after ``read_spef``
  (``SNN_ECO_ESTIMATE_CHANGED``, ``eco_load``), as the port repair session
  already did, so that their repairs, hold repair among them, time the nets
  that they change on placement estimates. The core's ECO leaves the
  setting off and runs the same code as before.
- Resistance-aware global routes. ``ENABLE_RESISTANCE_AWARE`` is set for
  the top, and every global route of its own scripts (the stage's
  incremental repairs, the fresh route, the ECOs' full and incremental
  routes) passes ``-resistance_aware`` through ``eco_grt_args``.
- Useful skew bounded by costly hold. ``useful_skew`` chains the failing
  registers of one clock net together and bounds the chain by the hold of
  the paths that a hold cell would slow: the data input, and a scan input
  fed from a port. Shift paths from other registers, paths inside the chain
  and a register's own loop set no bound. The tree stage takes it again,
  and the global route stage takes it ahead of its repair. On the core's
  clock tree database with 60 ps of extra setup uncertainty it placed 172
  cells on 90 nets in 6 s, took setup from -65.3 to -32.4 ps, and left
  every hold miss on a scan input (118 endpoints). A first version searched
  from all inputs for the scan input's paths and took 6 s a register,
  because a search from a set of startpoints makes the next query search
  the whole design again.
- Port window. The closing judge counts port registers against the mean
  arrival of every ``clk`` register at SS and FF, as sign-off does, and
  the global route stage reports them so. The tree stage's port pass
  already measured against that mean (``mean_clock_arrival``); the previous
  record said otherwise. No stage of the flow loads TT.
- Delay at port registers. The port clock stage bounds its delay cells at
  early port registers by the same costly hold, and its predicted offsets
  include them.
- A shorter routed chain. The closing ECO and the hold recovery leave the
  build. The port clock stage, whose repair session removes needless hold
  cells, swaps to SLVT and repairs slew and hold, reads the timing ECO's
  result. Their scripts stay in the tree and run at commit cdb6b4e.

2 Core
======

``make core-gds`` from an empty build at commit 8a8f11e gave the core of
*Run: core rebuilt with scan enable timed in shift* again, figure for
figure::

    final: slow setup WNS     5.6 ps TNS       0.0 ps, hold WNS    19.2 ps TNS       0.0 ps
    final: fast setup WNS    94.3 ps TNS       0.0 ps, hold WNS     6.3 ps TNS       0.0 ps
    final: 46592 cells, 4.2% SLVT, 1552 hold buffers, cell area 6366.1 um2, utilization 52.4%

``signoff run signoff/snn_core.toml`` (``build/signoff/snn_core``) gave
SIGNOFF PASS with 29 checks passing, setup +6.4 ps and hold +8.6 ps.

3 Clock tree
============

The tree and its balance came out as on the top of flow 4f0da2f (*Run: top
laid out without useful skew at the clock tree*): setup -166.9 ps and hold
-63.1 ps at FF before repair, 16 port registers outside 20 ps. Useful skew
then placed 23 cells on 14 clock nets, most of them ahead of the label
read registers::

    tree_skew: useful skew at 112 registers under 0 ps on 25 clock nets, 48 registers without room, 25 held back by hold, 23 cells
    tree_skew: slow setup WNS  -133.8 ps TNS  -12997.3 ps, hold WNS   -68.4 ps TNS  -15153.0 ps
    post_cts: slow setup WNS   -61.1 ps TNS    -212.4 ps, hold WNS     8.2 ps TNS       0.0 ps
    post_cts: fast setup WNS    74.3 ps TNS       0.0 ps, hold WNS     8.6 ps TNS       0.0 ps
    post_cts: 54496 cells, 15.2% SLVT, 5823 hold buffers, cell area 9079.9 um2, utilization 83.4%

The worst path is again ``rst_n`` into ``u_axi/s_axi_awready``, which the
floorplan binds. Setup TNS fell from -1,503 to -212 ps against flow
4f0da2f, with as many hold buffers (5,823 against 5,814). The stage took
50 minutes.

4 Global route
==============

Global routing had no overflow (21.8% of the resources, 1,066 mm of
wire). On global route parasitics, before the stage's own repair, setup
stood at -3.0 ps and the label lookup at +8.2 ps, with the S0 registers
launching at 526.7 ps and the label read registers capturing at 559.2 ps.
Useful skew added one cell. After the repair::

    global_route: slow setup WNS     4.9 ps TNS       0.0 ps, hold WNS    12.9 ps TNS       0.0 ps
    global_route: fast setup WNS   119.3 ps TNS       0.0 ps, hold WNS     7.3 ps TNS       0.0 ps
    global_route: 931 port registers of clk, worst offset +62.5 ps (u_ingress/s1_data\[285\]$_DFF_P_ at slow), 4 over 44.45 ps
    global_route: 54882 cells, 15.1% SLVT, 6204 hold buffers, cell area 9108.2 um2, utilization 83.4%

Flow 4f0da2f read setup -60.4 ps here. The ``rst_n`` path reads +20.3 ps
against -61.1 ps after the tree, with its capture register clocked at
489.2 ps; where the 81 ps came from (the resistance-aware layer assignment
of its long net is one candidate) was not examined. The stage took 19
minutes against 64.

5 Detailed route and views ECO
==============================

The first detailed route took 33 minutes on 8 threads and left one router
violation (metal spacing on M4 at ``u_spine/_1051_``), which the routing
ECO after the fresh route takes out. Timed on the cores' sign-off views
with extracted parasitics, ahead of the views ECO's repair::

    views_before: slow setup WNS   -78.2 ps TNS   -3850.0 ps, hold WNS   -62.1 ps TNS    -747.8 ps
    views_before: fast setup WNS   140.6 ps TNS       0.0 ps, hold WNS   -47.7 ps TNS  -19821.5 ps

Extracted wires cost setup 83 ps against the global route's estimate (75 ps
on flow 4f0da2f), and setup stands at -78.2 ps against -135.3 ps there. The
worst setup paths are the spike merge's
``u_merge/g_pair[1].data`` (-78.2 ps) and the label lookup
(``u_label_table/read_mask[2]`` -62.2 ps). Hold misses more than on flow
4f0da2f, worst at the skid entry's input paths (``u_ingress/skid_data[7]``
-62.1 ps at SS).

The views ECO's setup repair stopped on RSZ-0074 and went on without
rebuffering, as on flow 4f0da2f. Setup repair resized 1,870 cells (1,780
of them to SLVT), and hold repair took hold TNS at FF from -19,926 to
-330 ps, but stopped on ``u_spine/s2_data[7]/SI`` (RSZ-0064), the shift
path that the electrical ECO of flow 4f0da2f also left. The changed nets
are timed on placement estimates here::

    views_after_repair: slow setup WNS   -34.4 ps TNS    -726.0 ps, hold WNS   -38.2 ps TNS    -203.8 ps
    views_after_repair: fast setup WNS   114.6 ps TNS       0.0 ps, hold WNS   -27.2 ps TNS    -329.7 ps
    views_after_repair: 56413 cells, 17.8% SLVT, 7735 hold buffers, cell area 9267.4 um2, utilization 83.5%

Flow 4f0da2f read -93.0 ps of setup and -14.7 ps of hold at FF here. The
stage took 31 minutes.

6 Where the run stopped
=======================

The fresh route of the views ECO's result (global route without overflow,
21.9% of the resources) took 41 minutes and left one router violation. The
routing ECO after it was still routing when the session ended (its first
attempt stopped on one pin without an access point, DRT-1231, and the
retry stood at 73 violations), so the timing ECO, the port clock stage, the
final stage, GDS and sign-off did not run on this layout. The figures of the top therefore remain those of the top of
flow 15c4e18, signed off at commit 15c4e18. The stages up to the views ECO
and the fresh route stand in the build folder of this run, and ``make
top-gds`` goes on from the routing ECO where that folder is kept. From an empty build folder the
core took 2 h 12 min here, and the top up to the views ECO 2 h 33 min.

.. table:: The top at each stage, this run against flow 4f0da2f

   ==========================  ===================  ===================
   stage, figure               flow 4f0da2f         this run
   ==========================  ===================  ===================
   tree, setup after repair    -61.1 ps, TNS -1.50  -61.1 ps, TNS -0.21
                               ns                   ns
   tree, hold buffers          5,814                5,823
   global route, setup         -60.4 ps             +4.9 ps
   global route, stage time    64 min               19 min
   route extracted, setup      -135.3 ps            -78.2 ps
   route extracted, hold FF    -37.8 ps             -47.7 ps
   views ECO, setup (estimate) -93.0 ps             -34.4 ps
   views ECO, hold FF          -14.7 ps             -27.2 ps
   ==========================  ===================  ===================

7 Open, and noticed
===================

- The layout did not reach sign-off; nothing here shows that the top now
  meets release 1.0's figures.
- On the extracted route the label lookup and the spike merge miss setup
  by 60 to 80 ps that global route parasitics did not show, so useful skew
  at global route placed one cell only.
- ``u_spine/s2_data[7]/SI`` ends hold repair with RSZ-0064 at -38.2 ps
  (SS); it was not examined.
- The tree stage's port pass delays early port registers without a hold
  bound; the same stage repairs hold right after, and 1,387 of its hold
  buffers are on input port paths.
- The rise of the ``rst_n`` path at global route was not examined.
- No stage of the flow loads TT, where sign-off also checks hold and the
  port window.
- The electrical ECO's useful skew keeps no port register out, as before.
- The core's ECO still times the nets that its repairs change without wire;
  it was left so, since the core keeps its sign-off.
- ``eco_route.tcl`` sources ``eco_swaps.tcl`` for ``eco_grt_args``.
- ``eco_hold_cells.tcl`` repeats procedures of ``top_hold_recovery.tcl``,
  which is now outside the build.
