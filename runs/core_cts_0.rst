.. ============================================================================
.. core_cts_0.rst
.. Run record: first clock tree trial of the core
.. ============================================================================

=======================================
Run: first clock tree trial of the core
=======================================

A trial of ORFS's ``do-cts`` ran outside the stage stamps on the placed core
of the RTL of commit 56dca38, with the SRAM clock hooks and the SDC sourced
again after the tree. It failed, and decided what the next clock tree run
must change.

1 What failed
=============

Setup repair after the tree reached -35.8 ps at SS. Hold repair then
stopped::

    [ERROR RSZ-0060] Max buffer count reached.
    Error: cts.tcl, 90 RSZ-0060

It had inserted 9,794 buffers. Before repair about 3,500 endpoints missed
hold, most of them scan ``SI`` pins, flop ``D`` pins, SRAM ``wd_in`` pins and
``SE`` pins.

2 Diagnosis
===========

The stock tree put the 59 clock gates on a tree of their own, and the skew
at the registers was 272 ps. The SRAM clock pins arrived at 397 to 521 ps
against a mean register arrival of 357 ps at SS, so every SRAM input path
needed hold padding. The ``SE`` pins were padded because the flow SDC timed
``scan_en`` as a clocked input with a hold check.

3 Fixes for the next run
========================

- Each SRAM clock pin gets its own buffer on the register tree after the
  tree is built (``post_cts.tcl``).
- The flow SDC has ``set_false_path -hold -from scan_en``, with its reason,
  because sign-off holds ``scan_en`` by case analysis in each mode.
- Tree buffers and clock wire resistance on M5, and the balance of gated
  against free branches, are still to be set.

4 Not checked
=============

No routing, no FF-corner hold after repair, no sign-off check.
