.. ============================================================================
.. budgets.rst
.. Port timing budgets of both levels
.. ============================================================================

=================================
SNN Array Timing Budgets
=================================

1 Clocks
========

The hardened core ``snn_core`` runs from one clock, ``clk``, with a period of
889 ps (1.125 GHz) at the slow corner. The top ``snn_array`` adds the
AXI4-Lite clock ``aclk`` at twice that period. Both clocks start at zero and
are related, so paths between them are timed over the 889 ps between their
common edges. In scan shift both clocks run at 10 ns.

The following values hold in every mode and at every level.

.. table:: Constraints common to every mode

   =========================  ==========================================
   item                       value
   =========================  ==========================================
   setup uncertainty          27 ps
   hold uncertainty           8 ps
   derate, cells and nets     0.95 early, 1.05 late
   derate, SRAM macros        0.90 early, 1.10 late (typical view only)
   port driver                BUFx4_ASAP7_75t_R, on every input and clock
   port load                  10 fF on every output
   minimum port delay         0 ps on every port of the top
   =========================  ==========================================

2 Core port budgets
===================

2.1 Derivation
--------------

Every functional port of the core is registered inside it. An input goes
straight into a flop and an output comes straight from one. The first
budgets gave every port the same share. The top was given 60% of each
period for its own flop, its wiring across the die and the core's pin, and
the core kept 40%:

    0.6 x 889 ps = 533.4 ps, taken as 533 ps.

Within the core, an input path then had 889 - 533 - 27 = 329 ps from the
pin to the setup of its first flop, and an output path the same 329 ps
from the clock edge at its last flop to the pin. Either path is a pin
buffer and a wire of at most the core width (165 um), which needs about a
third of that.

The present budgets are set by port group from flat timing of the routed
array, which measures what the top imposes at each group of core pins
(section 5). A group's maximum delay is the top's latest arrival at its
input pins at SS, or the top's required time at its output pins, at the
worst of the eight sites, plus 25 ps. Its minimum delay is the top's
earliest arrival, or its hold requirement, at FF at the worst site, with no
margin. The setup margin is the top's. It covers the top's repair after the
rebudget and the difference between the core's timing views and its netlist
in the flat run. The top keeps its hold margin itself, since it repairs hold
at its own registers. A 25 ps margin on both sides left the ``spk_*``
outputs a window narrower than their paths' spread between SS and FF
(section 5.1).

Delays count from the mean clock arrival at the core's registers, not
from the clock pin. Before the clock tree is built the budgets refer to
the ideal clock. After it, they refer to the register whose latency is
nearest the mean at every corner, so the budget stays a share of the
period whatever the insertion delay of the tree. The top balances its own
flops to the same mean.

The reset ``rst_n`` is registered in the core like any data input.

2.2 Mission mode
----------------

In mission mode (``func``), ``scan_en`` is held low by case analysis, so
every scan flop takes its D input and the scan data ports carry no data.
They lose their setup check in this mode and keep their hold check, because
the kit's setup arc on SI does not depend on SE. This holds for the core's
``scan_in`` and ``scan_out``, the top's ``scan_out`` and the cores'
``scan_in`` pins at the top. The core's own constraints drop the ``scan_in``
setup check only while ``scan_en`` is held, so its timing views keep the arc
for scan shift.

The exception is tested by the mission-mode run of ``make check-scan-core``.
Two copies of the core netlist run 400 mission-mode cycles side by side, one
with ``scan_in`` held at 0 and one with random ``scan_in``. Every flop,
latch and memory read port and every output must agree in every cycle, and
the memories' rows must agree at the end. It passes on the final netlist of
the rebuilt core, with 6,613 state bits and 343 outputs compared each cycle
(*Run: core rebuilt from an empty build*, section 3). A bit unknown in both
copies counts as equal, and 400 state bits stay unknown in this workload
(the read registers of the upper weight SRAMs and two slices of the spike
packer), so a path from ``scan_in`` into them would show only where it made
a bit known in one copy.

A negative minimum output delay asks the core to hold its output that long
after the clock edge, because the top's register that captures it is
clocked later than the core's registers.

The budgets of the core in mission mode are listed below.

.. table:: Core budgets in mission mode

   ======================================================================  =========  =======  =======
   ports                                                                   direction  maximum  minimum
   ======================================================================  =========  =======  =======
   ``evt_valid``, ``evt_marker``, ``evt_data[303:0]``                      input      524 ps   37 ps
   ``evt_credit``                                                          output     297 ps   -24 ps
   ``spk_credit``                                                          input      363 ps   5 ps
   ``spk_valid``, ``spk_marker``, ``spk_data[303:0]``                      output     679 ps   -28 ps
   ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_wstrb``  input      593 ps   16 ps
   ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``                           output     498 ps   -59 ps
   ``rst_n``                                                               input      339 ps   39 ps
   ``scan_in[1:0]``                                                        input      533 ps   0 ps
   ``scan_out[1:0]``                                                       output     533 ps   50 ps
   ======================================================================  =========  =======  =======

2.3 Scan shift
--------------

In scan shift (``shift``) ``clk`` runs at 10 ns. ``scan_en`` is not held
constant in this mode. It is timed as a data input to every scan flop's SE
pin and every clock gate's test enable, and with it free the functional
paths are timed at 10 ns as well. The tester gives every port 40% of the period, 4000 ps, as input
and output delay. The same budget is applied to the functional ports,
which still reach registers while the chains shift. The functional ports
keep their minimum delays of mission mode, and ``scan_en``, ``scan_in`` and
``scan_out`` have a minimum delay of 0 ps.

2.4 Flow constraints
--------------------

Placement and repair read one set of constraints, the mission-mode file
with ``scan_en`` left free. Every scan flop then has its functional and its
shift input timed in the same analysis, so the shift paths receive hold
repair. ``scan_en`` arrives with the clock (0 ps from the mean register
arrival) and its hold is repaired against that minimum. From the clock tree
on, the top's flow bounds the setup paths from ``scan_en`` by 5,973 ps (the
10 ns shift period less the 4,000 ps budget and the 27 ps setup
uncertainty) in place of one 889 ps period, which its tree cannot meet at
the southern cores.

3 Top port budgets
==================

The top's port budgets are set by the package and the AXI4-Lite master,
and are listed below for mission mode. In scan shift every port of the
top has 40% of the 10 ns period, 4000 ps.

.. table:: Top budgets in mission mode

   ===================================================  =======  ===============
   ports                                                clock    maximum delay
   ===================================================  =======  ===============
   ``evt_in_*`` (input and output)                      clk      400 ps
   ``spk_out_*`` (input and output)                     clk      400 ps
   ``rst_n``                                            clk      400 ps
   ``scan_in[15:0]``, ``scan_out[15:0]``                clk      400 ps
   ``s_axi_*`` (input and output)                       aclk     780 ps
   ``aresetn``                                          aclk     400 ps
   ===================================================  =======  ===============

4 Flat timing
=============

The budgets are checked across the hierarchy by ``make flat-timing``, which
times both levels' sign-off netlists in OpenSTA with each core instance's
parasitics, at SS and FF in ``func`` and ``shift``, and reports each core
port group's worst slack over the eight sites. Slack is in ps, in ``func``.

4.1 First routed top
--------------------

The figures below come from its run on the first routed top (*Run: top
detailed route, routing ECO and GDS*, with no timing repair after the top's
clock tree) and the signed-off core, both as written by their sign-off
runs.

.. table:: Slack on the first routed top (ps)

   ==============  =========  ========  =======  ========  =======  ========
   ports           direction  SS setup  SS hold  FF setup  FF hold  worst at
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
misses come from the top's clock tree, not from the budgets. The top's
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
registers at 756 ps and the top's at 787 ps.

4.2 Rebuilt top, before the rebudget
------------------------------------

The rebudget of section 5 comes from this run, on the rebuilt top and the
signed-off core of 9c02831, both as written by their sign-off runs (the top's
with the timing and layout checks only). The top is that of *Run: top
fresh route and ECO* (flow of f8b7585), which covers the views ECO, a fresh
route and the routing ECO with its SLVT setup swaps. The slack of each port
group is listed below.

.. table:: Slack on the rebuilt top before the rebudget (ps)

   ==============  =========  ========  =======  ========  =======  ========
   ports           direction  SS setup  SS hold  FF setup  FF hold  worst at
   ==============  =========  ========  =======  ========  =======  ========
   ``evt_*``       input      65.9      174.7    461.1     71.0     u_core_5
   ``spk_*``       output     66.9      6.8      389.3     -3.0     u_core_0
   ``cfg_*``       input      79.8      167.8    439.4     47.1     u_core_7
   ``cfg_*``       output     212.5     19.0     552.8     -8.4     u_core_7
   ``spk_credit``  input      314.6     149.8    530.7     43.0     u_core_1
   ``evt_credit``  output     451.3     53.5     640.3     8.0      u_core_7
   ``rst_n``       input      232.7     207.8    496.6     84.1     u_core_7
   ``scan_in``     input      none      615.6    none      492.6    none
   ``scan_out``    output     none      670.1    none      555.3    none
   ==============  =========  ========  =======  ========  =======  ========

``scan_in`` and ``scan_out`` have no setup check in ``func`` (section 2.2).
In ``shift`` they keep 4,511 ps and 343 ps at SS. Every port group meets
setup. Two groups miss hold at FF. The ``cfg_*`` outputs miss by 8.4 ps
(``u_core_7`` ``cfg_rdata[22]`` into ``u_spine/g_answer_row[3]``) and the
``spk_*`` outputs by 3.0 ps, where the top's capturing registers are
clocked 10 to 20 ps after the core's launching ones at FF.

Inside the cores the run gives +6.3 ps of setup at SS and +4.5 ps of hold
at FF, against +5.4 and +4.5 ps in the core's own sign-off. Register paths
inside the top miss setup by 70.5 ps at SS (``u_ingress/s0_data`` into
``u_ingress/s1_valid``) and hold by 25.5 ps at FF (``u_spine/s2_data``
into the scan input of ``u_spine/g_s3[0]``), the figures of the top's own
sign-off. The cores' clock pins are reached at 318.0 ps (311.7 to
324.2 ps) at SS and their registers at 553.1 ps on average over the
sites.

5 The rebudget
==============

5.1 Derivation
--------------

The rebudget script reads the boundary table of the run of section 4.2. For
each site and port group, the table gives the top's latest and earliest
arrival at the core's input pins and its setup and hold required times at
the output pins, counted from that site's mean register clock arrival. It
takes the worst site of either orientation for each figure, adds the 25 ps
setup margin to the maximum delays, takes the minimum delays as measured,
and rounds outwards. The table below is its output (``--margin 25``, the
default ``--hold-margin 0``). The last column gives the delays that the
core's constraints hold.

.. table:: Rebudget by port group (ps)

   ==============  =========  ========  =============  ========  ========  ========
   ports           direction  delay     worst site     measured  proposed  in force
   ==============  =========  ========  =============  ========  ========  ========
   ``evt_*``       input      max (SS)  u_core_5 (MY)  498.6     524       524
   ``evt_*``       input      min (FF)  u_core_3 (MY)  37.6      37        37
   ``evt_credit``  output     max (SS)  u_core_7 (MY)  271.2     297       297
   ``evt_credit``  output     min (FF)  u_core_0 (R0)  -23.2     -24       -24
   ``spk_credit``  input      max (SS)  u_core_0 (R0)  337.5     363       363
   ``spk_credit``  input      min (FF)  u_core_5 (MY)  5.8       5         5
   ``spk_*``       output     max (SS)  u_core_0 (R0)  653.8     679       679
   ``spk_*``       output     min (FF)  u_core_0 (R0)  -27.8     -28       -28
   ``cfg_*``       input      max (SS)  u_core_7 (MY)  567.8     593       593
   ``cfg_*``       input      min (FF)  u_core_4 (R0)  16.0      16        16
   ``cfg_*``       output     max (SS)  u_core_7 (MY)  472.5     498       498
   ``cfg_*``       output     min (FF)  u_core_7 (MY)  -59.0     -59       -59
   ``rst_n``       input      max (SS)  u_core_7 (MY)  313.3     339       339
   ``rst_n``       input      min (FF)  u_core_4 (R0)  39.4      39        39
   ``scan_in``     input      max (SS)  none           none      533       533
   ``scan_in``     input      min (FF)  u_core_3 (MY)  456.9     456       0
   ``scan_out``    output     max (SS)  none           none      533       533
   ``scan_out``    output     min (FF)  u_core_1 (MY)  50.8      50        50
   ==============  =========  ========  =============  ========  ========  ========

Against the first budgets of 533 ps and 0 ps:

- The ``spk_*`` outputs (679 ps) and the ``cfg_*`` inputs (593 ps) lose
  146 ps and 60 ps of the core's share, because the merge tree and the
  spine's answer registers sit across the die from the far cores. The other
  groups gain, most of all ``evt_credit`` (297 ps) and ``rst_n``
  (339 ps).
- Every functional output gets a negative minimum delay, down to -59 ps on
  ``cfg_*``. The core holds its outputs that long after the edge, which
  moves the two hold misses of section 4.2 into the core, where they are
  padded once rather than at each of eight sites.
- ``scan_in`` and ``scan_out`` keep the maximum in force, since ``func``
  times no setup on them. ``scan_in`` also keeps its minimum of 0 ps, in
  place of the proposed 456 ps, which would ease the core's hold. Sign-off's
  port entries bound the minimum of every input by one figure (39 ps, from
  ``rst_n``), which a group's own entry can only tighten.

The first derivation also took 25 ps from every minimum delay (``spk_*``
outputs -53 ps, ``cfg_*`` outputs -84 ps). The core re-implemented with it
(flow of cda5576 and 2b3f027) could not meet both sides at the ``spk_*``
outputs. Its output paths take about 2.5 times as long at SS as at FF, from
the launching register's clock on, and the 25 ps on each side left them a
window of 183 ps at SS and 61 ps at FF after the mean clock. repair_timing
inserted no hold buffer on the port paths, and the flow's port hold repair
padded 257 outputs, after which the ``spk_*`` outputs missed setup at SS by
up to 10.0 ps (TNS -34.3 ps) once routed. The hold margin went to the top,
which repairs hold at its own registers, and the core was re-implemented
again with the budgets above. The budgets were derived from the one flat run
of section 4.2 both times.

The core is re-implemented with these budgets on the same outline and pin
positions, and the top is brought onto its new views by a scripted ECO on
its routed database.

5.2 Slack before and after
--------------------------

The worst slack (ps) over the eight sites of each port group in ``func``,
before the rebudget (section 4.2) and after it, is listed below. Setup is
taken at SS, and hold is the worse of SS and FF. Both runs time the same top
(flow of f8b7585, before its electrical ECO and not yet on the new core's
views), the first with the core signed off before the rebudget (9c02831), the
second with the core re-implemented for it (flow of 8198e11) and signed off
with the constraints of 731bd65 (*Run: core re-implemented for the rebudget*).

.. table:: Slack before and after the rebudget (ps)

   ==============  =========  ===============  ==============  ===========  ==========
   ports           direction  SS setup before  SS setup after  hold before  hold after
   ==============  =========  ===============  ==============  ===========  ==========
   ``evt_*``       input      65.9             146.9           71.0         37.3
   ``evt_credit``  output     451.3            451.3           8.0          8.3
   ``spk_credit``  input      314.6            342.3           43.0         30.4
   ``spk_*``       output     66.9             69.4            -3.0         -3.3
   ``cfg_*``       input      79.8             98.6            47.1         36.3
   ``cfg_*``       output     212.5            214.0           -8.4         -9.5
   ``rst_n``       input      232.7            205.9           84.1         46.3
   ``scan_in``     input      none             none            492.6        492.1
   ``scan_out``    output     none             none            555.3        553.6
   ==============  =========  ===============  ==============  ===========  ==========

Setup improved where the core's inputs had most room to give (``evt_*``,
+81 ps), and input hold fell where the new minimum delays let the core drop
its padding, staying above 30 ps. The ``cfg_*`` and ``spk_*`` outputs still miss
hold at FF by 9.5 ps and 3.3 ps. Their minimum delays are the top's measured
requirement with no margin, and the core meets them in its own sign-off. Where
the flat run differs has not been traced. In the flat run the outputs drive
the top's wires instead of the constraints' 10 fF, and the cores' clock pins
spread by 12 ps. The rebudget leaves that margin to the top, whose hold repair
on the new views has not run yet. Inside the cores the flat run gives +6.7 ps
of setup at SS and +3.7 ps of hold at FF, as the core's own sign-off does. The
top's own paths are unchanged (-70.5 ps setup at SS, -25.5 ps hold at FF).


5.3 Release 1.0
---------------

The flat run of release 1.0 (commit 405c4a2) uses the same budgets and the
same core at every site. Every port group meets setup and hold at SS and FF
in ``func`` and ``shift``, as listed below for ``func`` (*Run: release build
of the top and its sign-off*, section 4). The figures at each site are in
*Run: flat timing by site, release 1.0*.

.. table:: Worst slack over the eight sites on release 1.0 (ps)

   ==============  =========  ========  =======  ========  =======
   ports           direction  SS setup  SS hold  FF setup  FF hold
   ==============  =========  ========  =======  ========  =======
   ``evt_*``       input      246.1     92.6     501.5     6.2
   ``evt_credit``  output     382.2     60.2     580.0     41.1
   ``spk_credit``  input      399.8     173.5    622.8     51.3
   ``spk_*``       output     79.2      3.6      388.4     12.9
   ``cfg_*``       input      331.2     125.2    590.5     24.7
   ``cfg_*``       output     345.7     49.2     541.2     14.4
   ``rst_n``       input      189.5     145.1    474.9     33.1
   ==============  =========  ========  =======  ========  =======

The ``cfg_*`` and ``spk_*`` output hold misses of section 5.2 are gone on
this top, whose hold repair ran on the core's views. The top's own
paths still miss setup by 30.8 ps and hold by 13.1 ps at SS, so the flat
run does not close.
