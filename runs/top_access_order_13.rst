.. ============================================================================
.. top_access_order_13.rst
.. Run record: top laid out on the access order fix and scan enable timing
.. ============================================================================

==========================================================================
Run: top laid out on the access order fix and scan enable timing
==========================================================================

``make top-gds`` started at 19:56 on the routed core of *Run: core rebuilt
with scan enable timed in shift*, with the RTL, constraints and flow of
commit ad9c38e (the access order fix in ``array_regs``, ``scan_en`` timed in
shift, its setup bounded by the shift budget in the layout constraints from
the tree on, and the core insertion taken from the views). Every top stage
ran on 4 threads. The run reached the clock tree stage's hold repair and was
stopped there at the end of the session, so the top has not been routed or
signed off on these changes.

1 Abstract and synthesis
========================

The views session wrote the core's mean register arrival with an ideal
edge at the clock pin: 237.7 ps at SS, 184.7 ps at TT and 155.3 ps at FF.
Synthesis replaced 14,120 flops by scan flops, 2 more than on the RTL of
*Run: top rebuilt with the skid entry*, which are the two request flops
of the access order fix. Placement left the design at 83% utilization.

2 Clock tree
============

The balance targets the cores' registers at 556.8 ps at SS, after 3 delay
cells ahead of every core driver. Before the balance the top's registers
next to the cores of row 3 were 34 to 36 ps early against them at SS::

    tree: u_core_4 1010 top registers, slow pin 237.7, inside 475.4, top 441.5, offset +33.9 ps, fast pin 182.8, inside 338.1, top 295.5, offset +42.6 ps
    top_clock_balance: balanced 14024 registers, leaf means 540.0 to 620.4 ps, mean 561.6 ps
    top_clock_balance: port registers pass2    1044, worst offset +37.6 ps, 16 outside 20 ps

The stage's figures ahead of its own repair are listed below.

.. table:: Top clock tree stage before repair

   ==========================  ===========  ===========  ===========
   step                        setup SS     hold SS      hold FF
   ==========================  ===========  ===========  ===========
   tree and balance            -166.9 ps    -68.4 ps     -63.1 ps
   useful skew (119 cells)     -132.3 ps    -184.3 ps    -138.9 ps
   ==========================  ===========  ===========  ===========

Register clock insertion at SS is 561.6 ps on the mean, 539.2 to 620.5 ps
(skew 81.4 ps over 14,024 registers), with no register clock pin over
60 ps of slew.

Setup repair ended at -63.3 ps on ``u_axi/s_axi_awready`` (TNS -5,901
ps), where it had stood from its first iterations, on a path from ``rst_n``, whose input delay counts
from ``clk``'s mean arrival, into an ``aclk`` ready flop at the north end
of the spine. ``rst_n`` enters at the south end. The path was not read in
full.

Useful skew delayed the leaves of the label table's read gate and of S1 by
six delay cells each, which set the stage's hold repair at -162.3 ps on
shift paths into S1 (``u_ingress/s1_next[0]/SI``) and later on S0 to S1
paths (``u_ingress/s1_care``). The repair had added about 9,100 hold
buffers and stood at -14.3 ps when the run was stopped.

3 Trial on the core's clock tree database
=========================================

Before the routed core existed, a trial top was built to the clock tree on
the core's ``4_cts`` abstract. That abstract's insertion, on placement
estimates, is 182.1 ps at SS, far below the routed core's, so the balance
put 7 delay cells ahead of every core driver. After its repair the trial
read -105.5 ps of setup and -48.6 ps of hold at SS, with 9,039 hold
buffers (3,923 of them for skew) and 58,962 cells. Its figures rest on the
wrong core insertion and decided nothing beyond the cause above, which it
showed first: the lookup from S0 into S1 (``u_ingress/s1_next[7]``).

4 Not done
==========

Global and detailed routing, the ECO stages, sign-off, flat timing, the
top's hand-off SDC views, the top's part of ``make report-scan-en``, the
scan shift simulation of the array and the layout picture of this top.
