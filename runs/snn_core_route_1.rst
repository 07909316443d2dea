.. ============================================================================
.. snn_core_route_1.rst
.. Run record: first routed core and its sign-off run
.. ============================================================================

=============================================
Run: first routed core and its sign-off run
=============================================

``make core-route``, ``core-final`` and ``core-gds`` took the globally
routed core of commit 372fbb7 through detailed routing, fill, extraction and
GDS (ORFS, 8 threads), and ``signoff run signoff/snn_core.toml -j 8`` judged
the result. The layout met timing and passed DRC and LVS, but sign-off could
not read its netlist, and the run decided a rerun from the floorplan.

1 Routing and timing
====================

Detailed routing took 45 minutes and converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 13530.
    [INFO DRT-0199]   Number of violations = 1620.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 292114 um.
    Total number of vias = 469259.

With each corner's own extracted parasitics, ``final_timing.tcl`` reported::

    final: slow setup WNS     5.4 ps TNS       0.0 ps, hold WNS    22.8 ps TNS       0.0 ps
    final: fast setup WNS   158.0 ps TNS       0.0 ps, hold WNS     6.1 ps TNS       0.0 ps
    final: slow clock insertion  298.4 ps mean,  281.9 to  330.0 ps, skew  48.1 ps over 5973 registers

The membrane update loop, from read data to write data, kept 32.4 ps of setup
slack at SS, and the write data 9.9 ps of hold slack at FF. Sign-off's own
timing agreed: ``slack`` passed all 36 items, with 5.4 ps of setup and 6.1 ps
of hold slack.

2 Sign-off
==========

Eighteen checks passed, among them placement, grid, macros, routing, drc
(on 50 of 247 windows), lvs, slack, clocks, sdc, constrained and exceptions.
The failures are listed below.

.. table:: Failing checks of the first routed core

   ================================  ==============================================================
   check                             figure and cause
   ================================  ==============================================================
   rtl, structure, crossings,        Yosys could not read the final netlist: ``scan_lockup_0`` named
   equiv, power, ir, gatesim         both a lockup latch and the net that it drove to ``scan_out[0]``
   parasitics                        2 of 48,482 nets without parasitics at each corner, the same two
   electrical                        ``port_buffers``: ``scan_out[0]`` and ``scan_out[1]`` met the
                                     latches with no buffer between
   record                            ``runs/signoff.csv`` has no row for the core
   ================================  ==============================================================

All but ``record`` came from ``scan_stitch.tcl``, which named each chain's
end net after its latch and hung the port on it directly. It now names the
nets ``scan_chain_end_k`` and ``scan_out_k`` and puts a BUFx2 beside each
port, as the other outputs have.

3 Supply drop
=============

Power and IR could not run in sign-off, so the drop was estimated with the
flow's own analysis. At its default activity (99.5 mW at SS, against about
29 mW planned at TT) the worst drop on VDD was 12.8 mV of 630 mV, at the lane
adder's cells in the channel between the third and fourth weight SRAM
columns. The rails stop at the SRAM halos, and that channel's 8.5 um of rows
was crossed by a single M5 strap. Scaled to the planned power, the drop is
about 0.3 to 0.5% of the supply, against the core's limit of 0.4%. The same
analysis on the placed database gave the figures below for the two strap
pitches.

.. table:: Worst VDD drop, flow analysis on the placed core at SS

   ====================  ===============  ==============
   M5 strap pitch        worst drop       average drop
   ====================  ===============  ==============
   5.4 um                11.5 mV          0.96 mV
   2.7 um                4.1 mV           0.40 mV
   ====================  ===============  ==============

The grid now has M5 straps every 2.7 um. Since the floorplan changed, the
next run starts there.

4 Not checked
=============

Sign-off's power and IR, and the netlist checks, did not run. The drop
above rests on the flow's default activity and not on the workload.
