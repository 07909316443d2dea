.. ============================================================================
.. synthesis_1.rst
.. Run record: first synthesis of both levels
.. ============================================================================

===================================
Run: first synthesis of both levels
===================================

The core was synthesized by ``make core-synth`` (ORFS, Yosys with
``read_slang``, SS libraries, LVT and RVT, hierarchical so that cells keep
their unit's name) on the RTL of commit 56dca38, which is unchanged in RTL up
to 962121a. The top was counted by Yosys ``synth`` with the cores and clock
gates as black boxes.

1 Core cells by unit
====================

The core maps to 41,899 cells, as listed below (``core_report.tcl`` on
``1_synth.odb``). The plan's estimate was 29,000, and the limit is 58,000.

.. table:: Core cells at synthesis, LANES = 4

   =============================  =======
   unit                           cells
   =============================  =======
   ``lane_multiplier`` (4)        15,720
   ``weight_bank`` (4)               988
   ``layer_regs``                  5,963
   ``fire_sweep``                  4,461
   ``evt_fifo``                    4,292
   ``spike_packer``                3,689
   ``membrane_update``             2,588
   ``lane_adder``                  2,533
   ``spike_scanner``               1,124
   ``fetch_sequencer``               533
   core level                          8
   total                          41,899
   =============================  =======

Standard cells take 5,382 um2 and the ten SRAMs 6,180 um2. At 53%
utilization and 1.4:1 this gives a core of 174.96 x 125.28 um, which the
floorplan rounds to a 177.12 x 125.28 um core area on the 2.16 um grid of
rows, sites and SRAM pins, inside a 181.44 x 129.6 um die.

2 Choice of LANES
=================

``LANES`` stays at 4. The locked goal of 30.4 synaptic updates per cycle per
core is 95% of 32, and a core applies at most ``8 x LANES`` updates a cycle,
so 2 lanes (16) cannot meet it. Two lanes would have removed about 8,400
cells (two multipliers, two weight banks and part of the adder), bringing the
core to about 33,500, nearer the planned 29,000, at half the throughput. The
count stays 45% over the estimate. The multipliers are 38% of it, and the
FIFO, packer and descriptor logic come from the 304-bit packet width, so no
function can be dropped to reach the estimate.

3 Top cells by unit
===================

The top's own logic counts 32,639 generic Yosys cells with 13,827 flops and
183 clock gates, against the plan's 18,000 (R13 of the design review
estimated 22,000 to 24,000). The label table holds 3,712 flops of entries and
a 64-way ternary compare, and the merge 6,152 flops of buffers and node
registers. The mapped count of the top is in the run record *Top placement*.

.. table:: Top generic cells at synthesis

   ====================  ========  ========  ===========
   unit                  cells     flops     clock gates
   ====================  ========  ========  ===========
   ``label_table``       15,281    3,778     130
   ``spike_merge``       11,580    6,152     20
   ``spine_broadcast``   3,582     2,819     21
   ``array_regs``        1,108     266       7
   ``event_ingress``     934       700       2
   ``axi_lite_slave``    146       112       3
   total                 32,639    13,827    183
   ====================  ========  ========  ===========

4 Not checked
=============

Synthesis slack is not a sign-off figure: it uses ideal clocks and no wires.
The Vt mix at synthesis is 39.1% LVT, 60.9% RVT and no SLVT.
