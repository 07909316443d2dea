.. ============================================================================
.. top_signoff_1.rst
.. Run record: first top sign-off run
.. ============================================================================

==============================
Run: first top sign-off run
==============================

``signoff run signoff/snn_array.toml -j 8`` judged the routed top of *Top
detailed route, routing ECO and GDS*, with the signed-off core's views and
GDS, built by the flow of commit 2e2c399, with the sign-off configuration
and bench of commit 166bcb6. Every check ran, and the run took 68 minutes,
51 of them in the DRC deck (495 of the die's 2,475 windows). The
configuration and the bench were then corrected for four of its classes
(commit 2e2c399), and a second run of every check but DRC, with
``--record``, took the present state (``-j 4``).

1 Results
=========

The checks that did not pass in the first run are listed below with the
second run's outcome. Every other check passed in both, DRC and LVS among
them, or had nothing to judge (frozen, antenna, rebuilt, faults).

.. table:: Failed checks of the first run

   ===========  ==============================================  ===========
   check        finding in the first run                        second run
   ===========  ==============================================  ===========
   gatesim      0 of 24 runs: the cores run as RTL there, from  pass
                random and all-ones state, and their own
                assertions fired at time zero
   equiv, rtl   the cores' scan inputs, rewired by the chains,  pass
                and the credit counters, which synthesis maps
                as a memory of two 12-bit words
   structure    s_axi_bresp[0] and s_axi_rresp[0] constant,     pass
                s_axi_*addr[1:0] unread, both as specified
   crossings    176 crossings between ``aclk`` and ``clk``      pass
                with the clocks not declared related
   record       no row for the top in ``runs/signoff.csv``      see below
   slack        setup -263.7 ps at SS, hold -130.9 ps at SS     fail
                and -80.3 ps at FF
   electrical   130 pins over the slew limit at SS, 38 at TT    fail
                and FF
   clocks       clock slew 191.3 ps at TT at 13 pins            fail
   ir           6.89% on VDD, 6.69% on VSS                      fail
   routing      1 M4 spacing error                              fail
   ===========  ==============================================  ===========

The second run passed 23 checks and failed five (slack, electrical, clocks,
ir, routing), each of which stands in ``signoff/pending``. It wrote the
top's 14 figures to ``runs/signoff.csv`` (``--record``), so its record
check compared nothing. A run of the ir check alone with the pending rows
in place reads OPEN.

The worst paths::

    fail setup/func/SS: -0.2637 ns (at least 0), spk_out_ready to u_merge/u_out_gate/u_icg/ENA; 567 of 30751 endpoints miss, by 26.36 ns in all
    fail hold/func/SS: -0.13087 ns (at least 0), u_label_table/g_entry[31].care[3]$_DFF_P_/QN to u_merge/g_pair[0].data[70]$_DFF_P_/SI; 2354 of 30751 endpoints miss, by 53.21 ns in all
    fail hold/func/FF: -0.080289 ns (at least 0), u_label_table/g_entry[31].care[3]$_DFF_P_/QN to u_merge/g_pair[0].data[70]$_DFF_P_/SI; 3617 of 30751 endpoints miss, by 61.76 ns in all
    fail drop/VDD: 6.8851 % (at most 2.1), 48.2 mV at u_core_7 (352.188, 65.157)
    fail drop/VSS: 6.6893 % (at most 2.1), 46.8 mV at u_core_7 (352.188, 64.773)

The eight worst nodes of the drop are those that the solver reports for
the eight cores, each at the core's centre, at 0.652 to 0.662 V on VDD.
Each core counts with 65.1 mW (93 mA). The top's own
cells see at most 13.6 mV on VDD and 13.8 mV on VSS (1.94% and 1.98%).
How the solver spreads a core's current over its M6 supply pins was not
traced.

The first run's figures::

    figures: bench_updates_per_cycle=31.79 bench_short_packets_per_cycle=0.39 synth_cells=40527 die_area_um2=2.4108e+05 core_area_um2=2.4108e+05 cell_area_um2=8443.6 wire_length_um=9.4973e+05 power_mw=526.62 period_ns=0.889 setup_slack_ns=-0.2637 hold_slack_ns=-0.13087 timed_endpoints=62208 exceptions=3 excepted_endpoints=16

2 Corrections between the runs
===============================

- The bench turns the design's assertions off until both resets have been
  low for 8 ``aclk`` cycles, because sign-off's gate-level runs start from
  random or all-ones state and judge no output before reset.
- ``[[allow]]`` entries for the two constant response bits and the four
  unread address bits, which *SNN array: specification* sections 4.4 and
  4.6 call for.
- ``related_clocks = [["aclk", "clk"]]``, since ``aclk`` is ``clk`` divided
  by two with aligned rising edges (section 3.1 of the specification).
- ``[[inserted]]`` holds the cores' scan inputs at 0 with ``scan_en``, and
  ``[[retimed]]`` lists ``u_ingress.credit_count*``.

3 Project checks
================

``make check-own`` read both levels' sign-off folders and routed databases
after the first run, and ``make check-scan-array`` the top's final
netlist with the routed core's. Their results are listed below.

.. table:: Project checks on the routed top

   =======================  ======  ==================================================
   check                    result  figures
   =======================  ======  ==================================================
   ``check-scan-array``     pass    16 chains of 3,842 to 3,955 flops shifted
   ``check-vt-mix``         pass    SLVT: core 1.18%, top 12.24%, array 2.39%
   ``check-clock-tree``     pass    top ``clk`` 781.4 ps mean at SS, skew 152.9 ps;
                                    top registers 6.9 ps after the cores'; ``aclk``
                                    3.0 ps before ``clk`` at the crossing registers
   ``check-pins-macros``    pass    8.64 um channels, cores R0 and MY, ports on
                                    their edges
   ``check-spine-latency``  pass    5 cycles at every site, 12 runs
   ``check-utilization``    fail    core 57.58% against 53% at freeze
   ``check-ir-sum``         fail    VDD 7.24%, VSS 7.05% against 2.5% per rail
   =======================  ======  ==================================================

4 Not checked
=============

The DRC deck judged a fifth of the die's windows, as sign-off draws them,
and 378,391 markers of 19 rules that stock blocks also break were not
judged. LVS traced the top's metal to the cells' and cores' pins and did
not look inside the cores. Timing at the top uses the core's Liberty view,
which leaves out paths inside the cores (see the flat timing in the timing
budgets, section 4).
