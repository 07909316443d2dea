.. ============================================================================
.. snn_core_signoff_5.rst
.. Run record: core with the membrane grid and the slew ECO
.. ============================================================================

=================================================
Run: core with the membrane grid and the slew ECO
=================================================

``make core-gds`` rebuilt ``snn_core`` (RTL of 56dca38, unchanged) from
synthesis to GDS on 8 threads, at the freeze outline and pins, with the
extra M5 straps over the membrane SRAMs of e8ae6a9. Detailed routing took
50 minutes (peak 19.4 GB) and left no violation. ``signoff run
signoff/snn_core.toml`` judged the result after each ECO below. The last
run, on the flow of 713ff9c with the slew step of this record's commit,
passed every check. Its figures were written to the record with
``--record``.

1 Stages
========

The figures of each stage are listed below, as the project's hooks print
them at SS and FF.

.. table:: Core stages

   ===========================  ==============  ==============  ==============  ==============
   figure                       clock tree      global route    route           final (ECO)
   ===========================  ==============  ==============  ==============  ==============
   setup WNS / TNS at SS (ps)   -3.8 / -6.3     -16.0 / -128.9  -4.9 / -15.0    +5.4 / 0
   hold WNS at SS / FF (ps)     +18.6 / +9.4    +14.2 / +10.0   +19.7 / +6.3    +19.5 / +4.5
   insertion at SS / FF (ps)    276.1 / 169.1   287.3 / 176.7   \-              261.6 / 162.4
   hold buffers                 2,789           2,838           2,838           2,839
   SLVT share                   1.9%            3.7%            3.7%            4.3%
   cells                        47,590          47,671          47,671          47,673
   ===========================  ==============  ==============  ==============  ==============

The route column is the extracted timing that the ECO stage starts from.

2 IR drop
=========

The three M5 strap pairs over the membrane SRAM column brought the drop
below the core's share of 0.4%, from 0.450% / 0.460% in *Run: core at the
freeze outline*:

::

    drop/VDD  0.27671 % (at most 0.4), 1.94 mV at hold10067 (185.517, 19.71)
    drop/VSS  0.377 % (at most 0.4), 2.64 mV at hold11689 (184.977, 11.34)

The worst node is no longer at the SRAMs but at hold buffers on the port
edge, 2 um from the die's east side.

3 Sign-off runs and ECOs
========================

The first sign-off run, after the setup swaps alone (212 cells to SLVT),
passed 25 checks and failed two besides the stale pending rows:

::

    fail slew/func/TT: 78.961 ps (at most 60), u_evt_fifo/in_data_q[8]$_DFF_P_/CLK; 2 of 5973 pins over
    fail slew/func/SS: 12 pins over; worst u_evt_fifo/_4455_/A1 0.3233 ns (at most 0.32)
    fail slew/func/FF: 14 pins over; worst u_evt_fifo/_4455_/A1 0.33 ns (at most 0.32)

The tree builder had left two registers (``u_evt_fifo/in_data_q[8]`` and
``lane[1].u_weight_bank/value[0]``) on branch nets that also feed 15 leaf
buffers, at the far end of 35 um of wire. The data pins were the loads of
one 45-load net in the event FIFO, driven by an ``INVx11``. A new step of
the ECO stage (``core_electrical_eco.tcl``) mends both on the routed
database and reroutes what it changes. Three versions ran:

.. table:: ECO versions

   ==========================================  ===========  ==========  ===========================
   version                                     setup at SS  hold at FF  sign-off
   ==========================================  ===========  ==========  ===========================
   registers to their nearest leaf buffer,     -9.5 ps      -3.7 ps     not run
   SLVT driver
   as above, then SLVT swaps on the paths      +5.3 ps      +4.5 ps     clocks pass, 13 pins at FF
   that the move slowed, one hold buffer                                over (328 ps)
   registers moved, ``repair_design`` to 10%   +5.4 ps      +4.5 ps     every check passes
   under the slew limit, swaps, hold buffer
   ==========================================  ===========  ==========  ===========================

Moving a register to a leaf buffer clocks it one buffer later, which cost
setup on the multiplier paths it launches and hold on the port path it
captures. The SLVT driver took the SS and TT slew under the limit but gained
only 2 ps at FF, since the net's slew is bound by its wire, so the last
version buffers the net instead. Each rerouting took 20 to 25 minutes,
because the router visits the whole core in each of its iterations (219 to
740 violations in the passes between, none at the end).

4 Sign-off
==========

With the pending rows of ``ir`` and ``record`` removed, the last run gave
SIGNOFF PASS. Its main figures are listed below.

.. table:: Core sign-off figures

   ==============================  ==================================
   figure                          value
   ==============================  ==================================
   setup slack, func SS            +5.4 ps
   hold slack, func FF             +4.5 ps
   clock insertion SS / FF         261.6 / 162.4 ps, skew 74.3 ps
   static IR drop VDD / VSS        0.277% / 0.377%
   power (workload, TT)            65.7 mW, of which SRAMs 56.9 mW
   cells, utilization              47,673, 52.7%
   DRC, LVS, routing               pass
   ==============================  ==================================

The top was laid out on the core's views from before these ECOs and is
brought onto the new views by the top's views ECO.
