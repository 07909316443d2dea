.. ============================================================================
.. core_scan_en_13.rst
.. Run record: core rebuilt with scan enable timed in shift
.. ============================================================================

==================================================
Run: core rebuilt with scan enable timed in shift
==================================================

The build folder was empty, and the core's constraints changed at commit
d1762b7: the shift constraints time ``scan_en`` as a data input with 40%
of the 10 ns period (maximum 4,000 ps, minimum 0 ps) in place of holding
it at 1, and the flow constraints no longer cut its hold check, so the flow
repairs it. ``make core-gds`` rebuilt the core on 8 threads from 17:28 to
19:56 (2 h 28 min). The core's RTL is unchanged.

1 Stages
========

The stages and their slack, as the flow reads it, are listed below.

.. table:: Core stages, flow's figures

   ==================  ========  ===============  ===============
   stage               minutes   setup SS (ps)    hold FF (ps)
   ==================  ========  ===============  ===============
   synthesis           2         \-               \-
   floorplan           2         \-               \-
   placement           8         \-               \-
   clock tree          8         -32.3            +9.5
   global route        10        -1.4             +9.6
   detailed route      46        +0.4 extracted   +6.3
   ECO                 67        +5.6             +6.3
   final and GDS       5         +5.6             +6.3
   ==================  ========  ===============  ===============

The timing ECO moved 85 cells to SLVT. The electrical ECO moved one
register clock pin. Its route of the two changed nets stopped twice on
pins without an access point, and the retry ended after 64 iterations with
681 router violations (677 metal spacing on M1 and M2), as in *Run: core
rebuilt from an empty build*. Sign-off's routing check counts none.

The final report::

    final: slow setup WNS     5.6 ps TNS       0.0 ps, hold WNS    19.2 ps TNS       0.0 ps
    final: fast setup WNS    94.3 ps TNS       0.0 ps, hold WNS     6.3 ps TNS       0.0 ps
    final: slow clock insertion  266.0 ps mean,  241.6 to  322.6 ps, skew  80.9 ps over 5973 registers
    final: fast clock insertion  165.5 ps mean,  149.8 to  215.8 ps, skew  66.0 ps over 5973 registers
    final: 46592 cells, 4.2% SLVT, 1552 hold buffers, cell area 6366.1 um2, utilization 52.4%

Against *Run: core rebuilt from an empty build* the core has 2 more cells
and 2 more hold buffers, setup +5.6 ps against +5.1 ps and hold at FF
+6.3 ps against +6.1 ps.

2 Clock insertion for the top
=============================

The report's insertion counts the BUFx4 driving cell that the core's
constraints put on ``clk``. On the worst path of the report it gives 23.5
ps at the port with a 56.4 ps edge, ahead of the core's own root. The
timing views are written without it, and the same session now writes the
mean that sign-off's ``mean_clock_arrival`` gives there, with an ideal edge
at the pin. The top's clock balance aims at that figure.

.. table:: Mean register clock arrival of this core

   ======  =============  ============================
   corner  final report   view session (ideal edge)
   ======  =============  ============================
   SS      266.0 ps       237.7 ps
   TT      \-             184.7 ps
   FF      165.5 ps       155.3 ps
   ======  =============  ============================

The top's balance had aimed at a fixed 261 ps (SS) and 162 ps (FF), close
to the report, so on this core it would have set the top's registers about
23 ps (SS) and 7 ps (FF) later than the cores' registers as the views time
them. The edge at the core's pin in the top is not ideal, so the cores'
registers come a few ps later there than the view session's figure: the
BUFx4's 56 ps edge added 4.8 ps at SS against an ideal one. Not measured
at the top yet.

3 Scan enable
=============

``make report-scan-en`` (core part) on the routed core::

    scan_en_tree: slow   6029 endpoints, tree delay  123.8 to  527.7 ps, worst setup slack  5240.5 ps at u_spike_scanner/u_gate_packet/u_icg/SE
    scan_en_tree: fast   6029 endpoints, tree delay   49.8 to  250.9 ps, worst hold slack    20.6 ps at u_spike_packer/g_entry[1].word_q[6]$_DFF_P_/SE

4 Sign-off
==========

``signoff run signoff/snn_core.toml -j 6`` (``build/signoff/snn_core``)
gave SIGNOFF FAIL with 28 checks passing and only ``record`` failing:
``runs/signoff.csv`` held 4 exceptions and 26,110 timed endpoints, where
this run has 3 and 32,139. The hold false path from ``scan_en`` is gone,
and the shift mode now times every path from ``scan_en`` and every
functional path at 10 ns. ``runs/signoff.csv`` now holds this run's
figures. Setup +6.4 ps at SS and hold +8.6 ps at FF in ``func``, setup
+775.6 ps and hold +8.6 ps in ``shift``, port skew 56.5 ps, IR drop
0.327%. The record check was not run again on its own, since it judges
only the figures of a whole run.

.. table:: Core files of this build (SHA-256, first 16 digits)

   ==========================  ================
   file                        SHA-256
   ==========================  ================
   ``6_final.odb``             3e031b047672b0af
   ``6_final.gds``             900dcb5734d5e460
   ``6_final.def``             4b8dd130e691a6dd
   ``6_final.spef``            5e8c7d8a100b1a01
   ``snn_core.lef``            8ece0d22ed811ea0
   ``snn_core_slow.lib``       66db5a0eb781af67
   ``snn_core_typical.lib``    6b9ba4b861c1d64d
   ``snn_core_fast.lib``       c258abd3f9c75764
   ==========================  ================

The LEF equals that of *Run: top rebuilt with the skid entry*. The other
files differ, as the layout and the views' hold arcs of ``scan_en`` do.

5 Sign-off again
================

``signoff run signoff/snn_core.toml -j 6`` ran again on the same build
(the checksums above unchanged) at commit 74f6096, with
``runs/signoff.csv`` holding this build's figures, and took 13 minutes::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS snn_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +6.4 ps at SS and hold +8.6 ps at FF, as in section 4. The DRC
deck ran on 54 of the die's 266 windows.
