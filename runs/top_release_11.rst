.. ============================================================================
.. top_release_11.rst
.. Run record: release build of the top and its sign-off
.. ============================================================================

==============================================
Run: release build of the top and its sign-off
==============================================

This record covers the top built with the clock structure of flow 1bc70bb
(*Run: top clock structure for the release build*, section 7) from its
routed database to GDS, and ``make signoff`` on that build at commit
405c4a2. The build ran in a clean clone of the repository. The core was
built from an empty build folder in the same clone, and every top stage
ran in a make of its own on 8 threads. The commits between the stages
changed only documents and the views ECO script.

1 Views ECO crash
=================

The views ECO stopped on a segmentation fault of OpenROAD in its first
setup repair move, after 90 s. The first stack ended in
``grt::GlobalRouter::getPinGridPositions`` under ``rsz::Rebuffer::rebufferPin``.
With rebuffering moves turned off (``-skip_buffering``, commit cb80eb2), the
next run stopped in the first pin swap instead::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

Any move that changes a net's connections calls the global router's
database callback, and the router holds no state in a session that starts
from the routed database. Three trials on 2 to 4 threads started from the
same database. Placement parasitics ahead of the extracted ones did not
help, with or without rebuffering (both crashed at the first move). An
incremental global route opened ahead of the repair
(``global_route -start_incremental``) let the repair finish, with and without
rebuffering, and both gave the same result (setup -38.9 ps at SS).

Fix (commit 405c4a2): the views ECO opens an incremental global route before
its setup repair and leaves it open. The fresh route after the stage routes
every net again, so the incremental route is never ended. Rebuffering stays
enabled.

2 Stages to GDS
===============

The figures below are the stages' own, on extracted parasitics, except where
noted.

.. table:: Top stages of the release build

   ==================  =========  ==========  =========  =========  ============================
   stage               setup SS   hold SS     hold FF    time       note
   ==================  =========  ==========  =========  =========  ============================
   views ECO, before   -64.3 ps   -1.7 ps     -7.6 ps    7 min      aclk against clk -4.6/-3.2 ps
   views ECO, after    -38.9 ps   -1.7 ps     +7.7 ps               estimate, new nets unwired
   fresh route         \-         \-          \-         27 min     0 violations
   timing ECO, before  -57.9 ps   -16.7 ps    -18.9 ps   30 min
   timing ECO, judged  -28.5 ps   -13.8 ps    -8.5 ps               90 setup endpoints, kept
   closing ECO         -46.4 ps   -4.9 ps     -7.5 ps    32 min     dropped by its judge
   final               -28.5 ps   -13.8 ps    -8.5 ps    8 min      57,049 cells, 83.6% util
   ==================  =========  ==========  =========  =========  ============================

The closing ECO gave fewer slew pins (6 against 14), fewer hold endpoints
(12 against 98) and one port register over the judge's 30 ps against 11,
but setup 17.9 ps worse, and its judge kept the timing ECO's result.

At the final stage the register clocks span 492.1 to 592.1 ps at SS (skew
99.9 ps over 14,330 registers) and 327.8 to 405.9 ps at FF. ``aclk`` stands
8.9 ps ahead of ``clk`` at SS and 7.2 ps at FF at the crossing registers, and
the cores' clock pins span 266.3 to 280.3 ps at SS.

3 Sign-off of the release build
===============================

``make signoff`` ran in the clean clone at commit 405c4a2 and took 1 h 41
min. The core's stages were up to date, so its sign-off
judged the core built from an empty build folder in the same clone. The
core gave SIGNOFF PASS (28 checks) with setup +5.8 ps and hold +6.3 ps,
52.4% utilization and a drop of 0.305% on VDD and 0.327% on VSS.

The top gave SIGNOFF FAIL with 24 checks passing. Its misses are listed
below against the full sign-off of the top of flow 7dccd05.

.. table:: Top sign-off, release build against the top of flow 7dccd05

   ==========================  ===========================  ===========================
   item                        flow 7dccd05                 release build (405c4a2)
   ==========================  ===========================  ===========================
   setup at SS                 -60.7 ps, 34 endpoints       -29.8 ps, 104 endpoints
   hold at SS                  -20.6 ps, 4 endpoints        -12.8 ps, 1 endpoint
   hold at FF                  -27.6 ps, 92 endpoints       -8.5 ps, 96 endpoints
   slew at SS                  18 pins, worst 430.9 ps      14 pins, worst 380.8 ps
   capacitance                 1 pin                        pass (worst 20.6 fF)
   port register skew at SS    166.6 ps, 40 registers       60.8 ps, 7 registers
   port register skew at TT    pass                         47.6 ps, 1 register
   clock pin slew at TT        pass                         pass (40.9 ps)
   DRC                         10 M6.W.3 markers            0 markers (525 windows)
   IR drop, VDD and VSS        1.985% and 1.950%            1.985% and 1.950%
   power at TT                 529.4 mW                     530.0 mW
   ==========================  ===========================  ===========================

LVS, routing (0 violations), IR drop, the bench, coverage, mutants, gate
simulation, equivalence and the constraint checks pass. DRC passes on the
525 windows that the deck ran. It fails only because the pending row
``snn_array:drc`` no longer covers a miss, and the row has since been
removed. The record check fails because the figures of the run differ from
``runs/signoff.csv`` at the release commit (setup -29.8 against -60.7 ps,
cell area 9,474 against 9,694 um2). The file now holds the figures of this
run.

The worst setup path runs from ``spk_out_ready`` into
``u_merge/spk_out_data[122]``::

    0.4000    0.9528 ^ input external delay
    0.1210    1.2481 v u_merge/place12728/Y (BUFx10_ASAP7_75t_SL)   fanout 66
    1.3540 ^ u_merge/spk_out_data[122]$_DFFE_PP_/CLK
   -0.0298   slack (VIOLATED)

The capture clock arrives 465 ps after the edge, 88 ps before the
reference arrival of the port budget, because ``u_merge/u_out_gate`` hangs
from the early tap of the south row. The worst hold miss at FF is a shift
path into ``u_ingress/s1_next[15]/SI``, whose clock the electrical ECO
delayed by a useful-skew cell (``skew_delay_29_1``).

``signoff run --release`` ran on both levels beside it. The core gave
SIGNOFF PASS. The top gave SIGNOFF FAIL with the same 24 checks
passing, and slack, clocks and electrical fail there as well as DRC and
the record, because the release bars admit no open item. The lock check
had nothing to compare in the clone, whose folder has no copy of the
locked limits beside it. The limits in the clone equal those of the main
checkout, where ``signoff lock`` passes.

4 Project checks
================

Every project check of ``make signoff`` passed, and ``make signoff`` failed
only in ``signoff-top``. The results are listed below.

.. table:: Project checks of the release build

   =========================  ========  ==================================================
   check                      result    figure
   =========================  ========  ==================================================
   ``check-reset-x``          pass      both levels
   ``check-scan-core``        pass      chains of 2,986 and 2,985 flops
   ``check-scan-array``       pass      sixteen chains, 3,992 flops in chain 0, 3,880 or
                                        3,881 in the others, 62,194 in all
   ``check-utilization``      pass      core 52.37%
   ``check-vt-mix``           pass      SLVT core 4.27%, top 14.61%, array 5.65%
   ``check-clock-tree``       pass      ``aclk`` against ``clk`` -10.1 ps at SS and
                                        -7.8 ps at FF, top against core registers
                                        -20.4 and -22.8 ps, core clock pins within 14 ps
   ``check-pins-macros``      pass      top floorplan of the final database
   ``check-spine-latency``    pass      5 cycles from S0 and 6 from ``evt_in`` at every
                                        site
   ``check-port-registers``   pass      306 input bits, 347 output bits, 185 clock gates
   ``check-ir-sum``           pass      VDD 2.291%, VSS 2.278% (at most 2.5%)
   =========================  ========  ==================================================

``check-clock-tree`` missed ``aclk`` against ``clk`` on every earlier top
(-17.9 ps at SS and -52.6 ps at FF on the top of flow 7dccd05). The line of
trunk buffers ahead of the ``aclk`` tree keeps both corners within 11 ps
through the ECOs, and the views ECO added no delay cell at the ``aclk``
root.

``make flat-timing`` ran at SS and FF in ``func`` and ``shift`` over all
eight sites (four OpenSTA sessions of 6 to 8 minutes, 5.7 GB each). Every
group of core ports meets setup and hold, as listed below for ``func``.

.. table:: Worst slack (ps) over the eight sites by core port group, func

   ==============  =========  ========  =======  ========  =======  ========
   ports           direction  SS setup  SS hold  FF setup  FF hold  site
   ==============  =========  ========  =======  ========  =======  ========
   ``evt_*``       input      246.1     92.6     501.5     6.2      u_core_4
   ``spk_*``       output     79.2      3.6      388.4     12.9     u_core_0
   ``cfg_*``       input      331.2     125.2    590.5     24.7     u_core_7
   ``cfg_*``       output     345.7     49.2     541.2     14.4     u_core_1
   ``spk_credit``  input      399.8     173.5    622.8     51.3     u_core_1
   ``evt_credit``  output     382.2     60.2     580.0     41.1     u_core_7
   ``rst_n``       input      189.5     145.1    474.9     33.1     u_core_1
   ==============  =========  ========  =======  ========  =======  ========

The ``cfg_*`` outputs, which missed hold by 9.5 ps at FF on the top of flow
7dccd05, now meet it by 14.4 ps. Inside the cores setup is +4.9 ps at SS and
hold +6.3 ps at FF. The top's own paths miss as in sign-off (setup -30.8 ps,
hold -13.1 ps at SS and -8.5 ps at FF), so the flat run does not close.

5 Hand-off views
================

``make handoff`` in the same clone wrote 14 views and the manifest, at
commit 405c4a2, and ``make check-handoff`` matched 9 sign-off views against
them.

6 Not done
==========

The top misses setup, hold, the slew limit at 14 pins and the port register
skew, and no ECO was run on the release build after its sign-off. The
pending rows of ``snn_array:slack``, ``snn_array:electrical``,
``snn_array:clocks`` and ``flat-timing`` hold the figures. The DRC deck ran
on 525 of the die's 2,622 windows, so the rest of the die was not checked
by it.
