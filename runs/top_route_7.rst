.. ============================================================================
.. top_route_7.rst
.. Run record: top timing and closing ECOs
.. ============================================================================

=====================================
Run: top timing and closing ECOs
=====================================

The top of *Run: top fresh route and ECO* was brought onto the views of the
core re-implemented for the rebudget (layout of the flow of 8198e11, LEF
unchanged) and taken through the timing ECO with useful skew, routed
afresh, to GDS and sign-off's timing and layout checks. Flow of ba1bf7a,
on the top laid out on the core of 9c02831 (``TOP_ABSTRACT``) and judged on
the rebudgeted core's views. Detailed routing ran on 8 threads.

1 Timing ECO
============

The views ECO on the new views and the fresh route after it left 148
router violations, and the routing ECO's first round 0. The timing ECO then
read, on parasitics extracted from that route (flow's constraints):

.. table:: Timing ECO of the top, flow's estimates

   ======================  ===============  ================  ===============
   step                    setup SS (ps)    hold SS (ps)      hold FF (ps)
   ======================  ===============  ================  ===============
   extracted               -113.9 / -8,285  -6.4              -29.9 / -1,185
   679 SLVT swaps          -99.7 / -3,160   -6.4              -29.9 / -1,211
   slew repair, 12 swaps   -99.7 / -3,159   -8.4              -49.5 / -1,255
   useful skew, 84 cells   -5.5 / -9.1      -84.5             -57.3 / -3,219
   after the fresh route   -33.8 / -2,799   +8.9              -7.1 / -185
   ======================  ===============  ================  ===============

Slew repair resized 110 cells and inserted 65 buffers on 133 nets. Useful
skew put 84 delay cells ahead of the clock pins of 148 registers, most on
the ingress stage 1 and label table read branches. Hold repair inserted
1,231 buffers (RSZ-0064: not every check within margin). 1,573 cells were
added and the result was routed afresh (``TOP_ECO_FULL_REROUTE``): 18,443
violations after the first iteration, 0 after the seventh. The last row is
the final report's, on the extracted route.

2 Sign-off after the timing ECO
===============================

``signoff run signoff/snn_array.toml --only timing,layout -j 8`` (run folder
``build/signoff/snn_array_tl2``, 10 minutes):

.. table:: Top sign-off before and after the timing ECO

   ===========  ==================================  ==================================
   check        before (flow of f8b7585)            after (flow of ba1bf7a)
   ===========  ==================================  ==================================
   setup SS     -70.5 ps, 101 endpoints, TNS -1,092  -28.1 ps, 46 endpoints, TNS -305
   hold FF      -25.5 ps, 357 endpoints              -12.0 ps, 99 endpoints
   hold SS      -15.1 ps, 8 endpoints                -3.3 ps, 2 endpoints
   slew SS      734 pins, worst 523.7 ps             80 pins, worst 775.3 ps
   capacitance  pass                                 22 pins, worst 46.8 fF (23.04)
   port skew    153.8 ps, 37 registers               160.1 ps, 43 registers
   ir           2.00% / 1.96%                        pass
   routing      pass                                 pass
   power        532.3 mW                             528.1 mW
   ===========  ==================================  ==================================

The remaining misses, read from the reports:

- Slew and capacitance: 41 of the 80 pins are wire buffers that the ECO's
  slew repair made of HB1xp67 and HB4xp67, the platform's hold cells,
  driving up to 47 fF. The ECO session had not barred the flow's
  ``DONT_USE_CELLS``, which only the flow's own stages apply. The rest are
  small inverters and three clock gates.
- Setup: the worst path, ``u_merge/g_pair[0].valid`` into the enable of
  ``u_merge/u_hold_gate``, spends 196 ps in one such buffer
  (``wire23796``, 390 ps slew). The others are ``spk_out_ready`` into the
  output register, by up to 13.4 ps.
- Hold at FF: the spine's data stages and scan paths into
  ``u_ingress/s0_data``, by up to 12.0 ps.
- Port skew: the 32 ingress entry registers written from ``evt_in_data``
  sit behind clock gates at the end of a row 4 leaf (tap, three tree
  levels, a reach buffer, the gate, two more levels), about 130 ps after
  the mean. The latest, ``u_spine/g_request_row[3].wstrb[1]``, is the first
  register of a scan chain, and so on the path from ``scan_in``; it sits
  behind the row 3 request gate at 735 ps against a mean of 575 ps.

3 Closing ECO
=============

A new stage, ``make top-closing-eco`` (``top_closing_extract.tcl`` and
``top_closing_eco.tcl``), repairs the timing ECO's result again on
parasitics extracted from it, and answers each cause above:

- port registers more than 30 ps after the mean move up their own clock
  branch, behind their gate, to the net whose driver brings them nearest
  the mean; where that is not enough, the gate itself moves up its branch,
  provided the other port registers behind it stay within 30 ps; early
  ones get delay cells;
- the wire buffers made of hold cells become BUFx4f of the same threshold
  voltage, and the session bars the flow's ``DONT_USE_CELLS`` for slew and
  setup repair;
- setup is repaired to 10 ps (SLVT swaps, then sizing), hold to 10 ps with
  the hold cells freed;
- the result is routed afresh, as the timing ECO's is.

Its first run (flow of this record's commit) read, with the changed nets
unwired:

.. table:: Closing ECO, flow's estimates

   ==========================  ===============  =============  ==============
   step                        setup SS (ps)    hold SS (ps)   hold FF (ps)
   ==========================  ===============  =============  ==============
   extracted                   -33.8 / -2,799   +8.9           -7.1 / -185
   port skew, slew repair      -109.0 / -4,408  -35.5          -45.9 / -763
   105 SLVT swaps, sizing      +5.9 / 0         -39.7          -45.9 / -765
   hold repair, 581 buffers    +5.9 / 0         +10.0          +10.0 / 0
   ==========================  ===============  =============  ==============

The port skew repair moved 95 clock pins and delayed one register; by its
own estimate the port registers went from 94 over 30 ps (worst +167.5 ps)
to 35 (worst +44.8 ps). The ingress entry gates moved 105 um up to the
row 4 tree's second level. Slew repair found 264 violations, resized 128
cells and inserted 77 buffers. 840 cells were legalised and 1,080 nets
changed before the fresh route.

The flow session's clock arrivals at the port registers read about 30 ps
later than sign-off's (a mean of 614 ps against 575 ps), and its SPEF
lacks the nets of the cloned clock gates (STA-1650), so its port skew
figures are a guide only.

The fresh route left 1 router violation after seven iterations and the
routing ECO's three rounds (M4 spacing, ``net10886`` against a core's
obstruction). The final report read setup -82.8 ps at SS (TNS -3,635),
hold -15.7 ps at SS and +0.7 ps at FF.

4 Sign-off after the closing ECO
================================

Same checks (run folder ``build/signoff/snn_array_tl3``, 14 minutes on 12
threads):

.. table:: Top sign-off before and after the closing ECO

   ==============  ==================================  ==================================
   check           after the timing ECO                after the closing ECO
   ==============  ==================================  ==================================
   setup SS        -28.1 ps, 46 endpoints              -66.3 ps, 146 endpoints
   hold SS         -3.3 ps, 2 endpoints                -35.9 ps, 149 endpoints
   hold FF         -12.0 ps, 99 endpoints              -7.4 ps, 34 endpoints
   slew SS         80 pins, worst 775.3 ps             12 pins, worst 448.5 ps
   capacitance     22 pins                             pass
   port skew SS    160.1 ps, 43 registers              102.7 ps, 36 registers
   clock pin slew  pass                                165.8 ps at TT, 38 pins over 60
   routing         pass                                1 M4 spacing violation
   ==============  ==================================  ==================================

The ECO fixed the slew class at its cause and halved the port skew, but
made setup, hold at SS and the clock pin slew worse. The worst setup path
is again ``spk_out_ready`` into the output register, and the worst hold
paths end on ``u_ingress/s0_data`` scan inputs, whose capturing registers
the moves clocked earlier. The latest port register,
``u_spine/g_request_row[3].wdata[0]``, now hangs on a clock net 28 um from
its driver with a 165.8 ps slew. The ECO's own estimates had timed all
of this with the changed nets unwired. Its setup and hold repair therefore
missed these paths, and its distance limit (120 um) let clock pins take
long new wires.

The timing ECO's database (flow of ba1bf7a, kept outside the build at
``/var/cache/snn/top_eco1``) stays the best for slack. A next attempt
should keep the slew fix, limit clock pin moves to a few microns, and
repair setup and hold only after an extraction of the moved nets.
