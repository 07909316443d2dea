.. ============================================================================
.. top_route_9.rst
.. Run record: top routed on the rebuilt core
.. ============================================================================

===============================================
Run: top routed on the rebuilt core
===============================================

The top's stages went on from the clock tree of *Run: top clock tree on
the rebuilt core* (flow of f2aeb27) to routing and the ECO stages, on the
core rebuilt from an empty build. Every stage ran on 4 threads, and the
detailed routes on 8.

1 Global and detailed routing
=============================

Global routing with its timing repair took 65 minutes, 23 of them in setup
repair and 31 in hold repair (782 hold buffers). It had no overflow
(M3 at 34.5% usage, the busiest layer). The stage's own figures, on
global-route parasitics:

.. table:: Global route

   ======================  =============  =============
   figure                  SS             FF
   ======================  =============  =============
   setup WNS               -43.2 ps       +65.3 ps
   setup TNS               -1,274.6 ps    0
   hold WNS                +9.3 ps        +3.6 ps
   clock skew              177.0 ps       141.4 ps
   ``aclk`` against        +14.5 ps       -10.1 ps
   ``clk``
   ======================  =============  =============

The stage left 56,875 cells, 15.8% SLVT, 7,975 hold buffers and 83.6%
utilization. Detailed routing took 25 minutes (peak 16.0 GB) and left 79
router violations.

2 Tool-made names that lost their parasitics
============================================

The views ECO read the routed top's SPEF with 364 STA-1650 warnings
("net clonenet_1_u_ingress/s0_gclk not found") and 56 STA-1648 warnings.
The tree builder names a clock gate's clone and its output net after the
gate's hierarchical name with a bare separator
(``clone_1_u_ingress/u_s0_gate/u_icg``). The database is hierarchical, so
read_spef took the name as a path through a module instance
``clone_1_u_ingress`` and left the net without parasitics. Seven clones
and their seven clock nets were affected, among them the gates of the
ingress S0 and S1 stages, the spine's S2 stage, two ingress entries and
two merge slots. The tree builder's own buffers escape the separator
(``clkbuf_0_u_label_table\/g_entry\[12\].route_gclk``) and were read.

``flat_names.tcl`` now escapes such names at the start of the views ECO
and of its extraction, and every later stage inherits them. Timing of the
same routed database changed as follows:

.. table:: Routed top before the views ECO

   ==============  =======================  =======================
   figure          bare names               escaped names
   ==============  =======================  =======================
   setup at SS     -137.4 ps (TNS -20,187)  -86.1 ps (TNS -8,844)
   hold at SS      -49.9 ps (TNS -9,523)    +0.8 ps
   hold at FF      -60.7 ps (TNS -31,123)   -31.1 ps (TNS -2,653)
   warnings        420                      0
   ==============  =======================  =======================

Earlier tops were laid out with the same tree builder, so their ECO stages
may have repaired against the same missing parasitics. Whether sign-off's
own extraction of those tops met the same names was not checked.

3 Views ECO and fresh route
===========================

The views ECO put two delay cells at the ``aclk`` root (``aclk`` against
``clk`` at the crossing registers from -29.4/-51.6 ps to +8.6/-27.6 ps at
SS/FF, extracted) and repaired setup and hold with 954 new cells (940 hold
buffers), to -38.5 ps setup at SS and +5.7/+8.8 ps hold on extracted
parasitics for the wires kept and estimates for the changed nets. The
fresh route of every net took 25 minutes and left 131 router violations,
and two rounds of the routing ECO left 9.

Extracted, the freshly routed top read setup -126.9 ps at SS (TNS
-20,910) and hold -4.2 ps at SS and -25.7 ps at FF, well off the views
ECO's estimate. Its worst path runs from ``u_merge/g_buffer[6].read_slot``
into ``u_merge/g_pair[1].data[296]``. The launching register is clocked
568.8 ps into the tree, behind five of the balancer's delay cells, and
the capturing one at 385.9 ps, and the data passes three nets of fanout
28 to 94 (930 ps of data path)::

    28  42.6 153.6  81.6  650.3 ^ u_merge/g_buffer[6].read_slot$_SDFF_PP0_/QN
    49  75.8 139.6 115.4  765.7 v u_merge/_22987_/Y (INVx13_ASAP7_75t_L)
    94  72.9  75.6  52.6 1197.9 v u_merge/place9854/Y (BUFx10_ASAP7_75t_L)
     1   0.6  22.0 152.4 1350.3 v u_merge/_23143_/Y (OR3x1_ASAP7_75t_SL)
                           -126.9   slack (VIOLATED)

4 Timing and electrical ECO
===========================

On the extracted fresh route, 639 cells of the paths under 5 ps moved to
SLVT (setup -126.9 to -91.7 ps at SS). The electrical ECO added 31 wire
buffers for slew, then 179 delay cells ahead of 237 registers that still
missed setup (useful skew, mostly on the label table's read gate and the
ingress S1 gate), which took setup to -82.5 ps and hold at SS to -69.8 ps,
and then repaired hold. It added 1,566 cells in all, and every net was
routed afresh (25 minutes, 0 router violations).

The closing ECO's judge extracted this result and read it as follows, in
the same session for every figure:

.. table:: Timing ECO result, extracted

   ============================  ==========================
   figure                        value
   ============================  ==========================
   setup at SS                   -60.7 ps, 38 endpoints
   hold at SS                    +4.7 ps
   hold at FF                    -14.0 ps, 30 endpoints
   pins over the slew limit      18
   pins over the capacitance     1
   limit
   clock pins over 60 ps slew    2
   port registers over 30 ps     68 of 935 (worst +165.5 ps)
   router violations             0
   ============================  ==========================

Against the best signed-off top (flow of ba1bf7a: setup -28.1 ps at 46
endpoints, hold -12.0 ps at FF at 99, 80 slew pins, 22 capacitance pins),
setup is worse and the electrical misses far fewer. Of the 2,296 hold cells
(HB*) in the result, none is a wire, split or rebuffer cell of the
resizer, so the bar on the flow's cells for slew repair held.

5 Closing ECO
=============

The closing ECO (flow of c152bc8 and later) ran for the first time on a
routed top. On the extracted timing ECO result it moved 183 cells to SLVT
and took 462 threshold-voltage steps toward slower cells for hold, with
every wire kept: setup from -60.7 to -56.3 ps at SS, and hold from +4.7 to
-9.3 ps at SS and from -14.0 to -16.2 ps at FF, because the setup swaps
also sped up short paths. It then delayed two ingress port registers,
moved port registers' clock pins to nearer leaves, repaired slew and hold,
and routed every net afresh (0 router violations after the routing ECO).

The judge extracted both databases and compared them:

.. table:: Closing ECO, judged

   ============================  ===============  ===============
   figure                        timing ECO       closing ECO
   ============================  ===============  ===============
   setup at SS                   -60.7 ps (38)    -71.9 ps (51)
   hold at SS                    +4.7 ps          -16.6 ps
   hold at FF                    -14.0 ps (30)    -22.6 ps (30)
   slew pins                     18               13
   capacitance pins              1                0
   clock pins over 60 ps         2                36
   port registers over 30 ps     68               42
   router violations             0                0
   ============================  ===============  ===============

The choice script kept the timing ECO's result, as it should. The stage's
recipe then stopped with make's error 3, because under the flow's
``pipefail`` shell the script's exit status ended the recipe before it was
read. The recipe was fixed at 7dccd05, and its restore step (the timing
ECO's database and router report copied back, the stage's stamp set) was
carried out by hand with the same commands, so that the final stages ran on
the database that the fixed recipe gives.

The fresh route again moved timing by more than the ECO gained: setup went
from -56.3 ps after the swaps to -71.9 ps routed. Of this stage's changes,
only the swaps kept the wires, and they alone left setup 4.4 ps better and
hold 14 ps worse at SS. A stage that keeps only the swaps, with its hold
swaps bounded by the hold slack of the short paths, has not been tried.

6 Sign-off
==========

The final and GDS stages ran on the timing ECO's database. ``signoff run
--only timing,layout`` on it (run folder ``build/signoff/snn_array_tl9``,
15 minutes on 4 threads) gave SIGNOFF PARTIAL, with 11 checks passing and
slack, clocks and electrical open::

    fail setup/func/SS: -0.060664 ns (at least 0), u_ingress/s0_data[14]$_DFF_P_/QN
        to u_ingress/issue_mask[2]$_SDFF_PP1_/D; 34 of 31941 endpoints miss
    fail hold/func/FF: -0.02757 ns (at least 0), scan_in[8] to
        u_spine/s2_mask[1]$_DFF_P_/SI; 92 of 31957 endpoints miss
    fail slew/func/SS: 18 pins over; worst u_spine/_5771_/A2 0.4309 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_ingress/_3312_/Y 24.53 fF
    fail port_skew/func/SS/clk: 0.16662 ns (at most 0.04445),
        u_spine/g_request_row[3].wdata[28]$_DFF_P_/CLK at 0.7367, mean 0.5701

The table compares it with the best signed-off top so far.

.. table:: Top sign-off by class

   ============================  ======================  ======================
   class                         flow of ba1bf7a         this run (7dccd05)
   ============================  ======================  ======================
   setup at SS                   -28.1 ps (46)           -60.7 ps (34)
   hold at SS                    -3.3 ps (2)             -20.6 ps (4)
   hold at FF                    -12.0 ps (99)           -27.6 ps (92)
   slew pins (SS, TT, FF)        80, 26, 12              18, 0, 0
   capacitance pins              22                      1
   port register skew            160.1 ps (43)           166.6 ps (40)
   IR drop, routing, power       pass                    pass
   ============================  ======================  ======================

The flow's own judge read hold at FF -14.0 ps where sign-off reads -27.6
ps. Sign-off's worst hold path starts at the ``scan_in[8]`` port, and the
cause of the difference was not traced. Sign-off gives 529.4 mW
for the array at TT on the sustained workload. ``runs/snn_array_route.png``
is this top's routed picture.

7 Project checks on the rebuilt top
===================================

The project's own checks ran on this top (``make check-own`` with the
sign-off folder of section 6, ``make check-scan-array``) and the
four-state reset simulation on the RTL (``make check-reset-x``).

.. table:: Project checks

   ======================  ======  ==================================================
   check                   result  figures
   ======================  ======  ==================================================
   check-reset-x           pass    core and array, no control output unknown
   check-scan-array        pass    all sixteen chains shifted and traced
   check-utilization       pass    core 52.37%
   check-vt-mix            pass    SLVT core 4.27%, top 16.95% (59,395 cells), array
                                   6.02%
   check-clock-tree        fail    ``aclk`` against ``clk`` at the crossing registers
                                   -17.9 ps at SS and -52.6 ps at FF (within 30 ps);
                                   cores' clock pins within 16.7 ps at SS, top
                                   against core registers -9.5/-12.8 ps (pass)
   check-pins-macros       pass    cores, columns, ports, 6 um channels, keep-out
   check-spine-latency     pass    5 cycles from S0 and 6 from ``evt_in`` at all
                                   eight sites
   check-port-registers    pass    306 input bits, 347 output bits, 185 clock gates
   check-ir-sum            pass    VDD 2.291%, VSS 2.278% (core 0.305/0.327% and top
                                   1.985/1.950%)
   ======================  ======  ==================================================

The views ECO had set the ``aclk`` chain to +8.6/-27.6 ps on the extracted
first route. The fresh route and the timing ECO moved the crossing to
-17.9/-52.6 ps, so the chain set before a fresh route does not hold.

8 Full sign-off
===============

``make signoff-top`` (run folder ``build/signoff/snn_array``, 59 minutes
on 8 threads) gave SIGNOFF FAIL, with 25 checks passing, slack, clocks
and electrical open as in section 6, and DRC and record failing::

    fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer
        multiple of its minimum width' at (244.08, 426.90) in snn_array,
        (243.82, 426.90) in snn_array, (248.33, 140.69) in snn_array and 7 more
    note: the deck ran on 525 of the die's 2622 windows

LVS, equivalence, crossings, the bench, coverage, mutants and the gate
simulation pass. The markers lie in the spine and were not traced. The
record check failed because ``runs/signoff.csv`` held the figures of the
first top sign-off; its rows for the array now hold this run's figures.

9 Not run or not examined
=========================

- Flat timing across both levels has not run on this top.
- The M6.W.3 markers of section 8 were not traced.
- The cause of the difference between the judge's hold at FF (-14.0 ps)
  and sign-off's (-27.6 ps) was not traced.
- A closing stage that keeps only its threshold-voltage swaps and every
  wire has not been tried.
