.. ============================================================================
.. design_review.rst
.. Failure cases, fixes and their tests
.. ============================================================================

==========================
SNN array: design review
==========================

1 Architecture cases
====================

The architecture in its first form had the fourteen failing cases listed
below. Each row gives the failing case, its severity, the fix adopted or the
reason for none, and the run that covers it. Bench runs are named by testbench
(``snn_array_tb`` or ``snn_core_tb``) and test, and flow runs by what they
produce. The result column gives the outcome of the latest recorded run.
R13, which asks for figures rather than a verdict, reads measured.

.. table:: Architecture cases

   ===  ========  ============================================  ========================================  ========================================  ========
   row  severity  failing case                                  fix                                       coverage                                  result
   ===  ========  ============================================  ========================================  ========================================  ========
   R1   High      With the timestep barrier only at the merge   Every 2:1 node keeps the barrier, and     ``snn_array_tb`` ``test=barrier``, with   pass
                  inputs, the output marker can overtake spike  the markers it absorbs return their       one core's last spike in the cycle
                  packets still inside the tree. When core 7    credits.                                  before its marker, with and without
                  sends its last spike in cycle c and its                                                 backpressure on ``spk_out``. The model
                  marker in c+1 while the other seven markers                                             checks timestep order on every
                  are held, the marker leaves at c+2 with the                                             ``snn_array_tb`` run.
                  spike still in a row-pair node, and under
                  backpressure up to nine packets are
                  overtaken.
   R2   High      An exact-match label table needs an entry     Ternary match with a care mask. The next  ``snn_array_tb`` ``test=routing``, with   pass
                  for each source group, so it cannot route     label takes the cared bits from the       a multi-group layer routed through one
                  the array's own traffic. Eight cores of 128   entry and the others from the incoming    entry, a miss and a label matched by two
                  groups, or a 128x128 camera of 512 groups,    label, and the lowest matching index      entries.
                  overflow the 64 entries.                      wins.
   R3   High      The IR-drop split does not close. The SRAMs   The limit is split into 0.4% for the      IR drop at both levels, with a project    pass
                  alone give 0.99 W/mm2, and at 2.7% per 1.6    core and 2.1% for the top. The bumps      script that adds the two levels' drops
                  W/mm2 for point feeds at 50 um bumps the top  feed the M9 straps as points under the    on each rail.
                  alone reaches 2.2 to 2.5% against a share of  16 um pad, and the logic power is taken
                  1.8%.                                         as about 10 mW per core at TT.
   R4   High      A fabric that holds ``spk_out_ready`` low     The array has no internal loop. The       The integration rules (*SNN array:        pass
                  until ``evt_in`` moves deadlocks the loop     integration rules require the fabric to   specification*, section 9), and
                  through the SoC. The cores wait for           take ``spk_out`` without waiting for      ``snn_array_tb`` ``test=blocked``, which
                  ``spk_out`` in their sweep while the fabric   ``evt_in``, and bound one timestep at 8   holds ``spk_out_ready`` low for a long
                  waits for the input to move.                  x 35 spike packets and one marker (S3).   time while ``evt_in`` is driven and then
                                                                                                          releases it with no packet lost.
   R5   Medium    A spike packet labelled 16'hFFFF is taken     A separate marker bit inside the array.   ``snn_array_tb`` ``test=forbidden``,      pass
                  for a marker, and the extra markers deadlock  The registers refuse every setting that   writing the forbidden values and sending
                  the merge barrier.                            could produce 16'hFFFF, with SLVERR and   a spike group at the top of the label
                                                                a count in ERRORS.                        range.
   R6   Medium    A reset of one domain alone leaves a          An access outstanding at ``rst_n`` is     ``snn_array_tb`` ``test=rst_core`` and    pass
                  transaction half done. An ``rst_n`` during a  answered with SLVERR. ``array_regs``      ``test=rst_axi``, each resetting one
                  write waiting for a busy core loses it and    tracks a request abandoned at             domain alone in mid-traffic with an
                  ``bvalid`` never rises, and an ``aresetn``    ``aresetn`` and discards its answer.      access and an event in the first cycle
                  during a core read lets its late answer go                                              after the reset.
                  to the next read.
   R7   Medium    Clock gates stop the synchronous reset. A     Each clock gate of a bank with a reset    ``snn_array_tb`` ``test=rst_core``,       pass
                  gated FIFO pointer keeps its value through    value is enabled during reset.            ``snn_core_tb`` ``test=reset`` and the
                  ``rst_n`` while the credit counter is reset,                                            four-state reset simulation in Icarus.
                  and gated banks stay X in four-state
                  simulation.
   R8   Medium    A registered ``scan_en`` in the core breaks   ``clk``, ``scan_en``, ``scan_in`` and     Scan shift simulation through every       pass
                  the shift.                                    ``scan_out`` are exempt from port         chain at both levels.
                                                                registering. ``scan_en`` drives the scan
                                                                flops and the clock-gate test enables
                                                                through a buffer tree.
   R9   Medium    ``aclk`` arrives about 350 ps before ``clk``  The ``aclk`` tree is given the insertion  CTS record, hold at FF in sign-off, and   pass
                  at the top's registers. Paths between the     delay of the ``clk`` tree at the          flat timing.
                  clocks then miss hold by about 300 ps at SS   crossing registers, within 30 ps.
                  and need about 1,000 buffers.
   R10  Medium    Hold repair on the write-data pins of the     Hold padding goes on the outputs of the   Placed and routed timing of the loop      pass
                  membrane SRAM puts buffers inside the         lane-sum and forward registers and is     path in the run record.
                  single-cycle update loop. Five buffers of     kept off the write-data pins.
                  about 30 ps turn about 90 ps of slack into
                  -60 ps.
   R11  Medium    A firing neuron can send a spike value of 0,  The spike value is the membrane value     A model and bench case with a membrane    pass
                  for example with threshold 256, drive 256     before the threshold is subtracted,       value equal to the threshold, in
                  and output shift 0.                           shifted and limited to 1 to 127.          ``snn_core_tb`` ``test=fire`` and
                                                                                                          ``snn_array_tb`` ``test=threshold``.
   R12  Medium    Four input credits and a credit round trip    None in hardware, because a FIFO          ``snn_array_tb`` ``test=workload`` for    pass
                  of about ten cycles limit short packets to    covering the loop costs about 3,000       throughput, and ``test=short``, which
                  40% of the row rate.                          cells per core. The limit is stated in    prints the figure it reaches.
                                                                *SNN array: specification*, section 8.
   R13  Low       The top's unit estimates leave out storage    Sizes are taken from the first synthesis  Cell counts by unit from the first        measured
                  and repeaters, and come to about 22,000 to    and placement.                            synthesis and placement.
                  24,000 cells against the estimated 18,000.
   R14  Low       A status read that waits for an idle core     The top's control and status registers    ``snn_array_tb`` ``test=blocked``,        pass
                  waits indefinitely while ``spk_out_ready``    answer at once. Only descriptor and SRAM  reading status while ``spk_out`` is
                  is low.                                       accesses wait.                            blocked.
   ===  ========  ============================================  ========================================  ========================================  ========

The bench runs named above first passed in *Run: function checks at both
levels*, on the RTL of 962121a, before the top's ports were registered. On
the present RTL the top's twelve bench runs, ``test=rst_core`` and
``test=blocked`` among them, pass in the bench check of the full sign-off
run of the top (*Run: top routed on the rebuilt core*, section 8), the
core's in its SIGNOFF PASS run (*Run: core rebuilt from an empty build*),
and ``spine_latency_tb`` in ``make check-own`` on the same top (same record,
section 7). The four-state reset
simulation of R7 passes at both levels (*Run: four-state reset and core
scan shift simulations*, section 1). The scan shift simulation of R8 passes
through both chains of the placed core (same record, section 2), and
through all sixteen chains of the routed top of flow f8b7585 joined with
the netlist of the core re-implemented for the rebudget, which takes every
chain through both chains of a core (*Run: top fresh route and ECO*,
section 3). R10 is shown by *Run: routed core with the denser grid, and
sign-off*, in which the loop from the membrane SRAM's read data to its
write data keeps 31.7 ps of setup slack at SS after routing, and the write
data's hold padding stands on the register outputs outside the loop. The
sizes of R13 are the cell counts of *Run: first synthesis of both levels*.

For R9, on the first routed top the delay cells at the ``aclk`` root put it
2.7 ps before ``clk`` at SS and 3.5 ps after it at FF at the crossing
registers (*Run: top detailed route, routing ECO and GDS*, section 3). That
top had no timing repair after its tree, and its sign-off missed hold by
130.9 ps at SS and 80.3 ps at FF (*Run: first top sign-off run*). Every
later top repairs hold after the tree. The tree and global route of the
routed tops left 7,706 hold buffers (*Run: top routed on the freeze
outline*, section 1), and the ECOs after them added more, 1,231 in the
timing ECO of flow ba1bf7a. Sign-off of that top still misses hold at FF by
12.0 ps at 99 endpoints, on the spine's data stages and on scan paths into
``u_ingress/s0_data`` (*Run: top timing and closing ECOs*, sections 1 and
2). On those tops ``make check-clock-tree`` missed the crossing at FF
(41.0 ps against 30 ps on the top of flow f8b7585), because the SLVT delay
cells at the ``aclk`` root scale by about 1.54 between SS and FF and the
``clk`` trunk, which is mostly wire, by much less (*Run: top routed on the
freeze outline*, section 2). On release 1.0, ``aclk`` runs through a line of
trunk buffers ahead of its tree, and the check puts it 10.1 ps ahead of
``clk`` at SS and 7.8 ps at FF (*Run: release build of the top and its
sign-off*, section 4), so R9 passes.

R3 and S1 pass on the M8 and M9 mesh of *SNN array: specification*, section
11.3. With the bumps as sources and each core's own power, the first top
sign-off run found the top's grid dropping 6.89% on VDD and 6.69% on VSS at
``u_core_7``, against a share of 2.1%, and the two levels together 7.24% and
7.05% against 2.5% (*Run: first top sign-off run*). Its trace put the cause
partly in the way the solver joins a core's current to the grid and partly
in a top mesh too sparse for the bumps' current, and the M8 and M9 mesh was
redrawn with a 1.8 um strap of each rail every 5.6 um (*Run: trace of the
top's IR drop and the new top grid*). On the routed top of flow f8b7585
sign-off reads 2.00% on VDD and 1.96% on VSS (*Run: top fresh route and
ECO*, section 3), and its ir check passes on the top of ba1bf7a (*Run: top
timing and closing ECOs*, section 2). The core reads 0.270% and 0.342%, and
``make check-ir-sum`` adds the two levels to 2.27% and 2.31% against 2.5%
(*Run: core re-implemented for the rebudget*, section 3).

2 Further architecture cases
============================

The architecture also had the five further cases listed below. The table
gives the settlement of each in place of a fix.

.. table:: Further architecture cases

   ===  ============================================  ============================================  ==================================  ========
   row  failing case                                  settlement                                    coverage                            result
   ===  ============================================  ============================================  ==================================  ========
   S1   An IR-drop analysis of the top that leaves    The sign-off command adds each hardened       IR drop at both levels.             pass
        out the power of the eight cores lets a weak  core's own measured power to every instance
        top mesh pass. Each core draws about 29.2 mW  at the top unless a value is given, so the
        (19.2 mW of SRAM and about 10 mW of logic).   top's mesh carries the cores' current. The
                                                      first top sign-off run shows it (*Run:
                                                      first top sign-off run*).
   S2   An AXI4-Lite core access can deadlock with    The integration rule (*SNN array:             ``snn_array_tb`` ``test=blocked``.  pass
        the spike output when the fabric holds        specification*, section 9). A status read
        ``spk_out`` until it sees a response.         can still wait behind an outstanding core
                                                      read on the read channel.
   S3   Four layers of 33, 33, 33 and 29 rows give    The bound is 8 x 35 spike packets and one     ``snn_core_tb`` ``test=layers``.    pass
        35 packets from one core in a timestep, more  marker, and enabled layers must have
        than the 32 that the bound of R4 assumed.     disjoint output rows (*SNN array:
                                                      specification*, section 5.3).
   S4   Write strobes are lost at the core's port,    The core has ``cfg_wstrb``, and a memory      ``snn_array_tb`` ``test=wstrb``     pass
        so a byte store to a weight overwrites the    word is written by reading its row, merging   and ``snn_core_tb``
        other bytes of its word.                      the enabled bytes and writing the row back    ``test=config``.
                                                      (*SNN array: specification*, section 5.4).
   S5   After ``aresetn``, the late answer to an      ``array_regs``, which only ``rst_n`` resets,  ``snn_array_tb`` ``test=rst_axi``.  pass
        abandoned request can match the tag of a new  marks the outstanding request as abandoned
        request and be returned for it.               and discards its answer (*SNN array:
                                                      specification*, section 4.6).
   ===  ============================================  ============================================  ==================================  ========

3 Registered top ports
======================

Registering the top's ports (an input buffer ahead of S0, an output and a
hold register at ``spk_out``, and the AXI4-Lite bank gates taken off the
port valids) brought the five failing cases listed below. The input buffer
has since been replaced by a skid entry beside S0 (section 4), so P1, P3
and P5 describe the earlier design and read superseded.

.. table:: Registered top port cases

   ===  ========  ============================================  ========================================  ========================================  ========
   row  severity  failing case                                  fix                                       coverage                                  result
   ===  ========  ============================================  ========================================  ========================================  ========
   P1   Medium    With the buffer ahead of S0, a packet taken   S0 stays the event input register. The    ``spine_latency_tb``, in which every      superseded
                  at edge e reaches a core's input register at  latency is five cycles from S0 to every   packet is timed from its S0 load and
                  e+6, not e+5.                                 core and at least six from ``evt_in``.    from its ``evt_in`` transfer at all
                                                                                                          eight sites (``check-spine-latency``,
                                                                                                          with a bad case one cycle late in the
                                                                                                          buffer).
   P2   Low       With ``rst_n`` first sampled low two cycles   Both AXI ready flops also fall on the     ``snn_array_tb`` ``test=rst_core``, with  pass
                  before an ``aclk`` edge and a write waiting,  ``rst_n`` port, at the first ``aclk``     eight resets while a write and a read
                  ``awready`` and ``wready`` rise in the reset  edge that samples it low.                 wait and with ``rst_n`` falling at odd
                  window and the write is taken while the core                                            and even ``clk`` edges.
                  domain is in reset.
   P3   Low       Ready is not low from s+2 after S0 stops in   After S0 stops taking, at most two more   ``snn_array_tb`` ``test=blocked``, with   superseded
                  cycle s when the buffer is empty and the      packets are taken, and ready is low from  S1 held, the buffer empty and the sender
                  sender idle.                                  the cycle after the second.               starting 0 to 7 cycles later, and
                                                                                                          exactly two transfers each time.
   P4   Low       About 600 more flops at the spine's south     Chain lengths are taken from the scan     Scan shift simulation of the array on     pass
                  end lengthen the top's chains.                shift simulation of the new layout (*SNN  the routed top of this RTL
                                                                array: interface*, section 3.5).          (``check-scan-array``, flow of f8b7585),
                                                                                                          in which all sixteen chains shift with
                                                                                                          the listed lengths.
   P5   Low       The port registers add flops at ``evt_in``    In all, 599 flops are added (614 at       Yosys ``stat`` of the top before and      superseded
                  and ``spk_out``.                              ``evt_in`` and one at ``spk_out``, less   after, with 13,904 and 14,503 flops.
                                                                16 removed at ``evt_in``).
   ===  ========  ============================================  ========================================  ========================================  ========

4 Event input register
======================

The input buffer put a packet taken from ``evt_in`` at edge e into a core's
input register at e+6, one cycle over the limit of five from the event input
register. S0 now takes the port's transfer itself whenever it can, and one
skid entry beside it takes a transfer in a cycle when it cannot. The
change was reviewed from its plan, and against the RTL draft as it was
written, in normal flow, each cause of an S0 stall (credits, a
register read waiting for the label table), markers, ``rst_n`` alone in
mid-traffic with a transfer in the first cycle after it, and scan. A
bounded model check of ``event_ingress`` to 28 cycles, run for the review
and not kept in the repository, held (transfer order, no packet lost or
doubled, ready low with the skid entry full). The review found the six
cases listed below.

.. table:: Event input register cases

   ===  ========  ============================================  ========================================  ========================================  ==========
   row  severity  failing case                                  fix                                       coverage                                  result
   ===  ========  ============================================  ========================================  ========================================  ==========
   I1   Medium    The port register rule holds only where       ``s0_valid``, ``skid_valid`` and          ``check-port-registers`` (306 input       pass
                  ``evt_in_valid`` is the select of one         ``evt_in_ready`` are each written as a    bits, 184 gates, none with a port in its
                  multiplexer for each flop, with both arms     choice on ``evt_in_valid`` between two    enable), and ``test-check-port-
                  made from state. Ready written as the         values of the block's own state, and the  registers`` with the port valid put into
                  inverse of a shared next-state net, or        port valid enters no other expression.    the skid gate's enable.
                  ``s0_valid`` with an AND of the port valid,
                  fails it.
   I2   Low       Five cycles from ``evt_in`` hold only for a   A packet in the skid entry has waited,    ``check-spine-latency``: 5 cycles from    pass
                  packet that S0 takes at its transfer edge. A  as one held in S1 has. Every packet that  ``evt_in`` and from S0 at all eight
                  packet caught by the skid entry waits,        waits nowhere reaches the cores five      sites, at most one packet beside S0, and
                  behind a blocked S1 or while a register read  cycles after its transfer.                a bad case with one more register ahead
                  holds S0.                                                                               of S0 that reads 6.
   I3   Medium    The latency probe, its check, the             The probe counts S0's loads from its own  ``test-vectors``, ``check-spine-          pass
                  ``blocked`` vectors and the bad cases of two  open edges, the port figure is 5, the     latency``, ``test-check-spine-latency``,
                  checks assume the two-entry buffer. Behind a  vectors take one more transfer after S0   ``snn_array_tb`` ``test=blocked``, and a
                  blocked S1 three packets stay untaken, not    stops, and a stream of short packets      bench check that ready falls only in the
                  two, and ready no longer alternates.          gives the ready toggles.                  cycle after a transfer.
   I4   Low       The documents describe the old buffer, and    The specification, the port datasheet     Yosys ``stat`` of the top before and      pass
                  the flop count and chain lengths change.      and the integration notes describe the    after, and ``check-scan-array`` on the
                  ``event_ingress`` goes from 1,298 to 990      skid entry. The chain lengths of the      clock-tree database of the new top, in
                  flops and from four clock gates to three.     port datasheet are taken again from the   which all sixteen chains shift (61,886
                                                                scan shift simulation of the new top.     flops), both in *Run: top rebuilt with
                                                                                                          the skid entry*.
   I5   Low       S0's gate opens in every cycle in which S0    No change. The specification notes that   ``check-reset-x``, with no unknown        pass
                  is open and ready is high, because its        a sender that holds its data while idle   control output after reset.
                  enable may not see the port, so S0 and the    saves power there.
                  lookup tree switch on idle-cycle data.
   I6   Medium    A 2:1 multiplexer now stands on the 304-bit   S0 and the skid entry stay beside the     *Run: top rebuilt with the skid entry*,   open
                  port path ahead of S0, and S0 launches the    label lookup, where placement puts them,  sections 3 and 4. Sign-off of a routed
                  label lookup into S1, which has been among    because beside the pins the lookup        top on this RTL is not run yet.
                  the top's worst paths.                        gained 100 um of wire. Their clock gates
                                                                are moved to them, and the path is read
                                                                at placement and after the tree.
   ===  ========  ============================================  ========================================  ========================================  ==========

Of fourteen hand-made mutants of the new skid logic, twelve fail the bench.
The two that pass act only where no port can see them. One takes a port
packet into S0 while ``rst_n`` holds ready low, between the port's low
sample and the stage reset that clears S0. The other leaves the skid entry
out of the busy flag, which differs only while a register read holds S0,
when STATUS cannot be read. Both are listed here as weaknesses of the bench.

5 Access order after ``aresetn``
================================

A channel of ``array_regs`` takes a request only while it holds nothing, so
a core request that arrived while its own channel still held an access
abandoned by ``aresetn`` was not seen by the grant, and the age of the two
channels was set only when a core request was taken. The younger access on
the other channel then went first. The cases are listed below.

.. table:: Access order cases

   ===  ========  ============================================  ========================================  ========================================  ==========
   row  severity  failing case                                  fix                                       coverage                                  result
   ===  ========  ============================================  ========================================  ========================================  ==========
   A1   Medium    After an abandoned core write, a write of     Age follows the rise of each request      ``snn_array_tb`` ``test=rst_axi``, two    pass
                  0x80050 at edge e and a read of it at e+12:   level, and a core request held behind an  rounds with a write and a read of
                  the read is served first and returns the old  abandoned access counts as waiting in     0x80050 taken 12 cycles apart in either
                  value. The mirror case with an abandoned      the grant. An abandoned access still      order, the gap checked by the bench.
                  read serves the write first.                  goes ahead of any held request.           Both fail on the earlier RTL.
   A2   Low       A held request that a second ``aresetn``      The held term needs the request level,    ``snn_array_tb`` ``test=rst_axi``, two    pass
                  withdraws could leave an order behind.        so a withdrawn request leaves the grant   rounds in which a second ``aresetn``
                                                                at once. Every request compared later     withdraws a core write held behind an
                                                                rises after it and sets the order again.  abandoned write, then a write and a read
                                                                                                          of 0x80050 are taken 12 cycles apart in
                                                                                                          either order. The withdrawn write's word
                                                                                                          reads back unchanged.
   ===  ========  ============================================  ========================================  ========================================  ==========

The bench's check of the gap between the two handshakes was seen to fail
once, on a copy of the bench that presents the second access one ``aclk``
cycle late. That copy is not kept, because the bench has no run that is
expected to fail.

The A2 round with the read taken first fails on a copy of ``array_regs``
whose write-channel rise detector stays set while the channel holds an
abandoned access, and on that copy every other round passes. That copy is
not kept either. Two weaknesses of the A2 rounds remain. The withdrawn
request is always a write, so the same fault on the read channel is not
covered. A held-write term that failed to drop on ``aresetn`` passed the
bench in a Verilator build, because the pair's own write clears it and a
stray term only delays a grant. Only a lone core read behind such a term
would show it, and no round has one.
