.. ============================================================================
.. snn_core_rebuild_8.rst
.. Run record: core rebuilt from an empty build
.. ============================================================================

=============================================
Run: core rebuilt from an empty build
=============================================

The build folder was empty at the start, so ``make core-gds`` and then
``make signoff`` rebuilt the core from its RTL with the flow of 87a7cbc.
That commit bars the flow's cells during the electrical ECO's slew repair
and frees only the hold cells for its hold repair. Every other input of
the core is that of 731bd65. Nothing of the core's stages has changed
since, up to cc3a10b. All stages ran on 8 threads.

1 Stages
========

The stages and their slack, as the flow reads it, are listed below.

.. table:: Core stages, flow's figures

   ==================  ========  ===============  ===============
   stage               minutes   setup SS (ps)    hold FF (ps)
   ==================  ========  ===============  ===============
   synthesis           1         \-               \-
   floorplan           2         \-               \-
   placement           6         \-               \-
   clock tree          6         -32.3            +9.5
   global route        8         -1.4             +9.6
   detailed route      42        -1.9 extracted   +6.2
   ECO                 54        +5.0             +6.2
   final and GDS       6         +5.1             +6.1
   ==================  ========  ===============  ===============

The timing ECO moved 108 cells to SLVT. The electrical ECO moved one
register clock pin off a branch net (94.1 ps of slew, 17.4 um to its new
leaf) and found no data net over the slew margin. Its route of the two
changed nets stopped twice on pins without an access point, and the retry,
which routes every net of the named cells again, ended after 64 iterations
with 721 router violations (719 metal spacing on M1 and M2, one short, one
cut spacing). As in *Run: core re-implemented for the rebudget*, these are
mostly clock nets under the tree's double-spacing rule, and sign-off's
routing check, which holds such nets to the LEF's spacing, counts 0. The
short was not looked at on its own.

The result has 46,590 cells, 52.4% utilization, 4.3% SLVT and 1,550 hold
buffers. Clock insertion is 266.2 ps at SS and 165.4 ps at FF (skew 81.9
and 67.3 ps over 5,973 registers).

2 Sign-off
==========

``signoff run signoff/snn_core.toml -j 8`` (``build/signoff/snn_core``,
eight minutes) gave SIGNOFF PASS, 29 checks passing::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  drc          3 of 3 items passed, 482 s
    figures: ... power_mw=65.236 period_ns=0.889 setup_slack_ns=0.005795 hold_slack_ns=0.006324
    SIGNOFF PASS snn_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt core is compared below with the core signed off before.

.. table:: Core sign-off before and after the rebuild

   ==================  ============================  ============================
   figure              core of 8198e11 and 731bd65   rebuilt (flow of 87a7cbc)
   ==================  ============================  ============================
   setup at SS         +6.0 ps                       +5.8 ps
   hold, worst         +3.7 ps at FF                 +6.3 ps
   cells               46,535                        46,590
   utilization         52.3%                         52.4%
   IR drop VDD / VSS   0.270% / 0.342%               0.305% / 0.327%
   power (TT)          65.2 mW                       65.236 mW
   ==================  ============================  ============================

Power by group was summed from sign-off's instance table
(``power/instances.tsv``). Clock tree cells and clock gates take 3.19 mW,
sequential cells 2.60 mW and combinational cells 2.60 mW. The SRAMs take
the remaining 56.85 mW of the 65.24 mW total, because their power comes
from the configuration's macro figures rather than from the instance table.

The routed picture is ``runs/snn_core_route.png``.

3 Project checks on the core
============================

Two of the project's checks were run on this core by hand, beside the
top's stages. Their results are listed below.

.. table:: Core checks

   =====================  ======  ===================================================
   check                  result  figures
   =====================  ======  ===================================================
   check-utilization      pass    52.37% (at most 65%, 53 +/- 2 points at freeze)
   check-scan-core        pass    chains of 2,986 and 2,985 flops, 0 mismatches,
                                  58 clock gates shifted; mission mode 400 cycles,
                                  6,613 state bits and 343 outputs equal each cycle
                                  with ``scan_in`` held at 0 and random (368 ones)
   =====================  ======  ===================================================

The check reported 400 of the state bits still unknown at the end of the
400 mission-mode cycles. These bits were not traced, and how the bench's
comparison treats an unknown bit was not read for this record. The four-state reset simulation, the scan shift of the
array and the rest of ``make check-own`` need the top, and run at the end
of ``make signoff``.
