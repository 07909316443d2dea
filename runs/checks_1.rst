.. ============================================================================
.. checks_1.rst
.. Run record: four-state reset and core scan shift simulations
.. ============================================================================

===========================================================
Run: four-state reset and core scan shift simulations
===========================================================

Two project checks that the sign-off command does not make were run with
``make check-reset-x`` and ``make check-scan-core``, and each was seen to
fail on its bad inputs (``make test-check-reset-x`` and ``make
test-check-scan-core``). The RTL is that of commit 962121a, and the scan
netlist was written from the placed core of the run *Core placement*.

1 Four-state reset (R7)
=======================

Icarus 13 simulates each level's RTL from an all-X start, holds the resets
low for 8 cycles and checks every control output for X or Z in each cycle
after the reset has acted, then makes one configuration write and read.

.. table:: Four-state reset simulation

   ==========  ================================  ==========  ===========================
   level       outputs checked                   cycles      result
   ==========  ================================  ==========  ===========================
   core        evt_credit, spk_valid,            237         pass, cfg write and read
               spk_marker, cfg_ack, cfg_err,                 answered known
               cfg_rdata
   array       evt_in_ready, spk_out_valid,      276 (clk),  pass, AXI write and reads
               the AXI ready, valid and resp     280 (aclk)  answered OKAY
   ==========  ================================  ==========  ===========================

The bad inputs are copies of one unit made by ``sed``: the output FIFO
count of ``spike_packer`` without its reset (the core fails from cycle 10
with ``spk_valid is x``) and ``s_axi_bvalid`` without its reset (the array
fails from cycle 5).

2 Core scan shift (R8)
======================

The netlist of ``3_place.odb`` is simulated in Icarus with the kit's cell
models (LVT and SLVT cells mapped to the RVT models, whose logic is the
same) and ``scan_en`` held at 1. Chain 0 holds 2,986 flops and chain 1
2,985, each ending in its lockup latch, and all 5,971 scan flops lie on
exactly one chain. A pseudo-random pattern shifted for 6,036 edges at 10 ns
came out of each ``scan_out`` after exactly the traced length, with no
mismatch in 3,050 and 3,051 compared bits, and all 58 clock gates passed the
clock in every sample. The run took 556 s and 684 MB. The same check passed
on a copy of the clock-tree database (51,961 instances).

The bad netlists are the same netlist with the ``SI`` nets of two scan flops
swapped (the trace refuses it), with one scan flop's ``SE`` tied low (chain 1
mismatches from edge 2,986) and with one clock gate's ``SE`` tied low (the
gate check fails after 11 edges).

3 Not checked
=============

The top's sixteen chains do not exist yet, so the top's scan shift was not
simulated. The flow names each lockup latch and its output net alike
(``scan_lockup_k``), which ``write_verilog`` prints as a double declaration;
the check renames the instances in its own copy of the netlist, and the flow
is to give the net another name. The scan check is not in CI, because it
takes about ten minutes; the reset check is.
