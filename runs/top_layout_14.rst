.. ============================================================================
.. top_layout_14.rst
.. Run record: top laid out without useful skew at the clock tree
.. ============================================================================

==============================================================
Run: top laid out without useful skew at the clock tree
==============================================================

``make top-gds`` started at 22:55 from the placed top of *Run: top laid
out on the access order fix and scan enable timing*, on the routed core of
*Run: core rebuilt with scan enable timed in shift*. Only the clock tree
stage's settings had changed (commit 74f6096), so the run began at the
tree. Every top stage ran on 4 threads and routing on 8.

1 Clock tree without useful skew
================================

On the previous run the tree stage put six delay cells ahead of the S1 and
label read leaves before its repair. The hold of the paths that those
registers capture cannot bound such chains at the tree, since hold is not
repaired yet, and the chains took hold before repair from -63.1 to
-138.9 ps at FF. Hold repair then ran for about 1.5 hours and stood at
-14.3 ps after about 9,100 buffers. The tree stage now leaves useful skew
out, and the electrical ECO on the routed top keeps it, bounded by the
hold of the captured paths.

The tree and its balance are the same as on the previous run (setup
-166.9 ps, hold -63.1 ps at FF before repair). Setup repair took about
50 minutes and hold repair about 10::

    post_cts: slow setup WNS   -61.1 ps TNS   -1502.5 ps, hold WNS     8.2 ps TNS       0.0 ps
    post_cts: fast setup WNS    74.3 ps TNS       0.0 ps, hold WNS     8.6 ps TNS       0.0 ps
    post_cts: 54365 cells, 18.2% SLVT, 5814 hold buffers, cell area 9060.8 um2, utilization 83.4%

.. table:: Clock tree stage against the previous run

   ==========================  ==================  ==================
   figure                      previous run        this run
   ==========================  ==================  ==================
   useful skew cells           119                 0
   hold before repair, FF      -138.9 ps           -63.1 ps
   hold buffers inserted       about 9,100,        5,480
                               unfinished
   setup after repair, SS      -63.3 ps            -61.1 ps
   hold after repair, SS/FF    -14.3 ps, stopped   +8.2/+8.6 ps
   stage time                  stopped after 2 h   1 h 6 min
   ==========================  ==================  ==================

The worst setup path after repair is the one the previous run ended on,
from ``rst_n`` into ``u_axi/s_axi_awready`` (-61.1 ps) and
``s_axi_arready`` (-58.0 ps). Next come the label lookup's capture
registers (``u_ingress/s1_valid`` -55.9 ps, ``u_label_table/read_next``
and ``read_care`` about -52 ps).

2 The rst_n path
================

``rst_n`` enters at the south edge (227.9, 0.0 um) and both ready flops
stand beside the AXI4-Lite pins at the north edge (213.3, 557.0 um). The
ready flops read the port itself, so that ready falls at the first
``aclk`` edge that samples it low. With ideal clocks on the placed top the
path takes 421 ps from the port to the flop through six buffers and two
gates, and meets by 11.7 ps after the 400 ps input delay, the 27 ps of
uncertainty and the flop's 28.9 ps setup::

     400.0 1289.0 ^ input external delay
      25.7 1314.7 ^ rst_n (in)
      ...
      36.1 1710.4 ^ u_axi/s_axi_awready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      11.7   slack (MET)

With the tree built the input delay counts from ``clk``'s mean register
arrival and the capture from the ready flop's own ``aclk`` arrival. Setup
repair did not move the path after its first iterations at either stage.
The path is bound by the distance between the pin and the flop, both of
which the floorplan fixes. It is listed under ``snn_array:slack``.

3 Global route
==============

Global routing had no overflow on any layer (21.8% of the resources
used, 1,069 mm of wire). The stage's own repair, on global route
parasitics::

    global_route: slow setup WNS   -60.4 ps TNS   -2016.3 ps, hold WNS    10.2 ps TNS       0.0 ps
    global_route: fast setup WNS    88.2 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps
    global_route: slow clock insertion  535.2 ps mean,  501.7 to  628.0 ps, skew 126.2 ps over 14024 registers
    global_route: 56206 cells, 19.4% SLVT, 7590 hold buffers, cell area 9201.8 um2, utilization 83.5%

On routed wires the trunk on M7 is faster than the tree stage's estimate,
so the cores' clock pins moved from about 317 to 267 to 281 ps at SS and
their registers came 2 to 34 ps ahead of their top registers. The stage
adds delay only ahead of the core drivers, so it added none. The stage
took 1 h 4 min, most of it in setup repair.

4 Detailed route and views ECO
==============================

The first detailed route took 28 minutes on 8 threads and left no router
violation. The layout picture of this route is ``runs/snn_array_route_14.png``.
Timed on the cores' sign-off views with extracted parasitics, ahead of the
views ECO's repair::

    views_before: slow setup WNS  -135.3 ps TNS   -9314.5 ps, hold WNS   -23.1 ps TNS     -67.4 ps
    views_before: fast setup WNS    69.9 ps TNS       0.0 ps, hold WNS   -37.8 ps TNS   -4733.9 ps

Extracted wires cost the label lookup about 75 ps against global
routing's estimate (``u_label_table/read_care[6]`` -135.3 ps against
-53.5 ps), and the ``rst_n`` path 10 ps (-70.5 ps). The cores' registers
stand 6 to 42 ps ahead of their top registers at SS. ``aclk`` stands
6.7 ps ahead of ``clk`` at SS and 4.7 ps behind at FF, so the stage left
the aclk root as it was.

The views ECO's setup repair stopped after 70 moves on RSZ-0074 (a global
route to 1 of the 3 pins of ``u_label_table/_09286_``), under the
incremental global route that the stage opens on the routed database, and
the stage failed. Since commit e93bfb7 the repair keeps its moves and goes
on without rebuffering, and the stage was run again from the extracted
route.

The run again took 33 minutes. Setup repair without rebuffering resized
1,864 cells and ended at -93.0 ps on the label lookup. Hold repair added
about 1,500 cells and could not bring the last shift paths into S1 above
-14.7 ps at FF (``u_ingress/s1_care[3]/SI``). These figures time the new
and resized cells' nets without wire, and the fresh route after the stage
routes every net again::

    views_after_repair: slow setup WNS   -93.0 ps TNS   -5773.9 ps, hold WNS   -12.8 ps TNS     -32.6 ps
    views_after_repair: fast setup WNS    63.5 ps TNS       0.0 ps, hold WNS   -14.7 ps TNS     -94.1 ps
    views_after_repair: 57701 cells, 21.8% SLVT, 9079 hold buffers, cell area 9361.5 um2, utilization 83.5%

5 Fresh route and timing ECO
============================

The fresh route of the views ECO's result took about 30 minutes and left
one router violation, and the routing ECO's rounds left one. Extracted,
the routed top read as below ahead of the timing ECO, and the ECO's SLVT
swaps (347 cells in ten rounds) gained 8 ps::

    eco_before: slow setup WNS  -155.4 ps TNS  -11098.0 ps, hold WNS   -43.3 ps TNS    -267.2 ps
    eco_before: fast setup WNS    58.3 ps TNS       0.0 ps, hold WNS   -44.6 ps TNS   -3085.2 ps
    eco_after: slow setup WNS  -147.2 ps TNS   -9185.5 ps, hold WNS   -43.3 ps TNS    -521.7 ps

The worst setup endpoints are the label lookup's capture registers
(``u_ingress/s1_valid`` -147.2 ps, ``issue_mask`` -140 ps,
``u_label_table/read_mask`` -131 ps), then the ``rst_n`` path (-75.8 ps).
The worst hold endpoints are input port paths into the skid entry and S0
(``u_ingress/skid_data[15]`` -44.6 ps at FF).

The electrical ECO's useful skew found 103 registers under 0 ps, and the
hold of the paths that they capture held back all of them, so it placed
only 6 delay cells (setup TNS -9,186 to -8,990 ps, WNS unchanged). On this
top the capture registers of the label lookup get neither the tree
stage's skew nor the ECO's, and the lookup misses by about 150 ps. The
previous run's tree-stage skew had brought the same endpoints to about
-63 ps at the tree, at the cost in hold buffers of section 1, and was not
routed. Taking the lookup's miss out needs skew with its hold paid for
where hold repair is cheap, or a change at the lookup itself.

The electrical ECO then moved 4 register clock pins, swapped 10 more
cells, inserted 590 hold buffers (its hold repair stopped at -32.9 ps on
``u_spine/s2_data[7]/SI``, RSZ-0064) and routed every net afresh, which
left 1 router violation::

    electrical_eco: slow setup WNS  -147.2 ps TNS  -10796.0 ps, hold WNS   -31.1 ps TNS     -46.6 ps
    electrical_eco: fast setup WNS    59.0 ps TNS       0.0 ps, hold WNS   -32.9 ps TNS     -88.3 ps

The timing ECO's routing ECO left no router violation. The closing ECO's
judge read the result, extracted, as below (its file
``closing_figures_in.txt``)::

    setup_slow -185.8769812168478
    hold_slow -27.55717887124145
    hold_fast -27.79129715249477
    setup_endpoints 483
    hold_endpoints 12
    slew_pins 46
    port_registers_over 15
    route_violations 0

Setup at SS is 38.7 ps worse than the timing ECO's own figure before its
electrical part, and the top misses far more than the release build
(-29.8 ps at 104 endpoints, 14 slew pins, 7 port registers over).

6 Closing ECO
=============

In the next session ``make top-gds`` went on from the closing ECO (stamps
of every earlier stage unchanged). Its threshold-voltage swaps on the
extracted top (1,867 cells to SLVT, 366 steps for hold) took setup from
-185.9 to -110.0 ps at SS. Slew repair then cost 22 ps of setup on nets
timed without wire, and hold repair inserted 107 buffers::

    closing_start: slow setup WNS  -185.9 ps TNS  -25482.6 ps, hold WNS   -27.6 ps TNS     -27.6 ps
    closing_swaps: slow setup WNS  -110.0 ps TNS   -7339.9 ps, hold WNS   -13.5 ps TNS     -13.5 ps
    closing_design: slow setup WNS  -132.4 ps TNS   -8205.5 ps, hold WNS   -24.8 ps TNS     -96.1 ps
    closing_hold: fast setup WNS    81.2 ps TNS       0.0 ps, hold WNS    -6.5 ps TNS      -6.5 ps

The fresh route took 24 minutes on 8 threads and left no router violation.
The stage took 41 minutes. Its judge read the result against its input as
below (``closing_choice.txt``), and the top-level choice rule dropped it,
since the count of hold endpoints grew, so the timing ECO's result stayed::

    closing: slack      setup_slow             -185.9   -134.4  better
    closing: slack      hold_slow               -27.6      3.2  better
    closing: slack      hold_fast               -27.8    -15.5  better
    closing: slack      setup_endpoints           483      160  better
    closing: slack      hold_endpoints             12       31  worse
    closing: electrical slew_pins                  46       12  better
    closing: clocks     port_registers_over        15       10  better

The dropped result was better in every worst slack and in every other
count. The rule was left as it stands.

7 Hold cells on setup paths
===========================

The worst setup path of the timing ECO's result runs from ``spk_out_ready``
into ``u_merge/spk_out_data[40]`` (-185.9 ps at SS). It passes five hold
cells that add 346 ps at SS (``u_merge/hold25230`` alone 151.7 ps, at a
slew of 176 ps), and at FF the hold slack through each of them is 69 to
83 ps. Of the 483 endpoints under 0 ps, the 304 ``spk_out_data`` endpoints
carry 224 ps of hold cells on average and the 68 S0 data endpoints
327 ps. The cells were inserted by the hold repairs of the views ECO and
the electrical ECO, which time the nets they have just changed without
wire, so hold looked shorter there than the extracted top has it. The
label lookup's endpoints carry none.

Commit 4f0da2f adds the hold recovery stage after the closing ECO
(``top_hold_recovery.tcl``). On its input, extracted, it took the 503 hold
cells on paths under 0 ps of setup slack, worst first, and removed each
one whose hold path at SS and at FF keeps 15 ps without the cell's own
delay on it. It removed 91 (``remove_buffers`` refused every one, RSZ-0097,
so the script rewires them), which changed 87 nets::

    recovery_start: slow setup WNS  -185.9 ps TNS  -25482.6 ps, hold WNS   -27.6 ps TNS     -27.6 ps
    recovery_removed: slow setup WNS  -134.0 ps TNS  -10120.1 ps, hold WNS   -27.6 ps TNS     -27.6 ps
    recovery_removed: fast setup WNS    81.2 ps TNS       0.0 ps, hold WNS   -27.8 ps TNS     -75.4 ps

The incremental route of the joined nets took 16 minutes on 8 threads
and left no router violation, and the stage took 33 minutes. Its judge
read the result against the timing ECO's result as below
(``recovery_choice.txt``, whose lines carry the choice script's words
"closing ECO" for the stage's result), and the result was kept::

    closing: slack      setup_slow             -185.9   -134.0  better
    closing: slack      hold_slow               -27.6    -27.6  same
    closing: slack      hold_fast               -27.8    -27.8  same
    closing: slack      setup_endpoints           483      297  better
    closing: slack      hold_endpoints             12       12  same
    closing: electrical slew_pins                  46       46  same
    closing: clocks     port_registers_over        15       15  same

Setup TNS went from -25,483 to -9,322 ps, and hold is as before.

8 The label lookup
==================

After the recovery the worst path is the label lookup from S0 into
``u_ingress/issue_mask[7]`` (-134.0 ps). It is not long in logic: the
data path from the S0 register's clock pin takes 854 ps at SS, 175 ps of
it in two wires from the S0 registers (placed at y 69 to 242 um) to the
table (y 339 to 455 um). The clocks cost the rest. The S0 register
launches at 670.8 ps, behind its gate, whose subtree spans 173 um with a
96 ps leaf wire, while ``issue_mask`` captures at 522.9 ps behind the S1
gate on the early tap of row 3. With the clocks equal the path would meet
by about 14 ps.

The tree stage balanced the top's 14,024 registers to a mean of
561.6 ps at SS against its target of 556.8 ps (the cores' registers). On
the routed top ``check-clock-tree`` reads the array's 61,808 ``clk``
registers, the cores' included, at 538.5 to 671.5 ps at SS (mean
576.1 ps), the S0 registers among the latest. The port budgets count from
the register nearest the mean arrival of the top's ``clk`` registers:
sign-off's ``rst_n`` path starts from one at 614.2 ps, against 516.5 ps on
release 1.0, while the ``aclk`` ready flops capture at 501.9 ps, which
makes that path miss (-59.6 ps in sign-off). Sign-off's port skew check
finds 196 of the 931 port registers of ``clk`` over its 44.45 ps window at
SS, the worst ``u_ingress/s0_data[10]`` at 670.2 ps against their mean of
573.5 ps.

Useful skew at the capture side has no room at S1. On the recovered top
(extracted, SS and FF) the 346 registers behind the S1 gate launch paths
with -7.8 ps of setup slack (``issue_mask[3]`` into the S0 gate's enable)
and capture ``s0_data`` into ``s1_data`` with +0.7 ps of hold slack, so
their clock can move neither way. The 58 registers behind the label
table's read gate launch with +177.8 ps and capture with +17.8 ps of hold
slack on D and +5.8 ps on SI, so they could take the skew that their miss
(-123.6 ps) needs if their hold paths were buffered. ``s1_valid``
launches with +181.7 ps and captures with +50.7 ps.

Taking these misses out needs the port registers' routed arrivals near
the top's target: for instance the S0 bank placed compactly beside the
table, so that its gated subtree is short. On the final database the
branch net of the S0 subtree on that path (``clknet_1_0_0`` of
``u_ingress/s0_gclk``, 15 leaf buffers) has 225 um of wire, 211 um of it
on M4 and M5, while the other branch nets of the S0 and S1 subtrees run
on M6 and M7 and their leaf nets on M2 and M3 (read from the wires with
the database's Python interface). Why that net took the lower layers was
not examined. Either way it is a new layout from the tree stage.

9 Final stage, GDS and sign-off
===============================

The final stage and GDS took 10 minutes. The layout picture of the final
stage is ``runs/snn_array_route.png`` (written by ``make top-final-image``;
the pictures that earlier records name by that file are in the history at
their commits).

``signoff run signoff/snn_array.toml -j 8`` at commit 5b8520a on this top
took 53 minutes, 50 of them in DRC, and ended::

    SIGNOFF FAIL snn_array (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The open items are those of ``signoff/pending``, whose rows now give this
top's figures:

.. table:: Open items on this top against release 1.0

   ===========================  ===============================  ===============================
   item                         release 1.0                      this top
   ===========================  ===============================  ===============================
   setup at SS                  -29.8 ps, 104 endpoints          -134.0 ps, 395 of 31,321
                                                                 endpoints (TNS -10.62 ns)
   hold at SS, TT, FF           -12.8, -4.2, -8.5 ps             -21.6, -19.0, -22.2 ps (1, 1 and
                                                                 9 endpoints)
   slew pins over 320 ps        14 at SS, 1 at TT and FF         46 at SS, 1 at TT
   port register skew at SS     60.8 ps, 7 of 935 over           96.7 ps, 196 of 931 over
   ===========================  ===============================  ===============================

The worst setup path is the label lookup of section 8 (-134.0 ps into
``issue_mask[7]``), and the worst hold path runs from ``evt_in_data[2]``
into ``u_ingress/skid_data[2]``. ``record`` failed because
``runs/signoff.csv`` held release 1.0's figures (setup -29.8 ps, 64,604
timed endpoints and 4 exceptions against 77,676 and 3 now, the difference
being ``scan_en`` timed in ``shift``). Its top-level rows are now written
from this run's report by ``scripts/signoff_record.py``. A second run on
the same top with ``--only
record,bench,design,size,placement,routing,power,slack,exceptions,constrained``
(into a folder of its own) then passed ``record`` (15 of 15 items) and
ended in SIGNOFF PARTIAL, with ``slack`` open as before.

Of the rest, DRC (525 windows), LVS, IR drop, power (531.3 mW for the
array at TT on the workload), the bench (31.79 updates per cycle),
coverage, mutants, gate simulation, equivalence and the constraint checks
pass. The own checks on this top: ``check-scan-array`` shifts all sixteen
chains (3,973 flops on chain 0 and 3,861 on each other), ``report-scan-en``
gives the top's ``scan_en`` tree 14,312 endpoints at 133.2 to 907.5 ps at
SS with +5,302.8 ps of setup slack in ``shift``, and ``check-own`` passes
utilization, Vt mix (top 22.20% SLVT, array 6.65%), the clock tree, pins
and macros, spine latency, port registers and the IR sum (2.291% and
2.277%, run again after sign-off, since the first ``check-own`` ran before
its report existed).

``make flat-timing`` on this top, after sign-off, times both levels flat
at the eight core sites. Every group of core ports meets setup and hold
at SS and FF in ``func`` and ``shift`` (worst setup +181.3 ps at the
``rst_n`` inputs of ``u_core_7``, worst hold +1.3 ps at SS at its
``spk_*`` outputs), and inside the cores setup is +5.4 ps and hold +7.3 ps
at FF. The top's own paths miss as in sign-off: setup -134.0 ps and hold
-32.6 ps at SS, and hold -17.9 ps at FF (``evt_in_data[2]`` into the skid
entry). ``check-reset-x`` and ``check-scan-core`` pass.

``make handoff`` then wrote the 22 hand-off views, with SDC views of both
levels for each mode and corner. ``make check-handoff`` matched all 9
sign-off views and 22 hand-off files against the manifest, and loaded each
of the 12 SDC views alone in ``sta`` with hand-off files only: every port's
worst setup and hold slack equals the reference session's (the sign-off
SDC with its helper) to 0.000 ps. ``make test-check-handoff`` failed both
of its bad cases (an SDC without reference pins, and one that sources the
helper) and passed the file as handed off. The top's worst port slacks in
that table are those of sign-off (input hold -21.6 ps at SS and -22.2 ps
at FF), except that the unused address bits ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, which connect to no cell in the final netlist,
read -1,367.8 ps of setup slack in ``func`` at SS (-4,587.8 ps in
``shift``) in both sessions. Sign-off's timing reports show no path from
them; why the port pins read that figure was not examined.

10 Open
=======

The top is not signed off. Its setup miss (-134.0 ps) is the label lookup
of section 8, whose clocks cost it about 148 ps, and the ``rst_n`` path
(-59.6 ps); both need a new layout from the tree stage with the port
banks' gated subtrees at the top's target on the routed top. The hold
misses are input port paths into the skid entry at FF and SS. The slew
pins (46 at SS) and the port register skew (96.7 ps) are worse than on
release 1.0. The closing ECO's result, better in every worst slack, was
dropped on its count of hold endpoints under the choice rule, which was
left as it stands. The hold repairs of the views and electrical ECOs still
time the nets they change without wire, which is what put the hold cells
of section 7 on setup paths; the recovery stage undoes that afterwards
rather than at its cause.
