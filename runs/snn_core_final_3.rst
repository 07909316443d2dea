.. ============================================================================
.. snn_core_final_3.rst
.. Run record: routed core on the denser grid
.. ============================================================================

======================================================
Run: routed core with the denser grid, and sign-off
======================================================

``make core-gds`` took ``snn_core`` of commit 39ea297 (RTL unchanged since
56dca38) from the tree stage to GDS, on the floorplan and placement of the
stopped second run (M5 straps every 2.7 um, scan chain ends renamed and
buffered) and with the SRAM taps of *Second clock tree, stopped*. ORFS ran
on 8 threads with the SS and FF libraries. ``signoff run
signoff/snn_core.toml --out build/signoff/snn_core_full -j 8`` then judged
the result. Timing, DRC, LVS and IR drop passed, and of the netlist checks
only structure failed, on the two lockup latches that the configuration
does not list.

1 Stages
========

Each stage's figures are listed below. Slack at placement uses ideal
clocks. From the tree on, slack is printed by the project's hooks at each
corner, with placement, global-route and then extracted parasitics, and
clock arrivals are taken midway between early and late.

.. table:: Core stages of this run

   ====================================  ==============  ==============  ==============  ==============
   figure                                placement       clock tree      global route    final
   ====================================  ==============  ==============  ==============  ==============
   setup WNS / TNS at SS (ps)            -5.9 / -48.9    -22.0 / -64.5   -2.5 / -2.5     +5.6 / 0
   setup WNS at FF (ps)                  \-              +150.9          +137.5          +146.8
   hold WNS at SS / FF (ps)              \-              +16.5 / +9.5    +15.3 / +10.0   +19.8 / +5.7
   hold buffers                          0               2,523           2,603           2,603
   insertion delay at SS / FF (ps)       \-              312.0 / 179.3   326.0 / 188.3   293.0 / 171.0
   register skew at SS / FF (ps)         \-              38.9 / 31.5     40.2 / 32.5     45.2 / 33.0
   global-route overflow                 \-              \-              0               \-
   router violations                     \-              \-              \-              0
   SLVT share                            0.0%            0.0%            1.2%            1.2%
   cells                                 44,069          48,171          48,249          48,249
   cell area (um2)                       6,005.6         6,471.2         6,477.6         6,477.6
   utilization                           55.5%           57.6%           57.6%           57.6%
   ====================================  ==============  ==============  ==============  ==============

The hooks' own summary line counts only hold buffers at the core's top
level (1,926); the table counts those inside the units too. Repair at global
routing met the remaining setup misses mostly by threshold voltage (579 of
598 resizings), which brought the SLVT share to 1.2%.

Detailed routing took 52 minutes and converged in six iterations (14,461,
2,024, 1,441, 44, 5, 5, 0 violations), with 290,788 um of wire and 474,725
vias. The final report's lines::

    final: slow setup WNS     5.6 ps TNS       0.0 ps, hold WNS    19.8 ps TNS       0.0 ps
    final: fast setup WNS   146.8 ps TNS       0.0 ps, hold WNS     5.7 ps TNS       0.0 ps
    final: slow clock insertion  293.0 ps mean,  281.4 to  326.6 ps, skew  45.2 ps over 5973 registers

The membrane update loop, from read data to write data, keeps 31.7 ps of
setup slack at SS, and the write data 6.1 ps of hold slack at FF, with its
hold padding on the register outputs outside the loop.

2 Sign-off
==========

Sign-off ended SIGNOFF FAIL with 26 checks passed and two failed. Its main
figures are listed below.

.. table:: Sign-off figures of the routed core

   ================================  ==========================================
   figure                            value
   ================================  ==========================================
   setup slack                       5.6 ps (func, SS)
   hold slack                        5.7 ps (func and shift, FF)
   clock latency / skew at SS        293.0 ps / 45.2 ps
   port skew, clock slew             33.6 ps, 30.1 ps
   IR drop                           2.50 mV, 0.358% (limit 0.4%)
   power                             65.1 mW, of which 56.8 mW in the SRAMs
   DRC                               0 violations on 50 of 247 windows
   router violations                 0
   utilization                       57.6%
   ================================  ==========================================

The failures are these:

- ``structure``: 2 latches not listed under ``[[allow]]`` what = "latch":
  ``scan_lockup_0`` and ``scan_lockup_1``. They are the chains' lockup
  latches, which the specification requires at each crossing of the core
  boundary.
- ``record``: ``runs/signoff.csv`` has no row for ``snn_core``.

The first run's faults are gone: the netlist checks (rtl, equiv, gatesim,
crossings), power, IR, parasitics and electrical all passed. The flow
analysis in *First routed core and its sign-off run* put the former 5.4 um
strap pitch at about three times this grid's drop.

3 Not checked
=============

DRC ran on 50 of the die's 247 windows, and 25,151 markers in 14 rules that
stock blocks break too were not judged. IR drop is static, and the SRAMs'
timing and power rest on typical-only views. Hold at FF has 5.7 ps of margin
in the block alone. Flat timing at the top may read a few ps worse, and the
top has not been timed with this core.
