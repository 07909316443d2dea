=================================
SNN Array Timing Budgets
=================================

1. Clocks
=========

The hardened core ``snn_core`` runs from one clock, ``clk``, with a period of
889 ps (1.125 GHz) at the slow corner. The top ``snn_array`` adds the
AXI4-Lite clock ``aclk`` at twice that period. Both clocks start at zero and
are related, so paths between them are timed over the 889 ps between their
common edges. In scan shift both clocks run at 10 ns.

The following values hold in every mode and at every level.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Setup uncertainty          27 ps
Hold uncertainty           8 ps
Derate, cells and nets     0.95 early, 1.05 late
Derate, SRAM macros        0.90 early, 1.10 late (typical view only)
Port driver                BUFx4_ASAP7_75t_R, on every input and clock
Port load                  10 fF on every output
Minimum port delay         0 ps on every input and output
=========================  ==========================================

2. Core Port Budgets
====================

2.1 Derivation
--------------

Every functional port of the core is registered inside it. An input goes
straight into a flop and an output comes straight from one. The top is
therefore given the larger share of each period, 60%, for its own flop,
its wiring across the die and the core's pin. That leaves 40% to the core.

The core's input and output delays equal the top's share:

    0.6 x 889 ps = 533.4 ps, taken as 533 ps.

Within the core, an input path then has 889 - 533 - 27 = 329 ps from the
pin to the setup of its first flop, and an output path has the same 329 ps
from the clock edge at its last flop to the pin. Either path is a pin
buffer and a wire of at most the core width (165 um), which needs about a
third of that.

Delays count from the mean clock arrival at the core's registers, not
from the clock pin. Before the clock tree is built the budgets refer to
the ideal clock. After it, they refer to the register whose latency is
nearest the mean at every corner, so the budget stays a share of the
period whatever the insertion delay of the tree. The top balances its own
flops to the same mean.

The reset ``rst_n`` is registered in the core like any data input and
has the same budget.

2.2 Mission Mode
----------------

The budgets of the core in mission mode (``func``) are listed below.
``scan_en`` is held low by case analysis, so every scan flop takes its D
input and the scan data ports carry no data. They keep the mission budget
below, but lose their setup check in this mode and keep their hold check,
because the kit's setup arc on SI does not depend on SE. This holds for
the core's ``scan_in`` and ``scan_out``, the top's ``scan_out`` and the
cores' ``scan_in`` pins at the top. The core's own constraints drop the
``scan_in`` setup check only while ``scan_en`` is held, so its timing views
keep the arc for scan shift. The core's scan simulation proves the
exception: two copies of the netlist run 400 mission-mode cycles, one
with ``scan_in`` held low and one with random ``scan_in``, and every flop,
latch, SRAM output and port must agree in every cycle.

======================================================================  =========  ===============
Ports                                                                   Direction  Maximum delay
======================================================================  =========  ===============
``evt_valid``, ``evt_marker``, ``evt_data[303:0]``                      input      533 ps
``evt_credit``                                                          output     533 ps
``spk_credit``                                                          input      533 ps
``spk_valid``, ``spk_marker``, ``spk_data[303:0]``                      output     533 ps
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_wstrb``  input      533 ps
``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``                           output     533 ps
``rst_n``                                                               input      533 ps
``scan_in[1:0]``                                                        input      533 ps
``scan_out[1:0]``                                                       output     533 ps
======================================================================  =========  ===============

2.3 Scan Shift
--------------

In scan shift (``shift``) ``scan_en`` is held high and ``clk`` runs at
10 ns. The tester gives every port 40% of the period, 4000 ps, as input
and output delay. The same budget is applied to the functional ports,
which still reach registers while the chains shift.

2.4 Flow Constraints
--------------------

Placement and repair read one set of constraints: the mission-mode file
with ``scan_en`` left free. Every scan flop then has its functional and its
shift input timed in the same session, so the shift paths receive hold
repair. ``scan_en`` is static in both modes, and its own paths are not
timed there. From the clock tree on, the top's flow also drops the setup
check from ``scan_en``, whose tree cannot reach the southern cores within
one period and which no sign-off mode times.

3. Top Port Budgets
===================

The top's port budgets are set by the package and the AXI4-Lite master,
and are listed below for mission mode. In scan shift every port of the
top has 40% of the 10 ns period, 4000 ps.

===================================================  =======  ===============
Ports                                                Clock    Maximum delay
===================================================  =======  ===============
``evt_in_*`` (input and output)                      clk      400 ps
``spk_out_*`` (input and output)                     clk      400 ps
``rst_n``                                            clk      400 ps
``scan_in[15:0]``, ``scan_out[15:0]``                clk      400 ps
``s_axi_*`` (input and output)                       aclk     780 ps
``aresetn``                                          aclk     400 ps
===================================================  =======  ===============

4. Flat Timing Before the Rebudget
==================================

The budgets are checked across the hierarchy by ``make flat-timing``, which
times both levels' sign-off netlists in OpenSTA with each core instance's
parasitics, at SS and FF in ``func`` and ``shift``, and reports each core
port group's worst slack over the eight sites. The figures below come from
its run on the first routed top (*Top detailed route, routing ECO and
GDS*, with no timing repair after the top's clock tree) and the signed-off
core, both as written by their sign-off runs. They are the figures before
the rebudget. Slack is in ps, in ``func``.

==============  =========  ========  =======  ========  =======  ========
Ports           Direction  SS setup  SS hold  FF setup  FF hold  Worst at
==============  =========  ========  =======  ========  =======  ========
``evt_*``       input      82.9      148.9    478.6     54.8     u_core_5
``spk_*``       output     99.0      -71.6    430.2     -52.2    u_core_0
``cfg_*``       input      256.8     153.4    524.8     55.2     u_core_1
``cfg_*``       output     325.2     50.3     568.1     18.1     u_core_5
``spk_credit``  input      263.4     127.9    556.4     46.8     u_core_7
``evt_credit``  output     467.9     -0.4     639.6     -6.4     u_core_6
``rst_n``       input      234.5     198.6    505.7     83.9     u_core_6
``scan_in``     input      -116.0    641.3    155.9     506.6    u_core_5
==============  =========  ========  =======  ========  =======  ========

Every setup budget holds at SS except ``scan_in`` in ``func``, where the
lockup latch's path into the core's first scan flop is timed although
``scan_en`` is low. In ``shift`` the same path keeps 4,440 ps. The hold
misses come from the top's clock tree, not from the budgets: the top's
registers at the spike outputs sit 784 ps into the tree at SS against
750 ps for the cores' registers, and no hold repair ran at the top. The
worst is ``u_core_1/u_spike_packer/spk_data[14]`` into
``u_merge/g_buffer[1]``, -71.6 ps at SS and -52.2 ps at FF.

Inside the cores the flat run gives +6.5 ps of setup at SS and +6.1 ps of
hold at FF, against +5.6 and +5.7 ps in the core's own sign-off, so the
core keeps its margins across the hierarchy. Register paths inside the top
miss setup by 185.7 ps and hold by 130.9 ps at SS. The top's own sign-off,
which also times its ports, misses setup by 263.7 ps, from ``spk_out_ready``
to a clock gate's enable.

The cores' clock pins are reached at 490 ps (463 to 513 ps) at SS, their
registers at 756 ps and the top's at 787 ps. Each session took 7 to 9
minutes and 5.8 GB.
