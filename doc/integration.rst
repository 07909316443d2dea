.. ============================================================================
.. integration.rst
.. Integration notes of the SNN array block
.. ============================================================================

==============================
SNN array: integration notes
==============================

1 Outline
=========

``snn_array`` is a hard block in ASAP7 that holds eight placements of the
hardened core ``snn_core`` and the top's own logic in a vertical spine
between them. Release 1.0 (commit 405c4a2) is described here. The core is
signed off and the top is not (section 10), and each measured figure names
the run that made it.

The die is 455.868 x 562.41 um (*SNN array: specification*, section 11.5).
The cores, each 187.92 x 136.08 um, stand in two columns of four about an
80.028 um spine, the west column in R0 and the east column in MY, so that
every core's port edge faces the spine. Rows are numbered 1 (north) to 4
(south) at a pitch of 142.08 um, with 6.0 um channels between them, and
standard cell rows exist only in the spine (specification, section 10.2).

The ports sit on the two ends of the spine, within its 80.028 um width, in
the groups listed below (specification, sections 4.1 and 12.2). The budget
is the delay allowed outside the array, for input and output alike
(*SNN Array Timing Budgets*, section 3).

.. table:: Port groups

   ====================  ===============================  ====  =====  =====  ======================
   group                 ports                            pins  side   clock  budget
   ====================  ===============================  ====  =====  =====  ======================
   event input           ``evt_in_valid``,                306   south  clk    400 ps
                         ``evt_in_ready``,
                         ``evt_in_data[303:0]``
   spike output          ``spk_out_valid``,               306   south  clk    400 ps
                         ``spk_out_ready``,
                         ``spk_out_data[303:0]``
   core clock and reset  ``clk``, ``rst_n``               2     south  clk    400 ps (``rst_n``)
   AXI4-Lite             ``aclk``, ``aresetn``,           124   north  aclk   780 ps, ``aresetn``
                         ``s_axi_*``                                          400 ps
   scan                  ``scan_en``, ``scan_in[15:0]``,  33    north  both   4 ns in shift
                         ``scan_out[15:0]``
   ====================  ===============================  ====  =====  =====  ======================

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded by 10 fF (*SNN Array Timing Budgets*, section 1). The
chip's drivers and loads at the ports must be no weaker and no heavier than
that.

Signals route up to M7 and the supply up to M9, which are the
specification's routing limits for the top. M8 and M9 carry only the supply
mesh of section 5. Its straps lie 1.0 um apart, the kit's spacing for metal
of that width, so they leave no track for the chip's signals over the block.
The specification does not fix the layer of the top's pins, which is read
from the hand-off LEF.

2 Clocks
========

The array runs on ``clk`` at 889 ps (1.125 GHz) at the SS corner (0.63 V,
100 C). ``aclk`` is ``clk`` divided by two and runs only the AXI4-Lite
protocol logic. Both clocks are defined on their own ports with waveforms
that start at zero, so the constraints time every path between them as
synchronous over 889 ps. Each rising edge of ``aclk`` must be aligned to a
rising edge of ``clk`` within the clock tree's skew budget (specification,
sections 3.1 and 9). Signals cross between the clocks only as levels held
for at least two ``clk`` cycles, so either rising edge of ``clk`` in an
``aclk`` period may be the aligned one.

The clock controller must deliver the clocks listed below, which are what
the array's constraints assume at its clock ports.

.. table:: Clocks at the boundary

   ========================  ======================  =============================
   item                      ``clk``                 ``aclk``
   ========================  ======================  =============================
   period in ``func``        889 ps                  1,778 ps
   period in ``shift``       10 ns                   10 ns
   duty cycle                50%                     50%
   rising edge               at 0                    at 0, on a rising edge of
                                                     ``clk``
   setup uncertainty         27 ps                   27 ps
   hold uncertainty          8 ps                    8 ps
   source latency            none set                none set
   ========================  ======================  =============================

The uncertainty holds no separate jitter term. The period jitter of the
chip's clocks and any offset between the two clock ports are therefore
assumed to lie within 27 ps for setup and 8 ps for hold. Cells and nets carry
a 5% derate (0.95 early, 1.05 late), and the SRAMs 10% (section 9).

No clock latency is set at either port, and both clocks propagate through
the array's own trees. Every port budget counts from the mean arrival of its
clock at the array's registers, not from the clock port (*SNN Array Timing
Budgets*, section 2.1). The chip's clock at the flops that face the array's
ports must therefore be balanced to that arrival. On release 1.0, sign-off
puts the mean arrival of ``clk`` at the port registers 516.5 ps after the
port at SS, 407.1 ps at TT and 347.3 ps at FF, and that of ``aclk`` 514.9,
405.4 and 345.1 ps (*Run: release build of the top and its sign-off*,
section 3).

The hand-off holds one SDC for each level, mode and corner
(``snn_array_func_ss.sdc`` and so on). Each names the register clock pin
nearest the mean arrival of each clock at its corner as the
``-reference_pin`` of its port delays and propagates the clocks, so it
loads in any STA session with the hand-off netlist, Liberty and SPEF and
times the ports as sign-off did. The reference pin differs between
corners. The constraints under ``constraints/`` are the sign-off command's
form, which finds that pin through the command's own helper, and are not
handed off.

``make check-clock-tree`` on release 1.0 puts ``aclk`` 10.1 ps ahead of
``clk`` at SS and 7.8 ps ahead at FF at the crossing registers, against a
limit of 30 ps (same record, section 4).

3 Resets
========

Both resets are synchronous and active low, so each clock must run while its
reset is asserted. ``rst_n`` resets the whole core domain, and ``aresetn``
only the AXI4-Lite protocol logic. Each must be held for at least 4 cycles
of its own clock, which is 8 ``clk`` cycles for ``aresetn`` (specification,
sections 3.2 and 9).

``rst_n`` is registered once at the south edge and reaches every core-domain
register through pipelines of equal depth, so the whole core domain leaves
reset in one cycle, which the specification gives in section 3.2.
``evt_in_ready`` and ``spk_out_valid`` read low from the first cycle after a
``clk`` edge samples ``rst_n`` low. The AXI4-Lite ready outputs read low
from the first ``aclk`` cycle after an ``aclk`` edge samples it low. All of
them stay low until the core domain leaves reset. Weights and membranes are
never cleared by a reset.

The outcome of each reset asserted alone in mid-traffic is listed below
(specification, section 3.2, and *SNN array: interface*, section 8).

.. table:: Each reset alone

   ===================================================  ==============================  ==============================
   state                                                ``rst_n`` alone                 ``aresetn`` alone
   ===================================================  ==============================  ==============================
   packets in the ingress, spine, FIFOs and merge       discarded                       unchanged
   ``evt_in_ready`` and ``spk_out_valid``               low until the core domain       unchanged
                                                        leaves reset
   label table, descriptors and counters                cleared, every entry and layer  unchanged
                                                        disabled, input credits 4,
                                                        output credits 2
   AXI4-Lite ready outputs                              low until the core domain       low during reset, no response
                                                        leaves reset                    pending
   access handed to the core domain, not yet answered   answered with SLVERR            completes, so a write takes
                                                                                        effect, and its answer is
                                                                                        discarded
   access waiting behind one abandoned earlier          answered with SLVERR            dropped without effect
   next AXI4-Lite access                                taken when the port shows       taken as usual, and on the
                                                        ready                           abandoned access's channel
                                                                                        handed on once that access is
                                                                                        done, also for a top register
   ===================================================  ==============================  ==============================

The specification sets no order between the two resets or their releases.
At power-up both are asserted with both clocks running. An AXI4-Lite access
is taken only once ``aresetn`` is released and the core domain has left
reset, whichever comes later, and no event is taken before the core domain
has left reset. Every label-table entry and layer is then disabled, so no
packet is routed until software has written them, and weights and membranes
hold no defined value until they are written.

The design review covers these cases in rows R6, R7, S5 and P2, the last
with ``rst_n`` falling at odd and even ``clk`` edges, and lists each as
passing (*SNN array: design review*, sections 1 to 3). The four-state reset
simulation holds both resets low for 8 cycles from an all-X start, finds
every control output known, and has its first AXI4-Lite write and reads
answered OKAY (*Run: four-state reset and core scan shift simulations*,
section 1). That record ran on the RTL before the port registers, and
``make test`` runs the simulation again.

4 SoC fabric rules
==================

The chip must keep the rules listed below (specification, section 9, and
*SNN array: interface*, section 7).

- The fabric behind ``spk_out`` must accept spike packets without waiting
  for ``evt_in`` to move and without waiting for any AXI4-Lite response.
  Layers in different cores are joined through that fabric, and the array
  has no internal path from the merge back to the spine. A core access waits
  for an idle core, and a core in its fire sweep waits for ``spk_out``, so a
  fabric that holds ``spk_out_ready`` low until ``evt_in`` moves, or until a
  core access completes, can deadlock the loop (design review, rows R4 and
  S2).
- The array sends at most 8 x 35 spike packets and one marker per timestep,
  provided that the enabled layers of each core have disjoint output rows
  (specification, section 5.3). A fabric that stores one timestep for replay
  must hold 8 x 35 spike packets and one marker.
- A fabric that feeds ``spk_out`` back into ``evt_in`` must have room,
  without waiting for ``evt_in``, for 8 x 35 spike packets and one marker
  for each marker that it has sent on ``evt_in`` and not yet received on
  ``spk_out``. A loop fabric of one timestep's size that has sent several
  markers ahead can stop the loop for good.

Both streams follow the usual valid/ready rules, and the sender holds a
valid packet unchanged until it is taken. ``evt_in_ready`` is a flop and
never depends on ``evt_in_valid`` in the same cycle. Holding
``spk_out_ready`` low loses no packet. The array's marker (label 16'hFFFF)
leaves after every spike packet of the same timestep from all eight cores.
Packets from one core keep their order, and the order between cores is free
(*SNN array: interface*, sections 3.2 and 3.3).

5 Supply
========

The supply enters through bumps on M9. M8 (horizontal) and M9 (vertical)
carry a 1.8 um strap of each rail every 5.6 um over the whole die, each
covering 32% of the die for each rail, with a V8 array of 256 cuts at every
crossing of two straps of one rail. Over each core, M7 straps drop onto the
core's own M6 straps (specification, sections 11.3 and 11.4).

The bumps stand on a 50 um square grid for each rail, the VSS grid offset by
half a pitch in both directions, and the two grids together are centred on
the die. Each 16 um pad lands on every M9 strap of its rail under it, two or
three straps, which the drop analysis feeds at three points 6 um apart. The
bumps are listed below (specification, section 11.5), with the feed points
of the top's sign-off configuration.

.. table:: Bumps

   ====  =====  ==============  =================  =================  ===========
   rail  bumps  columns x rows  first bump (um)    last bump (um)     feed points
   ====  =====  ==============  =================  =================  ===========
   VDD   99     9 x 11          (15.43, 18.71)     (415.43, 518.71)   858
   VSS   99     9 x 11          (40.43, 43.71)     (440.43, 543.71)   825
   ====  =====  ==============  =================  =================  ===========

The current of each rail at 0.7 V is listed below (specification, section
11.2). It follows from the power of sign-off's workload on the first-pass
layouts (*Run: core sign-off after the second route*, *Run: first top
sign-off run*), and no run on the present layouts has renewed it.

.. table:: Supply current for each rail

   ==================  ==========  ============
   load                power (mW)  current (mA)
   ==================  ==========  ============
   one core            65.08       93.0
   eight cores         520.67      743.8
   top's own cells     5.95        8.5
   array               526.62      752.3
   one bump            \-          7.6
   ==================  ==========  ============

The specification's limit on static drop is 2.5% of the supply for each
rail, 17.5 mV at 0.7 V, shared between the levels because their drops add
(specification, section 11.6). The shares and the drops of release 1.0
are listed below (*Run: release build of the top and its sign-off*,
sections 3 and 4).

.. table:: Drop by level

   =====  ======  =======  ========================================
   level  share   mV       measured, VDD and VSS
   =====  ======  =======  ========================================
   core   0.4%    2.8      0.305% and 0.327% (2.1 and 2.3 mV)
   top    2.1%    14.7     1.985% and 1.950% (13.9 and 13.7 mV), at
                           ``u_core_0`` and ``u_core_7``
   both   2.5%    17.5     2.291% and 2.278% (``make check-ir-sum``)
   =====  ======  =======  ========================================

Both levels meet their shares and the sum. Sign-off joins each core's
current to the grid at its M6 pins (specification, section 11.7).

6 PLL keep-out
==============

The PLL keep-out is a 30 x 30 um square centred on the spine and on the
channel between rows 3 and 4 (specification, section 10.2). From the
floorplan of the specification, sections 10.2 and 12.4, its corners lie at
(212.934, 124.08) and (242.934, 154.08) um from the die's lower left corner. It carries a
placement blockage and routing blockages on M1 to M7, so the array places
no cell and routes no wire on those layers inside it. The M8 and M9 supply
mesh covers the whole die and runs over it.

The clock trunk's branch points between rows 3 and 4 move sideways past the
keep-out, and every clock cell stays at least 5 um clear of it
(specification, sections 12.2 and 12.4). The first routed top left one M4
spacing error between a clock net and the keep-out's routing blockage
(*Run: first top sign-off run*), which the 5 um rule answers (*Run: top
clock trunk with row taps, to global route*, section 5). The first detailed
route of the rebuilt top still left five metal spacing errors, at the
keep-out's blockage edges and along the trunk on M6 and M7 (*Run: top
routed on the freeze outline*, section 3). The top of release 1.0
routed with no router violation, and sign-off's routing and DRC checks
pass on it (*Run: release build of the top and its sign-off*, section 3).
The clearance of each clock cell from the keep-out has
not been measured on a routed top.

7 Scan
======

The top has sixteen chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k first
passes a share of the top's flops in the band of core row k/4, then a lockup
latch, then chain k%2 of ``u_core_(k/2)``, and ends on that core's own
lockup latch. The 112 ``aclk`` flops lead chain 0 behind a lockup latch of
their own. The lockup latches are open while the clock is low, so
``scan_out`` changes after the falling edge. Each scan flop has only an
inverting output, so data is inverted at every flop (*SNN array:
interface*, section 3.5).

In ``shift`` both clock ports carry a 10 ns (100 MHz) scan clock, and
every port of the top has 40% of the period, 4 ns, as input and output
delay (*SNN Array Timing Budgets*, sections 2.3 and 3). ``scan_en`` is one
of those ports. It is timed as a data input with a maximum delay of 4 ns
and a minimum of 0 ns after the mean register clock arrival, to every scan
flop's scan enable and every clock-gate test enable, and it must change
only in that window after a rising edge of ``clk``. It reaches them
through a buffer tree with no register on the way. In ``func`` it is held
at 0 and the scan inputs are ignored.

The routed tree delays from the port are listed below (``make
report-scan-en``, at SS the latest and at FF the earliest endpoint). The
top's figures count its own scan flops and clock gates; behind each core's
``scan_en`` pin the core's own tree adds the core's figures. In ``shift``
the worst setup slack is +5,303.9 ps at SS on the top and +5,240.5 ps on
the core, and the worst hold slack +51.4 ps and +20.6 ps at FF, against
the 4 ns budget.

.. table:: Routed scan_en tree

   =====  =========  ==================  ==================  ====================
   level  endpoints  delay at SS         delay at FF         run
   =====  =========  ==================  ==================  ====================
   core   6,029      123.8 to 527.7 ps   49.8 to 250.9 ps    *Run: core rebuilt
                                                             with scan enable
                                                             timed in shift*
   top    14,312     133.2 to 907.4 ps   73.9 to 494.7 ps    *Run: top port
                                                             register clocks on
                                                             the routed top*
   =====  =========  ==================  ==================  ====================

The chain lengths are listed below (*SNN array: interface*, section 3.5).
The array's scan shift simulation (``make check-scan-array``) ran on the
routed top of *Run: top port register clocks on the routed top*,
joined with the core's final netlist, and all sixteen chains shifted with
these lengths.

.. table:: Scan chain lengths

   =========================  ==========  ===========  ==========  =========
   chains                     top flops   core flops   total       inverted
   =========================  ==========  ===========  ==========  =========
   0                          987         2,986        3,973       yes
   1, 3, 5, 7, 9, 11, 13, 15  876         2,985        3,861       yes
   2, 4, 6, 8, 10, 12, 14     875         2,986        3,861       yes
   =========================  ==========  ===========  ==========  =========

8 Power by group
================

Power at TT on sign-off's workload (``test=workload``, ``clk`` at 889 ps and
``aclk`` at 1,778 ps) is listed below by group. The figures come from the
sign-off runs of release 1.0 (*Run: release build of the top and its
sign-off*, section 3).

.. table:: Power by group (mW)

   =====================  =======  =======  ==========  =============  =======
   level                  SRAM     clock    sequential  combinational  total
   =====================  =======  =======  ==========  =============  =======
   one core               56.85    3.19     2.60        2.60           65.24
   top's own cells        \-       5.30     1.23        1.60           8.13
   array (eight cores)    \-       \-       \-          \-             530.02
   =====================  =======  =======  ==========  =============  =======

The array's total adds the top's own cells to eight times the core's own
figure. Leakage, included above, is 1.40 mW in a core and 0.21 mW in the
top's cells. The SRAM figures rest on typical-only views and are estimates
(section 9).

9 Estimates
===========

The figures listed below rest on estimates or on abstract views and not on
the final layout.

.. table:: Figures that rest on estimates

   ===================================  ===========================================  ==============================
   figure                               rests on                                     source
   ===================================  ===========================================  ==============================
   SRAM timing at both levels           the kit's abstract SRAM models, whose        specification, section 7;
                                        Liberty is typical only, derated by 10%      *SNN Array Timing Budgets*,
                                        (0.90 early, 1.10 late) at every corner      section 1
   SRAM power in the drop analysis      1.8 mW for each ``fakeram_256x64`` and 2.4   specification, section 7
                                        mW for each ``fakeregfile_128x64``
   top timing and clock insertions      the core's abstract (LEF and slow, typical   *Run: first top sign-off
                                        and fast Liberty), which leaves out the      run*, section 4
                                        paths inside the cores
   timing across the core boundary      flat timing of the top before its            *SNN Array Timing Budgets*,
                                        electrical ECO, with the cores before and    sections 4 and 5
                                        after the rebudget
   supply current of section 5          sign-off's workload power on the             *Run: core sign-off after
                                        first-pass layouts                           the second route*; *Run:
                                                                                     first top sign-off run*
   ===================================  ===========================================  ==============================

The estimated worst drop lies in the east third of a core, under the
membrane SRAMs and the update logic next to the spine (``u_core_5`` on VDD,
``u_core_6`` on VSS), as section 11.6 of the specification gives it.

10 Status
=========

Release 1.0 is commit 405c4a2. ``make signoff`` ran at that commit from a
clean checkout (*Run: release build of the top and its sign-off*). The core
gives SIGNOFF PASS. The top gives SIGNOFF FAIL, with the misses listed
below, and every project check passes.

.. table:: Top sign-off misses of release 1.0

   ========================  ==================================================
   check                     figure
   ========================  ==================================================
   setup at SS               -29.8 ps at 104 endpoints (TNS -877 ps)
   hold at SS                -12.8 ps at 1 endpoint (``scan_in[3]``)
   hold at FF                -8.5 ps at 96 endpoints (TNS -294 ps)
   slew                      14 pins over 320 ps at SS (worst 380.8 ps), 1 at TT
                             and FF
   port register skew        60.8 ps at SS (7 of 935) and 47.6 ps at TT (1),
                             against 44.45 ps
   ========================  ==================================================

Capacitance, clock pin slew, IR drop, routing, DRC on the deck's 525
windows, LVS and power pass. Flat timing meets setup and hold at every
group of core ports at SS and FF in both modes, and misses only on the
top's own paths above.
