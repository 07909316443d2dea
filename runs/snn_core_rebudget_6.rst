.. ============================================================================
.. snn_core_rebudget_6.rst
.. Run record: core re-implemented for the rebudget
.. ============================================================================

==============================================
Run: core re-implemented for the rebudget
==============================================

``make core-gds`` re-implemented ``snn_core`` (RTL of 56dca38) from its
floorplan with the rebudgeted mission-mode constraints (*SNN Array Timing
Budgets*, section 5), on the freeze outline and the same pin positions, on
8 threads, and ``signoff run signoff/snn_core.toml --record`` judged it.
Synthesis did not rerun, since the constraints do not reach it. The core's
ECO scripts had become the shared ``eco_extract.tcl``, ``eco_timing.tcl``
and ``eco_electrical.tcl``, the last with padded legalisation and the
output port hold repair (``eco_port_hold.tcl``).

1 First re-implementation
=========================

With 25 ps taken from every minimum delay as well (flow of cda5576, ECO of
2b3f027), the ``spk_*`` outputs had to change between 61 ps after the mean
clock at FF and 183 ps after it at SS, while their paths take about 2.5
times as long at SS as at FF:

- after the route and the SLVT swaps, 280 endpoints (the ``spk_data``
  outputs) missed hold at FF by up to 6.8 ps, and repair_timing inserted no
  buffer on their port paths;
- the project's port hold repair put a cell ahead of 257 port buffers, and
  took hold to +1.6 ps at FF;
- once routed and extracted, the ``spk_*`` outputs missed setup by up to
  10.0 ps at SS (TNS -34.3 ps).

It was not signed off. The rebudget then left the hold margin to the top
(minimum delays as measured, flow of 8198e11).

2 Second re-implementation
==========================

With the minimum delays as measured (flow of 8198e11):

.. table:: Core stages, second re-implementation

   ===============================  ================  ================  ================  ==================
   figure                           tree (repaired)   global route      routed,           final (extracted)
                                                                        extracted
   ===============================  ================  ================  ================  ==================
   setup WNS / TNS at SS (ps)       -3.8 / -6.3       -16.0 / -129.0    -14.4 / -92.0     +6.7 / 0
   hold WNS at FF (ps)              +9.4              +10.0             +6.5              +3.7
   ===============================  ================  ================  ================  ==================

- Detailed routing took 32 minutes (peak 19.0 GB) on 8 threads.
- The setup swaps moved 257 cells to SLVT (setup +6.2 ps at SS). The
  electrical ECO moved 2 register clock pins off branch nets, buffered one
  net for slew and moved 98 more cells to SLVT; no output port was under
  the hold margin, so the port hold repair added nothing.
- Its route of the 6 changed nets stopped once on DRT-1231 (scan enable
  pins of two flops), and its retry finished with 582 router violations:
  573 M1 spacing, 8 recheck, 1 short, mostly between clock nets under the
  tree's routing rule (double spacing) and the rails. Sign-off's routing
  check, which holds such nets to the LEF's spacing, passed, and so did the
  DRC deck on its 54 windows. The retry, which then destroyed every net of
  the named cells, keeps clock nets' wires from commit 731bd65 on, so a
  rebuild from that commit's flow may route this core differently.
- Final (``runs/snn_core_route.png``): 46,535 cells, 52.3% utilization,
  4.5% SLVT, 1,701 hold buffers,
  insertion 261.4 ps at SS and 162.4 ps at FF (skew 72.9 and 53.2 ps). The
  LEF written from it equals the signed-off core's, byte for byte.

3 Sign-off
==========

The first ``signoff run`` passed 27 checks and failed slack on hold in
scan shift only: the shift constraints still gave the functional inputs
0 ps minimum delays, while mission mode's had risen to 37 ps on
``evt_*``, and the flow repairs hold in mission mode only (``evt_data``
into the event FIFO, -27.6 ps at FF, 351 endpoints). The top's paths to
the core pins are the same in both modes and a minimum delay does not
depend on the period, so shift mode now takes mission mode's minimum
delays (commit 731bd65). The second run, with ``--record``, on the same
core:

.. table:: Core sign-off after the rebudget

   ======================  ==========================  ==========================
   figure                  signed off before           after the rebudget
                           (flow of 9c02831)           (layout 8198e11, SDC
                                                       731bd65)
   ======================  ==========================  ==========================
   verdict                 SIGNOFF PASS, 29 checks     SIGNOFF PASS, 28 checks
                                                       (record wrote, not
                                                       compared)
   setup at SS             +5.4 ps                     +6.0 ps
   hold at FF              +4.5 ps                     +3.7 ps
   cells                   47,673                      46,535
   utilization             52.7%                       52.3%
   IR drop VDD / VSS       0.277% / 0.377%             0.270% / 0.342%
   power (TT, workload)    65.7 mW                     65.2 mW
   ======================  ==========================  ==========================

Power by group: SRAMs 56.85 mW, clock 3.09 mW, sequential 2.62 mW,
combinational 2.63 mW (leakage 1.40 mW within them). ``make
check-utilization`` passed (52.34%), ``make check-scan-core`` ran on the
final netlist (section 4), and ``make check-ir-sum`` with the top of
*Run: top fresh route and ECO* passed (2.27% on VDD, 2.31% on VSS against
2.5%).

