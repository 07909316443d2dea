.. ============================================================================
.. top_early_views_5.rst
.. Run record: top on the core's clock-tree views
.. ============================================================================

===========================================
Run: top on the core's clock-tree views
===========================================

To start the top an hour before the core was routed, ``make top-grt`` ran
with ``TOP_ABSTRACT_SOURCE=4_cts``, so that the core's LEF and timing views
were written from the core's clock-tree database (commit 0d01716, core flow
of faf8de8 with the grid of e8ae6a9). Synthesis, floorplan and placement
completed on 4 threads. The clock-tree stage stopped in hold repair:

::

    [INFO RSZ-0046] Found 8071 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11141 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its worst endpoint, ``u_spine/g_answer_row[3].err``, stayed at -55.0 ps from
the first hundred buffers on. It is fed by the ``cfg_err`` output of the
cores in row 3.

1 Cause
=======

The top's clock balance places the top's registers against the routed
core's insertion (``SNN_CORE_CLOCK_LATENCY``), while its timing repair
reads the core's views. The views written from the clock-tree database
carry a much shorter clock path and so an earlier clock-to-output and a
smaller hold requirement at every port, as the comparison below shows
(Liberty of both views, the FF view unless noted, in ps). Every core output
into the top then missed hold by about the difference, and the repair
padded them until it ran out of buffers.

.. table:: Core views from the clock-tree and the routed database

   ===========================================  ===============  =============
   arc                                          clock tree view  routed view
   ===========================================  ===============  =============
   ``clk`` clock tree path, max rise            137.4            193.1
   ``clk`` clock tree path, max rise at SS      214.0            278.5
   ``spk_data`` clock-to-output, least          178.3            202.1
   ``cfg_err`` clock-to-output, least           190.2            211.8
   ``evt_data`` hold requirement, least         18.9             64.6
   ``evt_data`` setup requirement, largest      -5.1             -47.3
   ===========================================  ===============  =============

The tree stage of the same top on the routed core's views, started
afterwards, shows the difference before any repair:

.. table:: Timing after the tree, before repair

   ============================  ===============  =============
   figure                        clock tree view  routed view
   ============================  ===============  =============
   setup WNS at SS (ps)          -400.2           -162.2
   hold WNS / TNS at FF (ps)     -78.4 / -91,683  -78.4 / -34,205
   hold WNS / TNS at SS (ps)     -90.7 / -39,981  -92.4 / -15,199
   insertion at SS (ps)          582.7            554.8
   ============================  ===============  =============

2 Fix
=====

The top is laid out on the routed core's views only. When the core changes
after the top has been laid out (an ECO or the rebudget), the top keeps a
copy of the core it was laid out on and is brought onto the new views by
the views ECO on its routed database (``make top-views-eco``), and its GDS
merges the new core.

3 What held
===========

The tree of this run confirmed the fix of 0d01716 for the merge's clock
gates: no register clock pin passed 60 ps at SS (worst 38.5 ps), where the
previous top had 11 to 13. ``aclk`` came within 21.1 ps of ``clk`` at the
crossing registers at SS and 30.5 ps at FF, against the 30 ps of design
review R9.
