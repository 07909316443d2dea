.. ============================================================================
.. top_port_clock_16.rst
.. Run record: top port register clocks on the routed top
.. ============================================================================

=====================================================
Run: top port register clocks on the routed top
=====================================================

The top of flow 4f0da2f (*Run: top laid out without useful skew at the
clock tree*) missed release 1.0's figures in every sign-off class. This
run adds the port clock stage after the hold recovery and lays the top out
once more from there, on the same RTL, constraints, core and views. Every
stage ran on 4 threads and routing on 8.

1 What the flow measured wrongly
================================

Three faults were found by reading the routed top before any change was
made.

Port window. The tree stage and the closing judge hold port registers
within a window of the port registers' own mean late arrival at SS. Sign-off
measures each register midway between its early and late latency against
the mean of every ``clk`` register outside the macros, at every corner. On
the input of this run the two read:

.. table:: Port registers of clk on the input, two measures

   ==============================  =====================  ======================
   measure                         worst offset           over 30 ps
   ==============================  =====================  ======================
   port registers' own mean, SS    +70.8 ps               15
   every register's mean, SS, FF   +96.7 ps               529
   ==============================  =====================  ======================

Sign-off found 196 of 931 over its 44.45 ps at SS. The S0, skid and S1
banks all sit late of the mean of every register, so the old measure,
centred on them, could not see it. ``top_port_window.tcl`` now measures as
sign-off does, and the new stage and its judge use it.

Changed nets without wire. A net whose connections change after
``read_spef`` loses its extracted parasitics and is timed on its pins
alone, with or without ``estimate_parasitics -placement`` run before
``read_spef`` (the hold recovery stage's way). Moving the clock input of
``clock_reach_2614124`` up one net read its arrival as the output arrival
of the new driver, 573.3 ps at SS, with no wire. The resizer's own
commands estimate the nets that they change only where the parasitics
source is set (``est::set_parasitics_src placement``) after ``read_spef``,
and ``est::estimate_parasitic_net`` estimates a net changed through the
database only once a resizer command has set the estimator up. With
``estimate_parasitics -placement`` before ``read_spef``, a resizer command
after a database change stops on EST-0104.

Estimated clock nets. With every clock net estimated as placed, the mean
register arrival read 647.9 ps at SS against 573.5 ps extracted. Clock
moves timed on a mix of the two were misjudged in a trial of the stage, so
the new stage chooses its moves on extracted arrivals alone and times
nothing it changes.

Branch nets below the clock layers. The electrical ECO's full global route
put ``clknet_1_0_0_u_ingress/s0_gclk`` (a branch net of 225 um) on M4 and
M5 for 211 um, where it had run on M6 and M7. The global router keeps the
block's clock layer range for such nets, but when an M6 or M7 edge on the
way is full it widens the net's range downwards for the rest of it. Clock
nets take their layers first only in resistance-aware mode
(``global_route -resistance_aware``), which in a reproduction of the ECO's
session left none of the long branch nets low, where the plain route left
about four. That was read on guides only.

2 The port clock stage
======================

``top_port_clock.tcl`` reads the hold recovery's result with parasitics
extracted from it and works on extracted arrivals only. A late port
register can lift a clock input on its way up the tree (the cell that
drives its clock pin, the pin itself, or a buffer above) one net up, past
the buffer that drives it, and the lift is taken to gain what that buffer
and its net cost now. Of all such lifts the one that takes most off the
port registers' summed excess over the 20 ps window is made, until none
gains a picosecond. No lift passes a clock gate or reaches the trunk, a
register is lifted only onto a net that already clocks registers, at most
two inputs are lifted onto one net, and no lift may take a register or gate
below zero setup slack on the paths that it captures, except paths from an
input port. Early port registers get delay cells, shared by the registers
of one clock net. A clock gate whose output takes lifted inputs is made
ICGx3. Branch nets over 20 um that run mostly below the clock layers lose
their wires, and the changed nets are routed incrementally after a
resistance-aware global route.

``top_port_repair.tcl`` then reads the routed result with a fresh
extraction, sets the parasitics source to placement, repairs slew, takes
off the hold cells that miss setup where hold at SS and FF keeps 15 ps
without them, swaps cells to SLVT, applies useful skew outside the clk port
registers, and repairs hold. The changed nets are routed incrementally,
extracted again and judged, and the closing choice rule keeps the result
only where no sign-off class is worse.

3 Trials of the stage
=====================

Three versions ran before the one kept here. The first two were trials of
the working tree, stopped before their end.

- Without any setup bound, the lifts took the S1 bank's branch buffer two
  levels up for its six port registers, and with it the label lookup's
  capture registers. Extracted after the moves: setup -135.0 ps at SS,
  hold -23.3 ps at SS and -20.7 ps at FF, 93 port registers over 30 ps
  (worst +60.4 ps at FF). It was stopped in its repair session.
- With every register below a lift held to zero setup slack on what it
  captures, the S0 and skid banks could not move: their worst captured
  paths come from ``evt_in`` through hold cells of 231.5 ps and 104 ps
  (``hold24742``, ``hold23468``), which the late clock had needed. The
  prediction was 500 over 30 ps. It was stopped in its route.

- With paths from input ports exempt from that bound (commit c16f98e), the
  stage ran to its end and its judge found it better in every figure but
  one: register clock pins over 60 ps at SS rose from 2 to 3, so the choice
  rule kept its input (setup -63.8 ps, hold +6.9 ps at SS and -22.8 ps at
  FF, 8 port registers over 30 ps). Its two register lifts had taken far
  pins past their own reach buffers. Its routed result was overwritten
  when the input was restored, so the recipe now keeps it as
  ``5_route_port_clock.odb`` before the choice.

The kept version (commit 15c4e18) lifts only clock cells, so each register
keeps its own clock net.

4 The stage on the top
======================

``make top-port-clock`` ran at commit 15c4e18, from the hold recovery's
result. The clock session lifted 12 clock inputs, among them both branch
buffers of the S0 and the skid entry subtrees onto their gates' outputs
(the gates became ICGx3 and the buffer between was taken out), added 16
delay cells ahead of early registers and routed 6 branch nets again::

    top_port_clock: clkbuf_1_0_0_u_ingress\/skid_gclk/A lifted from clknet_0_u_ingress\/skid_gclk to u_ingress/skid_gclk, 186 port registers below it, excess 8475.9 ps less
    top_port_clock: clkbuf_1_0_0_u_ingress\/s0_gclk/A lifted from clknet_0_u_ingress\/s0_gclk to u_ingress/s0_gclk, 175 port registers below it, excess 4788.1 ps less
    top_port_clock: 12 clock inputs lifted, 16 delay cells, 3 clock gates upsized, 2 buffers left without loads removed
    top_port_clock: branch net clknet_1_0_0_u_ingress\/s0_gclk routed, 98% of 226.6 um on the clock layers
    top_port_clock: 6 branch nets routed again, 4 of them still mostly below the clock layers

The four nets still below the clock layers are the ones of 20 to 90 um
whose connections did not change; the touch of one load did not make the
global router route them again, and their old guides were reused.

Extracted after the moves, setup stood at -92.8 ps and hold at -43.0 ps at
SS and -37.9 ps at FF, with the port registers' worst offset at +59.9 ps
(99 over 30 ps). The repair session then removed 176 of the 428 hold cells
on failing setup paths, moved 1,167 cells to SLVT, added 4 useful-skew
cells (64 registers held back by hold) and 211 hold buffers::

    port_repair_start: slow setup WNS   -92.8 ps TNS   -5257.5 ps, hold WNS   -43.0 ps TNS    -114.9 ps
    port_repair_setup: slow setup WNS   -62.3 ps TNS   -1668.7 ps, hold WNS   -37.2 ps TNS    -223.0 ps
    port_repair_hold: slow setup WNS   -62.3 ps TNS   -1675.3 ps, hold WNS   -10.0 ps TNS     -10.0 ps
    port_repair_hold: fast setup WNS    81.2 ps TNS       0.0 ps, hold WNS   -29.2 ps TNS     -68.7 ps

Both incremental routes ended with 0 router violations. The stage's judge,
on the extracted result, kept it:

.. table:: Port clock stage, judged on extracted parasitics

   ==========================  ==============  ==============
   figure                      input           result
   ==========================  ==============  ==============
   setup at SS                 -134.0 ps       -64.3 ps
   setup endpoints             297             67
   hold at SS                  -27.6 ps        -8.5 ps
   hold at FF                  -27.8 ps        -29.2 ps
   hold endpoints              12              5
   slew pins                   46              4
   clock pins over 60 ps, SS   2               2
   port registers over 30 ps   529             8
   router violations           0               0
   ==========================  ==============  ==============

The stage took one hour: the clock session's route 23 minutes and the
repair session's 25.

5 Sign-off
==========

``make top-gds`` then wrote the final stage and the GDS (10 minutes), and
``signoff run signoff/snn_array.toml -j 8`` ran at commit 15c4e18::

    OPEN  electrical   11 of 13 items passed, 366 s
    OPEN  slack        23 of 30 items passed, 373 s
    OPEN  clocks       13 of 16 items passed, 717 s
    PASS  drc          3 of 3 items passed, 3403 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.064296, recorded as -0.13397 (within 0.0178)
    SIGNOFF FAIL snn_array (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC on the deck's 525 windows, LVS, IR drop, routing, power (531.4 mW at
TT), the bench (31.79 updates per cycle), coverage, mutants, gate
simulation, equivalence and the constraint checks pass. ``record`` failed
because ``runs/signoff.csv`` held the previous layout's figures. Its top
rows are now this run's, written by ``scripts/signoff_record.py``. A
partial run with ``--only`` on ``record`` and the checks that give its
figures (bench, design, size, placement, routing, power, slack, exceptions,
constrained) then passed ``record`` (SIGNOFF PARTIAL, 9 passed, ``slack``
open).

.. table:: Sign-off of the top against release 1.0 and the previous layout

   ==================================  ====================  ====================  ====================
   class                               release 1.0           flow 4f0da2f          flow 15c4e18
   ==================================  ====================  ====================  ====================
   setup at SS                         -29.8 ps, 104         -134.0 ps, 395        -64.3 ps, 69
                                       endpoints             endpoints             endpoints
   setup TNS at SS                     -0.88 ns              -10.62 ns             -1.79 ns
   hold at SS, TT, FF                  -12.8, -4.2, -8.5 ps  -21.6, -19.0, -22.2   -3.8, -9.9, -23.5 ps
   pins over the slew limit            14 SS, 1 TT and FF    46 SS, 1 TT           4 SS
   port register skew, SS              60.8 ps (7 over)      96.7 ps (196 over)    60.3 ps (3 over)
   port register skew, TT, FF          47.6 ps (1), pass     82.6 ps, 81.9 ps      56.9 ps (3), 55.7 ps
                                                                                   (3)
   ==================================  ====================  ====================  ====================

Every class is better than on the previous layout. Against release 1.0,
the slew pins, the hold at SS and the port register skew at SS are better
(4 pins against 14; -3.8 against -12.8 ps; 60.3 ps at 3 registers against
60.8 ps at 7), while setup (-64.3 against -29.8 ps), the hold at TT and FF,
and the port register skew at TT and FF are worse. The top therefore still
falls short of release 1.0 in the slack and clocks classes.

The worst setup path runs from ``u_ingress/s0_data[7]`` into
``u_label_table/read_mask[7]``, the label lookup into the table's read
registers. The worst hold paths at TT and FF run from ``scan_in[1]`` into
the scan input of ``u_ingress/s1_care[3]``, which the stage gave two delay
cells as an early port register; the hold repair of the repair session
reported that it could not repair all hold checks within its margin. The
latest port register at every corner is ``u_ingress/s1_data[5]``, behind a
reach buffer of its own that the stage could lift only one net.

6 Flat timing, hand-off and the project's checks
================================================

All of these ran on this layout at commit 15c4e18.

.. table:: The project's own checks on the top of flow 15c4e18

   ==========================  =================================================
   check                       result
   ==========================  =================================================
   ``flat-timing``             every core port group met at eight sites, SS and
                               FF, func and shift (worst setup +181.5 ps, hold
                               +1.7 ps at SS); the top's own paths setup
                               -64.3 ps, hold -13.6 ps at SS and -19.2 ps at FF
   ``handoff``                 22 views written
   ``check-handoff``           PASS, 9 sign-off views matched, 12 SDC views load
                               alone, port slacks equal to the reference to
                               0.000 ps
   ``test-check-handoff``      PASS, both bad cases fail
   ``check-scan-array``        PASS, 16 chains, 3,973 and 3,861 flops, inverting
   ``report-scan-en``          top 14,312 endpoints, 133.2 to 907.4 ps at SS,
                               +5,303.9 ps setup, +51.4 ps hold at FF in shift
   ``check-own``               PASS: utilization 52.37% (core), SLVT 4.22% core,
                               24.13% top, 6.92% array, clock tree, pins and
                               macros, spine latency 5 cycles, port registers,
                               IR sum 2.291% and 2.277%
   ``check-reset-x``           PASS at both levels
   ``check-scan-core``         PASS
   ==========================  =================================================

On the flat run the top's worst setup path is the same label lookup, with
the S0 register launching at 618.8 ps and the label read register capturing
at 534.1 ps. ``check-handoff`` again reads -1,367.8 ps (func SS) and
-4,587.8 ps (shift SS) at the unused ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]`` pins, which connect to no cell; this was not
examined.

7 Open, and noticed
===================

The top still misses release 1.0's figures in setup (-64.3 against
-29.8 ps), in hold at TT and FF, and in port register skew at TT and FF.
What is left, and what was seen and not mended:

- The views ECO, the timing ECO's electrical session, the closing ECO and
  the hold recovery read extracted parasitics and then change nets without
  the parasitics source set, so the nets that their repairs change are
  timed without wire. The hold recovery's comment says the joined nets are
  timed on placement estimates, which the measurement of section 1
  contradicts. Mending those stages reruns the top from the views ECO
  (about four hours), so their hold cells are still on this layout, and
  the new stage removes only those on failing setup paths.
- The tree stage and the closing judge still measure port registers
  against their own mean (``top_port_skew.tcl``). Moving them onto
  ``top_port_window.tcl`` reruns the top from the clock tree.
- The ECOs' full global routes are not resistance-aware, and four branch
  nets of 20 to 90 um stay below the clock layers on this layout.
- The label lookup still decides setup. The S0 registers now launch about
  85 ps after the label read registers capture, and useful skew at those
  registers was held back by hold at 64 of 65.
- ``u_ingress/s1_care[3]``, delayed by the stage as an early port register,
  carries the worst hold at TT and FF from ``scan_in[1]``, which the repair
  session's hold repair left, and ``u_ingress/s1_data[5]`` stays late
  behind its own reach buffer.
- The stage made the ``g_pair[0]`` clock gate ICGx3 for a predicted gain of
  1.8 ps, and its summary of predicted offsets leaves out the delay cells
  that it adds.
- ``eco_hold_cells.tcl`` repeats the procedures of
  ``top_hold_recovery.tcl``, and ``eco_place.tcl`` the legalisation of the
  electrical and closing ECOs; those stages move onto them when they next
  run. The choice script prints "closing ECO" in this stage's report too.
- Flow comments in ``config.mk``, ``layout.mk``, ``top_clock_balance.tcl``,
  ``top_clock_trunk.tcl``, ``top_closing_eco.tcl``, ``eco_port_hold.tcl``,
  ``top_post_global_route.tcl``, ``top_views_eco.tcl`` and
  ``top_hold_recovery.tcl`` still carry the figures of earlier runs.
  Changing them reruns their stages, up to synthesis for ``config.mk``, so
  they were left for those stages' next run.

The layout picture of this top is ``runs/snn_array_route.png``. No ECO
script or patch has been set aside by this layout.
