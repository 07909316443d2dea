.. ============================================================================
.. top_skid_12.rst
.. Run record: top rebuilt with the skid entry
.. ============================================================================

=========================================
Run: top rebuilt with the skid entry
=========================================

This record covers the first top build on the RTL in which S0 takes
``evt_in`` itself (design review, section 4), with the first changes made
for the top's closure at the causes named in ``signoff/pending``. The build
folder started empty. The core was built first, the top's synthesis and
placement on a placeholder core view served as trials, and the top was then
built on the routed core to the clock tree and global routing. All top
stages ran on 4 threads and the core on 8.

1 Core
======

``make core-gds`` at commit 84f7cea, from an empty build folder, took 2 h
15 min. Its final report gives the same figures as *Run: core rebuilt from
an empty build*: setup +5.1 ps at SS, hold +6.1 ps at FF, 46,590 cells,
4.3% SLVT, 1,550 hold buffers and 52.4% utilization, with clock insertion
266.2 ps at SS (skew 81.9 ps) and 165.4 ps at FF (67.3 ps)::

    final: slow setup WNS     5.1 ps TNS       0.0 ps, hold WNS    19.5 ps TNS       0.0 ps
    final: fast setup WNS    93.5 ps TNS       0.0 ps, hold WNS     6.1 ps TNS       0.0 ps
    final: 46590 cells, 4.3% SLVT, 1550 hold buffers, cell area 6365.9 um2, utilization 52.4%

The checksums of release 1.0's core files were not kept, so the files
cannot be compared with that build. Those of this build are listed below
(SHA-256, first 16 digits), so that later builds can be compared with it.

.. table:: Core files of this build

   ==========================  ================
   file                        SHA-256
   ==========================  ================
   ``6_final.odb``             2dcb4fe35b147b67
   ``6_final.gds``             822953d5ef81dbe7
   ``6_final.def``             a861ebee377d34b4
   ``6_final.spef``            3b63f023d800ea9e
   ``snn_core.lef`` (view)     8ece0d22ed811ea0
   ``snn_core_slow.lib``       d2041dcdd600c31f
   ``snn_core_typical.lib``    8423cf1060800290
   ``snn_core_fast.lib``       113b5ecd15f9ca20
   ==========================  ================

2 Synthesis
===========

The top was synthesized at commit 84f7cea (release 1.0's RTL) and on the
new RTL, both on the placeholder core view, whose ports are those of the
core. The skid entry takes 308 flops and 321 cells out of
``event_ingress``. ``spike_merge``, whose RTL did not change, came out 295
cells larger. This was not traced.

.. table:: Top cells and flops by unit, before and after

   =================  ==============  ==============  ==============  ==============
   unit               cells, 1.0      flops, 1.0      cells, new      flops, new
   =================  ==============  ==============  ==============  ==============
   ``u_axi``          298             112             298             112
   ``u_ingress``      3,269           1,298           2,948           990
   ``u_label_table``  12,771          3,778           12,771          3,778
   ``u_merge``        18,049          6,153           18,344          6,153
   ``u_regs``         1,413           266             1,413           266
   ``u_spine``        5,796           2,819           5,796           2,819
   total              41,596          14,426          41,570          14,118
   =================  ==============  ==============  ==============  ==============

3 Placement
===========

3.1 Trials on the placeholder view
----------------------------------

The first placement on the new RTL left the ``spk_out`` data registers 84
to 167 um up the spine from their pins (median 98 um), S0 and the skid
entry 65 to 318 um up (median 89 um and 75 um), and their clock gates 218
to 247 um from their registers, while the spine's south 60 um held only
135 um2 of cells. ``spk_out_ready`` reached its registers through a NOR
gate and a resizer tree of 20 buffers on 594 loads.

A second trial set both banks out beside their pins ahead of global
placement. S0 then launched the label lookup across 100 um more wire
(``u_ingress/place14952``, 159 ps), and the lookup into S1 missed by 128
ps at placement with ideal clocks, against 30 ps with S0 where the placer
had put it. ``s0_valid`` in the grid missed by 134 ps from
``evt_in_valid``, because its next-state logic stayed beside S1. The third
trial, which was kept, sets out only the ``spk_out`` data bank, and moves
the S0 and skid gates to the centre of their registers after global
placement.

3.2 Top on the routed core (flow of commit 957de89)
---------------------------------------------------

The ``spk_out`` bank lies at 2 to 14 um from the south edge under its pins,
and the S0 and skid gates moved 218 and 229 um to their registers. The
planned tree on the gate behind ``spk_out_ready`` has 32 leaves and 8
middle buffers on 594 loads::

    top_place_repair: u_merge/_15008_, 20 buffers removed, 594 loads on 32 leaves and 8 middle buffers, root at (230.3, 66.5) um

Setup at placement, SS, ideal clocks (``3_top_report.rpt``)::

    slow setup: WNS -45.3 ps, TNS -957.0 ps
    u_core_6                  1        -45.3
    u_ingress                22        -29.6
    u_label_table            31        -26.7
    u_merge                  42        -11.2

The two worst are ``scan_en`` into the southern cores, which the flow
leaves untimed from the tree on. Release 1.0's RTL and flow (commit
84f7cea), placed in a worktree on the same core view, are listed beside it.

.. table:: Placed top before and after, SS, ideal clocks

   ==========================  ==============  ==============
   figure                      1.0 (84f7cea)   new (957de89)
   ==========================  ==============  ==============
   cells                       44,837          45,030
   flops                       14,443          14,135
   cell area (um2)             8,196           8,062
   WNS (ps)                    -50.9           -45.3
   TNS (ps)                    -388            -957
   worst in ``u_ingress``      -24.4           -29.6
   worst in ``u_label_table``  -20.1           -26.7
   worst in ``u_merge``        met             -11.2
   ==========================  ==============  ==============

The ``u_merge`` misses are from its pair valids into the ``spk_out`` data
registers, which now sit at the south edge.

4 Clock tree
============

The balance brought the port registers near the mean register arrival::

    top_clock_balance: port registers tree     1046, worst offset -63.1 ps, 10 outside 20 ps
    top_clock_balance: port pass 1, 4 delay cells ahead of 2 early port leaves
    top_clock_balance: port registers pass1    1046, worst offset +21.0 ps, 2 outside 20 ps

No port register pin could be moved up a tree builder's buffer without
moving further from the mean. Seven non-port gates still went to an early
tap.

After repair the stage reads setup -111.4 ps at SS (TNS -7,610 ps) and hold
+10.5 ps at SS and +8.3 ps at FF, with 54,560 cells, 19.8% SLVT, 5,693 hold
buffers and clock skew 78.2 ps at SS over 14,022 registers. ``aclk``
against ``clk`` is -8.3 ps at SS and +2.4 ps at FF. On the release build's
flow the same stage read -42.9 ps.

The worst paths are the label lookup from S0 into S1, the issue mask and
the read registers. S0 is now a port register and is held near the mean.
The capture registers' gate ``u_s1_gate`` hangs from row 3's early tap. In
a session that loaded the tree stage's database with the clock wire RC of
M7, S0's clock arrives at 611.9 ps (late) on the worst path and the
capture register's at 512.1 ps (early), 100 ps apart::

     28.0  454.7 ^ u_ingress/u_s0_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
      1.1  611.9 ^ u_ingress/s0_data[13]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     30.9 1090.4 ^ clock_row_3_early/Y (BUFx12f_ASAP7_75t_SL)
      0.5 1401.1 ^ u_ingress/issue_mask[5]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
    -111.4   slack (VIOLATED)

Global routing on this tree stage had no overflow on any layer (21.8% of
the resources used) and read setup -163.1 ps at SS ahead of its own repair,
at 141 endpoints. The stage was stopped in that repair, since the tree was
to change.

4.1 Useful skew at the tree
---------------------------

The release build reached this path's capture by useful skew in its
electrical ECO, after routing. The tree stage now applies the same useful
skew ahead of its repair, with port registers kept at the mean (commit
2a8772b). Its first run stopped with STA-0511, because the data pins of a
register were looked up by name and none matched. They are now taken from
the register's cell.

The second run, with each chain bounded by the hold of the paths that the
register captures, inserted 7 cells and left setup where it was, because
hold before repair is negative at nearly every such register::

    tree: slow setup WNS  -127.2 ps TNS  -14252.4 ps, hold WNS   -76.7 ps TNS  -15851.8 ps
    tree_skew: useful skew at 133 registers under 0 ps, 122 without room, 122 held back by hold, 7 cells
    tree_skew: slow setup WNS  -127.2 ps TNS  -14006.0 ps, hold WNS   -76.7 ps TNS  -15851.8 ps

At the tree stage the hold repair of the same step follows, so there the
hold of the captured paths no longer bounds a chain. The ECO on the routed
database keeps the bound, because the hold repair there left the shift
paths behind the skew cells over on the release build.

With that bound lifted (third run), 162 cells went ahead of 123
registers. Setup TNS fell from -14,252 to -6,125 ps before repair, but the
worst endpoint stayed at -127.2 ps, because 10 registers, the worst among
them, had no room on the paths that they launch. Hold before repair fell to
-135.2 ps at SS and -96.0 ps at FF::

    tree_skew: useful skew at 133 registers under 0 ps, 10 without room, 0 held back by hold, 162 cells
    tree_skew: slow setup WNS  -127.2 ps TNS   -6125.0 ps, hold WNS  -135.2 ps TNS  -20171.1 ps
    tree_skew: fast setup WNS    49.1 ps TNS       0.0 ps, hold WNS   -96.0 ps TNS  -31468.4 ps

The run was stopped in its repair when the session ended, so its repaired
figures were not read. The next step is at the cause of the worst
endpoint: the lookup's capture gate on the early tap, and the paths that
its registers launch.


5 Scan shift
============

``make check-scan-array`` ran on the tree stage's database above (the
stage of the first tree, without useful skew), joined with the routed
core's netlist, and passed. All sixteen chains shifted their pattern
through, with 61,886 flops on the chains and as many in the netlists
(14,118 at the top and 5,971 in each core)::

    scan_shift_array: 8010 edges shifted, 61886 flops on the chains, 61886 in the netlists
    scan_shift_array:     0   3973 inv         3973 inv
    scan_shift_array:     1   3860 non         3860 non
    scan_shift_array:     2   3861 inv         3861 inv
    scan_shift_array: PASS

The lengths of all chains are in the port datasheet (section 3.5).

6 Not run
=========

The top was not routed on this RTL, so no ECO, sign-off, flat timing or
hand-off ran on it. The slew pins of release 1.0 (``snn_array:electrical``)
were not looked at on this build, the spread of the top's register clocks
has no target in the specification yet, and the closing ECO's new choice
was only run on the release build's figures. Two port registers stayed
just outside the 20 ps window (worst +21.0 ps), inside sign-off's 44.45 ps.
