.. ============================================================================
.. snn_core_rebuild_8.rst
.. Run record: core rebuilt from an empty build
.. ============================================================================

=============================================
Run: core rebuilt from an empty build
=============================================

The build folder was empty at the start, so ``make core-gds`` and then
``make signoff`` rebuilt the core from its RTL with the flow of 87a7cbc.
That commit bars the flow's cells during the electrical ECO's slew repair
and frees only the hold cells for its hold repair. Every other input of
the core is that of 731bd65. Nothing of the core's stages has changed
since, up to cc3a10b. All stages ran on 8 threads.

1 Stages
========

The stages and their slack, as the flow reads it, are listed below.

.. table:: Core stages, flow's figures

   ==================  ========  ===============  ===============
   stage               minutes   setup SS (ps)    hold FF (ps)
   ==================  ========  ===============  ===============
   synthesis           1         \-               \-
   floorplan           2         \-               \-
   placement           6         \-               \-
   clock tree          6         -32.3            +9.5
   global route        8         -1.4             +9.6
   detailed route      42        -1.9 extracted   +6.2
   ECO                 54        +5.0             +6.2
   final and GDS       6         +5.1             +6.1
   ==================  ========  ===============  ===============

The timing ECO moved 108 cells to SLVT. The electrical ECO moved one
register clock pin off a branch net (94.1 ps of slew, 17.4 um to its new
leaf) and found no data net over the slew margin. Its route of the two
changed nets stopped twice on pins without an access point, and the retry,
which routes every net of the named cells again, ended after 64 iterations
with 721 router violations (719 metal spacing on M1 and M2, one short, one
cut spacing). As in *Run: core re-implemented for the rebudget*, these are
mostly clock nets under the tree's double-spacing rule, and sign-off's
routing check, which holds such nets to the LEF's spacing, counts 0. The
short was not looked at on its own.

The result has 46,590 cells, 52.4% utilization, 4.3% SLVT and 1,550 hold
buffers. Clock insertion is 266.2 ps at SS and 165.4 ps at FF (skew 81.9
and 67.3 ps over 5,973 registers).

2 Sign-off
==========

``signoff run signoff/snn_core.toml -j 8`` (``build/signoff/snn_core``,
eight minutes) gave SIGNOFF PASS, 29 checks passing::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  routing      6 of 6 items passed, 273 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  drc          3 of 3 items passed, 482 s
    figures: ... power_mw=65.236 period_ns=0.889 setup_slack_ns=0.005795 hold_slack_ns=0.006324
    SIGNOFF PASS snn_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt core is compared below with the core signed off before.

.. table:: Core sign-off before and after the rebuild

   ==================  ============================  ============================
   figure              core of 8198e11 and 731bd65   rebuilt (flow of 87a7cbc)
   ==================  ============================  ============================
   setup at SS         +6.0 ps                       +5.8 ps
   hold, worst         +3.7 ps at FF                 +6.3 ps
   cells               46,535                        46,590
   utilization         52.3%                         52.4%
   IR drop VDD / VSS   0.270% / 0.342%               0.305% / 0.327%
   power (TT)          65.2 mW                       65.236 mW
   ==================  ============================  ============================

Power by group was summed from sign-off's instance table
(``power/instances.tsv``). Clock tree cells and clock gates take 3.19 mW,
sequential cells 2.60 mW and combinational cells 2.60 mW. The SRAMs take
the remaining 56.85 mW of the 65.24 mW total, because their power comes
from the configuration's macro figures rather than from the instance table.

The routed picture is ``runs/snn_core_route.png``.

3 Project checks on the core
============================

Two of the project's checks were run on this core by hand, beside the
top's stages. Their results are listed below.

.. table:: Core checks

   =====================  ======  ===================================================
   check                  result  figures
   =====================  ======  ===================================================
   check-utilization      pass    52.37% (at most 65%, 53 +/- 2 points at freeze)
   check-scan-core        pass    chains of 2,986 and 2,985 flops, 0 mismatches,
                                  58 clock gates shifted; mission mode 400 cycles,
                                  6,613 state bits and 343 outputs equal each cycle
                                  with ``scan_in`` held at 0 and random (368 ones)
   =====================  ======  ===================================================

The check reported 400 of the state bits still unknown at the end of the
400 mission-mode cycles. They were traced afterwards with a probed copy of
the bench, outside the project's scripts, on the same netlist. All of them
are unknown from power-up in both copies at every cycle. 256 bits are the
read registers of the four upper weight SRAMs
(``lane[*].u_weight_bank/u_sram_1``), which the workload never enables.
The other 144 are slices 1 and 2 of ``u_spike_packer`` (values and fired
flags), which have no reset and stay unwritten because layer 0 uses one
row per group. An RTL simulation with the same stimulus leaves the same
registers unknown and gives the same outputs at every cycle.

The bench compares the two netlist copies with ``!==``, so a bit that is
unknown in both counts as equal, and the count of unknown bits is printed
but not judged. These registers are therefore not exercised, and a path
from ``scan_in`` into them would show only where it made a bit known in
one copy. This is a weakness of the check and is listed in the README.

4 Closing ECO procedures tried on this core
===========================================

The top's closing ECO was changed to swap threshold voltages on extracted
parasitics before it moves any wire. Its procedures and its judge were
first run on this core's routed database (``5_route_raw.odb`` with the
ECO's extracted SPEF), in scratch sessions that wrote nothing back.

- The hold swap procedure crashed (signal 11 in ``PathExpanded::expand``)
  when it asked for a pin's setup slack while it still held path ends from
  the hold search. It now expands every path before asking for any slack.
- After the first batch of swaps, the worst setup slack read -1,065.7 ps
  (TNS -68,809.9 ps), while ``report_checks`` gave -5.9 ps as the worst
  path and 9 endpoints failed. The incremental update had left required
  times stale after ``swapMaster``. With ``sta::delays_invalid`` after each
  batch the figures agree. The same call was added after the timing ECO's
  useful skew, ahead of its hold repair.
- With that, the SLVT swaps took setup from -1.9 to +10.3 ps at SS (362
  cells) and the hold swaps made 61 one-step moves to slower cells without
  setup loss. Hold at FF stayed at +5.4 ps, because the worst hold paths
  have no cell with 30 ps of setup slack to spare.
- The judge counted every register clock pin over the 60 ps limit at
  first, because it converted a slew already in picoseconds. It now counts
  1 on this core.
