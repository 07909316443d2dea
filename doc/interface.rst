.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of both levels
.. ============================================================================

======================
SNN array: interface
======================

1 Design
========

The top level, ``snn_array``, has four interfaces: the event input
``evt_in``, the spike output ``spk_out``, an AXI4-Lite slave and the scan
ports. Inside, it reaches each of the eight ``snn_core`` instances
(``u_core_0`` to ``u_core_7``) through an event port, a spike port and a
configuration port. The neuron model and the datapath are described in *SNN
array: specification*, sections 5 and 6.

Both levels run on the core clock ``clk`` (889 ps at SS). The AXI4-Lite logic
runs on ``aclk``, which is ``clk`` divided by two, and each rising edge of
``aclk`` is aligned to a rising edge of ``clk``. Paths between the two clocks
are timed as synchronous over one ``clk`` period. The resets ``rst_n`` (core
domain) and ``aresetn`` (AXI4-Lite protocol logic) are synchronous and active
low, and each must be held for at least 4 cycles of its own clock.

In mode ``func`` the input ``scan_en`` is held at 0. In mode ``shift`` both
clock ports carry a 10 ns scan clock, and ``scan_en`` is timed as a data
input with 40% of the period. It is high while the chains shift.

2 Packets
=========

Events and spikes travel as 304-bit packets, each holding up to 32 graded
spikes of one source group. The fields are listed below.

.. table:: Packet fields

   ============  ========  ===================================================
   bits          field     content
   ============  ========  ===================================================
   [15:0]        label     source group
   [47:16]       bitmap    bit i set when neuron i of the group is active
   [303:48]      values    spike value of neuron i at [48+8i +: 8], signed INT8
   ============  ========  ===================================================

Receivers ignore the value of an inactive neuron. On ``evt_in`` and
``spk_out`` the label 16'hFFFF marks the end of a timestep. An incoming packet
with this label is a marker whatever its bitmap and values hold, and the
array sends its marker with a zero bitmap and zero values.

Inside the array the marker travels as a separate bit beside the packet
(``evt_marker`` and ``spk_marker`` at the core), and the data of an internal
marker is don't-care. The registers refuse any setting that could give a
spike packet the label 16'hFFFF (sections 4.2 and 5.5).

3 Top-level ports
=================

3.1 Port list
-------------

The top's ports are listed below. The reset column gives an output's value
while the named reset is asserted (either reset for the AXI4-Lite ready
outputs), and a dash where the output has no defined reset value. Each
output with a reset value is a flop, so it takes that value from the first
cycle after an edge of its own clock samples the reset low. The budget is the
delay allowed outside the array, for input and output alike. Event and spike
ports sit at the spine's south end, AXI4-Lite and scan ports at its north
end.

.. table:: Top ports

   =================  ===  =====  =====  ===========  ===============  ====================
   port               dir  width  clock  protocol     reset            budget
   =================  ===  =====  =====  ===========  ===============  ====================
   ``clk``            in   1      \-     clock        \-               \-
   ``rst_n``          in   1      clk    reset        \-               400 ps
   ``aclk``           in   1      \-     clock        \-               \-
   ``aresetn``        in   1      aclk   reset        \-               400 ps
   ``evt_in_valid``   in   1      clk    valid/ready  \-               400 ps
   ``evt_in_ready``   out  1      clk    valid/ready  0 (``rst_n``)    400 ps
   ``evt_in_data``    in   304    clk    valid/ready  \-               400 ps
   ``spk_out_valid``  out  1      clk    valid/ready  0 (``rst_n``)    400 ps
   ``spk_out_ready``  in   1      clk    valid/ready  \-               400 ps
   ``spk_out_data``   out  304    clk    valid/ready  \-               400 ps
   ``s_axi_awvalid``  in   1      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_awready``  out  1      aclk   AXI4-Lite    0 (either)       780 ps
   ``s_axi_awaddr``   in   20     aclk   AXI4-Lite    \-               780 ps
   ``s_axi_wvalid``   in   1      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_wready``   out  1      aclk   AXI4-Lite    0 (either)       780 ps
   ``s_axi_wdata``    in   32     aclk   AXI4-Lite    \-               780 ps
   ``s_axi_wstrb``    in   4      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_bvalid``   out  1      aclk   AXI4-Lite    0 (``aresetn``)  780 ps
   ``s_axi_bready``   in   1      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_bresp``    out  2      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_arvalid``  in   1      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_arready``  out  1      aclk   AXI4-Lite    0 (either)       780 ps
   ``s_axi_araddr``   in   20     aclk   AXI4-Lite    \-               780 ps
   ``s_axi_rvalid``   out  1      aclk   AXI4-Lite    0 (``aresetn``)  780 ps
   ``s_axi_rready``   in   1      aclk   AXI4-Lite    \-               780 ps
   ``s_axi_rdata``    out  32     aclk   AXI4-Lite    \-               780 ps
   ``s_axi_rresp``    out  2      aclk   AXI4-Lite    \-               780 ps
   ``scan_en``        in   1      \-     scan         \-               40% of 10 ns (shift)
   ``scan_in``        in   16     both   scan         \-               40% of 10 ns (shift)
   ``scan_out``       out  16     both   scan         \-               40% of 10 ns (shift)
   =================  ===  =====  =====  ===========  ===============  ====================

3.2 Event input
---------------

``evt_in`` is a valid/ready port. A packet is transferred in a cycle in which
``evt_in_valid`` and ``evt_in_ready`` are both high, and the sender holds a
valid packet unchanged until it is taken. ``evt_in_ready`` is a flop, so it
never depends on ``evt_in_valid`` in the same cycle.

The port feeds S0, the event input register, directly. S0 takes a packet
from the port whenever it can take one, and a skid entry beside S0 takes the
port's transfer in a cycle in which S0 cannot. S0 takes the skid entry before
the port. Outside reset, ``evt_in_ready`` is high whenever the skid entry is
empty and low while it is full. What the sender sees is listed below.

.. table:: Event input handshake

   +--------------------------------------------+------------------------------------------------------------+
   | state                                      | ``evt_in_ready``                                           |
   +============================================+============================================================+
   | S0 can take a packet in every cycle        | high in every cycle, so one packet is taken a cycle        |
   +--------------------------------------------+------------------------------------------------------------+
   | S0 stops taking, because S1 waits for      | at most one more packet is taken, into the skid entry, and |
   | credits or a register read waits for the   | it is low from the cycle after that transfer until the     |
   | label table                                | cycle after the one in which the skid entry moves into S0  |
   +--------------------------------------------+------------------------------------------------------------+
   | S0 stopped, skid entry empty, no packet    | stays high, and the next packet offered is taken into the  |
   | offered                                    | skid entry                                                 |
   +--------------------------------------------+------------------------------------------------------------+
   | core domain in reset                       | low (section 8)                                            |
   +--------------------------------------------+------------------------------------------------------------+

The event path has the stages listed below. A packet that S0 takes from the
port is loaded at the edge of its transfer, and a packet in the skid entry is
loaded at the first edge at which S0 can take. A packet in S0 moves to S1
when S1 is empty or moves on in the same cycle. Stages S2 to S5 do not stall.
A packet that is not held in S0 or S1 therefore reaches the input register
of each core in its mask exactly five cycles after it was loaded into S0,
and all of those cores receive it in the same cycle. A packet transferred on
``evt_in`` at edge e reaches them at e+5 when no stage waits.

.. table:: Event path stages

   =====  ======================  ==========================================================
   stage  unit                    content
   =====  ======================  ==========================================================
   S0     ``event_ingress``       input register, loaded from ``evt_in`` or the skid entry
   S1     ``event_ingress``       label-table result (next label, core mask, marker bit)
   S2     ``spine_broadcast``     trunk at the south end of the spine
   S3     ``spine_broadcast``     one bank for each row pair
   S4     ``spine_broadcast``     one bank for each row, gated for each core by the mask
   S5     ``snn_core``            the core's input register
   =====  ======================  ==========================================================

A spike packet is looked up in the label table (section 4.2) on its way into
S1. A packet that matches no entry is dropped and counted in DROP, and one
whose entry has an empty core mask is dropped without being counted. A marker
bypasses the table and is sent to all eight cores.

The flow into the cores is controlled by credits. ``event_ingress`` keeps one
counter for each core, which starts at 4 (the depth of the core's input FIFO).
A packet in S1 moves to S2 only in a cycle in which every core in its mask
holds a credit, and each of those cores then loses one. A marker therefore
waits for a credit from all eight cores. A core returns a credit on
``evt_credit`` when a packet or marker leaves its FIFO, and the credit passes
three register stages (row, row pair, trunk) on its way back to the counter.

3.3 Spike output
----------------

``spk_out`` follows the same valid/ready rules as ``evt_in``.
``spk_out_valid`` and ``spk_out_data`` come straight from the output register
behind the root of the spike merge, and ``spk_out_ready`` only decides
whether that register keeps its packet or takes the next one. A packet that
leaves the root at one clock edge is shown from the next cycle until it is
taken. While ``spk_out_ready`` is high, one packet is sent a cycle. While it
is low, the merge takes one more packet into its hold register and then
stops.

A spike packet on ``spk_out`` is sent by one core in its fire sweep. Packet p
of layer L carries the layer's output rows 4p to 4p+3 that are below
``rows``, with bit ``8(r - 4p) + n`` of the bitmap and value for neuron n of
row r, and the label ``output_label + p``. It is sent only when at least one
of its neurons fired, its inactive values are zero and its active values
lie in 1 to 127. A core sends its packets in the order layer, then p, and
then its marker.

The array's marker (label 16'hFFFF) follows all spike packets of the same
timestep from all eight cores. Packets from one core leave in the order in
which that core sent them, and the order between packets of different cores
is free. With disjoint output rows in each core, one timestep brings at most
8 x 35 spike packets and one marker.

3.4 AXI4-Lite slave
-------------------

``axi_lite_slave`` accepts one write and one read at a time. A write is taken
at the ``aclk`` edge at which ``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_awready`` and ``s_axi_wready`` are all high, and a read at the edge at
which ``s_axi_arvalid`` and ``s_axi_arready`` are high. Each ready rises in
the ``aclk`` cycle after an edge that finds its channel idle and its valid
high (both valids for a write), and the transfer is taken at the next edge. A
channel is idle while it holds no access, which is from the cycle after the
edge that takes its last response. After ``aresetn``, valids that are high at
the first edge that samples ``aresetn`` high are taken at the edge after it.

The response is OKAY (2'b00) or SLVERR (2'b10). Every ready and response
output comes straight from a flop. The ready outputs are low from the first
``aclk`` cycle after an ``aclk`` edge that samples ``rst_n`` low until the
core domain leaves reset (section 8).

The address is decoded as listed below. ``addr[1:0]`` is ignored.

.. table:: AXI4-Lite address decode

   ======================  ==================================================
   address                 target
   ======================  ==================================================
   0x00000 to 0x7FFFF      top registers (section 4)
   0x80000 to 0xFFFFF      core ``addr[18:16]``, word address ``addr[15:2]``
   ======================  ==================================================

``s_axi_wstrb`` is honoured byte by byte on all writable registers and
memory words at both levels. SLVERR is given in the cases listed below.

- an access to a top address that section 4 does not list
- a MATCH or ROUTE write that would make a valid entry able to produce the
  marker label (section 4.2)
- a core access answered with ``cfg_err`` (section 5.5)
- an access that was handed to the core domain when ``rst_n`` was asserted

A write refused in one of the first three cases changes nothing. Read data
is zero with every SLVERR.

Each access that has been taken is handed to ``array_regs`` in the core
domain through a four-phase handshake, one for writes and one for reads. The
request level stays high until the answer level rises, and the answer level
stays high until the request level falls. ``array_regs`` answers the top
registers at once and passes core addresses to the cores (section 5.4).

3.5 Scan
--------

The top has sixteen scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 2i and 2i+1 pass through the two chains of ``u_core_i``. Every register
is on a chain. A chain that crosses between the clock domains, or crosses the
core boundary, does so through a lockup latch. ``scan_en`` reaches the scan
flops and the clock-gate test enables through a buffer tree, with no register
on the way. In the RTL the scan outputs are tied low, and the flow inserts
and stitches the chains.

Chain k first passes a share of the top's flops in the band of core row
k/4, then a lockup latch, then chain k%2 of ``u_core_(k/2)``, which ends on
the core's own lockup latch. The 112 ``aclk`` flops lead chain 0, behind a
lockup latch of their own. Each scan flop has only an inverting output, so
data is inverted at every flop. The lengths listed below were measured by the
array's scan shift simulation (``make check-scan-array``) on the routed top
of *Run: top port register clocks on the routed top*, joined with
the routed core's netlist. All sixteen chains shifted their pattern through.

.. table:: Scan chain lengths

   ===============================  ==========  ===========  ==========  =========
   chains                           top flops   core flops   total       inverted
   ===============================  ==========  ===========  ==========  =========
   0                                987         2,986        3,973       yes
   1, 3, 5, 7, 9, 11, 13, 15        876         2,985        3,861       yes
   2, 4, 6, 8, 10, 12, 14           875         2,986        3,861       yes
   ===============================  ==========  ===========  ==========  =========

4 Top registers
===============

4.1 Register map
----------------

The top's registers are listed below. Each is one 32-bit word. Unused bits
read as zero and ignore writes. A W-clr register reads a count, and any write
to it clears the count.

.. table:: Top registers

   ================  ======  ======  ============  =================================================
   address           name    access  reset         fields
   ================  ======  ======  ============  =================================================
   0x00000           ID      RO      0x534E0804    [31:16] 16'h534E, [15:8] number of cores (8),
                                                   [7:0] LANES (4)
   0x00004           STATUS  RO      0             [0] a core access has been sent on the
                                                   configuration bus and not yet answered,
                                                   [1] S0, the skid entry or S1 holds a
                                                   packet or marker,
                                                   [2] an output buffer of a core at the top,
                                                   a merge node, or the hold or output
                                                   register holds a packet or marker
   0x00008           DROP    W-clr   0             [31:0] label-table misses, saturating
   0x0000C           ERRORS  W-clr   0             SLVERR responses given, saturating
   0x00010           STEPS   W-clr   0             markers sent on ``spk_out``, wrapping
   0x01000 + 8e      MATCH   RW      0             entry e (0 to 63): [15:0] match, [31:16] care
   0x01004 + 8e      ROUTE   RW      0             entry e (0 to 63): [15:0] next,
                                                   [23:16] core mask, [31] valid
   ================  ======  ======  ============  =================================================

The reset values are set by ``rst_n``. ``aresetn`` leaves them
unchanged. Packets in S2 to S4 and in the cores count in neither STATUS
bit.

4.2 Label table
---------------

The label table holds 64 entries, each written through its MATCH and ROUTE
registers. A label L matches entry e when e is valid and
``(L & care) == (match & care)``, and the matching entry with the lowest
index is used. The packet then leaves with the label
``(next & care) | (L & ~care)`` and goes to the cores whose bits are set in
the core mask. One entry can thus route a block of groups, and each group
keeps its offset within the block. The bitmap and the values pass the table
unchanged.

A write to MATCH or ROUTE is refused with SLVERR, and the entry keeps its old
contents, when the entry after the write would be valid with
``(next | ~care) == 16'hFFFF``. Software therefore writes MATCH while the
entry is invalid and sets valid in its last ROUTE write.

A table write takes effect for every packet looked up after the cycle of the
write. A packet looked up between the two writes of one entry sees a mix of
old and new fields, so a live entry is first made invalid, then changed, and
then made valid again. While the entry is invalid, its labels are routed by
the next matching entry or dropped and counted in DROP.

5 Core ports and registers
==========================

5.1 Port list
-------------

The core's ports are listed below. All of them sit on the core's short edge
facing the spine, and all are timed on ``clk`` (the scan ports on the scan
clock in ``shift``). Every functional port is registered inside the core.
``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not.

.. table:: Core ports

   ================  ===  =====  ==========================================================
   port              dir  width  meaning
   ================  ===  =====  ==========================================================
   ``clk``           in   1      core clock
   ``rst_n``         in   1      core-domain reset from the top's reset pipeline
   ``evt_valid``     in   1      packet or marker for the input register
   ``evt_marker``    in   1      the packet is a timestep marker
   ``evt_data``      in   304    packet
   ``evt_credit``    out  1      one pulse for each packet or marker leaving the input FIFO
   ``spk_valid``     out  1      output packet or marker
   ``spk_marker``    out  1      the output is the core's timestep marker
   ``spk_data``      out  304    output packet
   ``spk_credit``    in   1      one pulse for each packet or marker the merge takes
   ``cfg_req``       in   1      request, one-cycle pulse
   ``cfg_write``     in   1      write when high, read when low
   ``cfg_addr``      in   14     word address
   ``cfg_wdata``     in   32     write data
   ``cfg_wstrb``     in   4      byte enables of a write
   ``cfg_ack``       out  1      answer, one-cycle pulse
   ``cfg_err``       out  1      with ``cfg_ack``, the access was refused
   ``cfg_rdata``     out  32     with ``cfg_ack``, read data (zero for a write)
   ``scan_en``       in   1      scan shift enable
   ``scan_in``       in   2      chain inputs
   ``scan_out``      out  2      chain outputs
   ================  ===  =====  ==========================================================

No reset value is defined at the core's outputs. After ``rst_n`` is released
the input FIFO and the output FIFO are empty and no access is outstanding, so
``evt_credit``, ``spk_valid`` and ``cfg_ack`` stay low until a packet, a
marker or a request arrives.

5.2 Event port
--------------

The event port has no ready. The top sends a packet or marker only against a
credit (section 3.2), so the core's input register and its four-entry FIFO
cannot overflow. The core pops one entry at a time and pulses ``evt_credit``
for each. When a marker is popped, the core finishes writing the updates of
all earlier packets before it starts the fire sweep. The packets behind the
marker are popped only after the sweep and the core's marker have been sent.

5.3 Spike port
--------------

The core sends a packet or marker on ``spk_valid`` only while it holds a
credit. It holds 2 credits after reset, matching the two-entry buffer that
takes its output at the top, and gains one for each ``spk_credit`` pulse. The
merge returns one credit for each entry it takes from that buffer, markers
included. The core's output FIFO holds two packets, and the fire sweep
stops while it is full.

5.4 Configuration port
----------------------

``array_regs`` sends a request as a ``cfg_req`` pulse with ``cfg_write``,
``cfg_addr``, ``cfg_wdata`` and ``cfg_wstrb``, through three register stages
to the selected core. The core answers with a ``cfg_ack`` pulse carrying
``cfg_err`` and ``cfg_rdata``, and the answer returns through three register
stages, ORed over the eight cores. Only one request is outstanding on the bus
at a time.

CORE_STATUS, CORE_UPDATES, CORE_CYCLES, CORE_LAST and unmapped addresses are
answered at once. A descriptor or memory access is taken only while the
datapath is idle, that is when no packet is being matched, sequenced or
updated and no fire sweep is running. While such an access is pending the
core pops nothing from its input FIFO, so the access never meets a packet
half done.

5.5 Core register map
---------------------

The core's word addresses are listed below. Layer L (0 to 3) has its
descriptor at ``8L + k``. From AXI4-Lite, word w of ``u_core_i`` is at
``0x80000 + 0x10000 * i + 4 * w``. Unused bits read as zero and ignore
writes.

.. table:: Core registers and memories

   =======================  ============  ======  =========  ==================================================
   word address             name          access  reset      fields
   =======================  ============  ======  =========  ==================================================
   8L + 0                   LAYER_INPUT   RW      0          [15:0] input label base, [22:16] groups,
                                                             [31] enable
   8L + 1                   LAYER_WEIGHT  RW      0          [8:0] weight base
   8L + 2                   LAYER_OUTPUT  RW      0          [6:0] row base, [15:8] rows (0 to 128)
   8L + 3                   LAYER_LABEL   RW      0          [15:0] output label base
   8L + 4                   LAYER_FIRE    RW      0          [14:0] threshold, [19:16] leak shift,
                                                             [27:24] output shift
   0x020                    CORE_STATUS   RO      0          [7:0] markers whose sweep is done,
                                                             counted when the core's marker enters
                                                             its output FIFO (wrapping),
                                                             [15:8] unmatched packets (saturating),
                                                             [16] datapath busy
   0x021                    CORE_UPDATES  W-clr   0          synaptic updates applied (wrapping)
   0x022                    CORE_CYCLES   RO      0          cycles since the core domain left reset
                                                             (wrapping)
   0x023                    CORE_LAST     RO      \-         CORE_CYCLES in the cycle of the latest
                                                             packet update
   0x800 + 4m + w           MEMBRANE      RW      not reset  row m (0 to 127), word w (0 to 3):
                                                             [15:0] neuron 8m+2w, [31:16] neuron 8m+2w+1
   0x1000 + 1024l + 2a + h  WEIGHT        RW      not reset  lane l (0 to 3), row a (0 to 511), half h:
                                                             byte b is the weight to neuron 4h+b
   =======================  ============  ======  =========  ==================================================

Every other word address, including ``8L + 5`` to ``8L + 7``, is answered
with ``cfg_err`` and changes nothing. CORE_CYCLES reads 0 in the first cycle
after the core domain leaves reset. The side effects of the registers are
listed below.

.. table:: Core register side effects

   ==============================  ================================================================
   register                        side effect
   ==============================  ================================================================
   LAYER_OUTPUT, LAYER_LABEL       a write is refused with ``cfg_err`` when the descriptor after it
                                   would have ``rows > 128`` or ``row_base + rows > 128``, or an
                                   output label range reaching 16'hFFFF
                                   (``output_label + max(ceil(rows / 4), 1) - 1 >= 16'hFFFF``),
                                   whether the layer is enabled or not
   all descriptors                 access waits for an idle datapath and stops FIFO pops meanwhile
   CORE_UPDATES                    each membrane write of a packet step adds 8 for each lane that
                                   contributed an input. Any write clears it and keeps the updates
                                   written in the clear's own cycle. Whether updates of packets
                                   still in the datapath when the write is taken count before or
                                   after the clear is free.
   CORE_LAST                       loaded with CORE_CYCLES in the cycle of each packet update
   MEMBRANE, WEIGHT                access waits for an idle datapath, and a write reads the 64-bit
                                   row, merges the enabled bytes and writes the row back
   ==============================  ================================================================

A spike packet of label ``label`` belongs to layer L when L is enabled and
``input_base <= label < input_base + groups``, and the lowest such layer
wins. A packet that matches no layer is dropped and counted in CORE_STATUS.
The weight from input i of group ``g = label - input_base`` to neuron n of
output row r is byte n of row

``a = (weight_base + (g * rows + r) * 8 + j) mod 512``

in lane ``i mod 4``, with ``j = i div 4``. Output row r of the layer is
membrane row ``row_base + r``. Enabled layers must have disjoint output rows,
because a row shared by two enabled layers is swept twice.

6 Ordering and conflicts
========================

The outcome of each case in which two requests meet on one address or
resource is listed below.

.. table:: Ordering and conflicts

   +------------------------------------------+-------------------------------------------------------------+
   | case                                     | outcome                                                     |
   +==========================================+=============================================================+
   | AXI4-Lite write and read of one address  | The write goes first, at a top register as at a core        |
   | taken in the same cycle                  | address, so the read returns the value after the write (the |
   |                                          | old value when the write was refused). After ``aresetn``, a |
   |                                          | top register read is answered first when the write still    |
   |                                          | waits behind an abandoned access (last row).                |
   +------------------------------------------+-------------------------------------------------------------+
   | write and read both needing a core       | One core access is outstanding at a time. The older access  |
   |                                          | goes first, and a tie goes to the write. The older access   |
   |                                          | is the one whose AXI4-Lite handshake came at the earlier    |
   |                                          | ``aclk`` edge. Handshakes at one edge tie.                  |
   +------------------------------------------+-------------------------------------------------------------+
   | top register access while a core         | Answered at once, unless its channel holds the core         |
   | access is outstanding                    | access. A STATUS read waits only behind a core read.        |
   +------------------------------------------+-------------------------------------------------------------+
   | CORE_STATUS or counter read while        | Waits for the outstanding core access on either channel,    |
   | another core access is outstanding       | and is then answered at once by the core.                   |
   +------------------------------------------+-------------------------------------------------------------+
   | descriptor or memory access during       | Taken when the datapath is idle. The core pops nothing      |
   | traffic                                  | while the access is pending. Packets popped before it use   |
   |                                          | the old values and packets popped after it the new ones.    |
   |                                          | Packets for that core collect in its FIFO and, once its     |
   |                                          | credits run out, wait in S1.                                |
   +------------------------------------------+-------------------------------------------------------------+
   | consecutive updates of one membrane row  | Each step adds its lane sum once, in step order, to the     |
   |                                          | result of the step before, through the forward path of      |
   |                                          | stage U. Nothing stalls, also from one packet to the next.  |
   +------------------------------------------+-------------------------------------------------------------+
   | marker behind packet updates             | The fire sweep starts after all updates of the earlier      |
   |                                          | packets have been written.                                  |
   +------------------------------------------+-------------------------------------------------------------+
   | label matched by two table entries       | The entry with the lowest index wins.                       |
   +------------------------------------------+-------------------------------------------------------------+
   | packet matched by two enabled layers     | The layer with the lowest index wins.                       |
   +------------------------------------------+-------------------------------------------------------------+
   | label-table write while packets are      | A packet looked up after the cycle of the write sees the    |
   | looked up                                | new entry. Between the two writes of one entry a packet can |
   |                                          | see a mix, which software avoids by clearing valid first.   |
   +------------------------------------------+-------------------------------------------------------------+
   | packet in S1 with cores short of         | The packet waits in S1 until every core in its mask holds   |
   | credits                                  | a credit. Packets behind it keep their order.               |
   +------------------------------------------+-------------------------------------------------------------+
   | two inputs of a merge node with spike    | The node serves its inputs in round-robin order.            |
   | packets                                  |                                                             |
   +------------------------------------------+-------------------------------------------------------------+
   | marker at one input of a merge node      | The node takes nothing more from that input and serves the  |
   |                                          | other one until it also shows a marker, then takes both     |
   |                                          | and passes one. Order within one core is kept, and order    |
   |                                          | across cores is free.                                       |
   +------------------------------------------+-------------------------------------------------------------+
   | core access while ``spk_out`` is blocked | A descriptor or memory access waits, because the sweep      |
   |                                          | stops on a full output FIFO. Top registers are answered at  |
   |                                          | once. The access completes when ``spk_out`` moves again,    |
   |                                          | and the integration rules (section 7) require the fabric    |
   |                                          | to let it move.                                             |
   +------------------------------------------+-------------------------------------------------------------+
   | access after ``aresetn`` while the       | On the abandoned access's channel, not handed on until the  |
   | abandoned access still waits             | abandoned access has completed, also for a top register.    |
   |                                          | The other channel is served as while a core access is       |
   |                                          | outstanding.                                                |
   +------------------------------------------+-------------------------------------------------------------+

7 Integration rules
===================

The chip must keep the integration rules of *SNN array: specification*,
section 9, on the clocks, the fabric behind ``spk_out`` and the resets.
They are explained for the chip in *SNN array: integration notes*, sections
2 to 4.

8 Resets in mid-traffic
=======================

``rst_n`` is registered once at the top's south edge and reaches the top's
core-domain registers and all eight cores through pipelines of equal depth.
Every core-domain register thus leaves reset in the same cycle, which *SNN
array: specification*, section 3.2, gives from the release of the port.
``rst_n`` also clears the output flops of ``evt_in_ready`` and
``spk_out_valid`` directly, so that both read low from the first cycle after a
``clk`` edge samples the port low. The AXI4-Lite ready flops read the port
too, and are low from the first ``aclk`` cycle after an ``aclk`` edge samples
it low. Each clock gate of a register bank with a reset value is enabled while
the core-domain reset is asserted. Weights and membranes are not cleared by
either reset.

The outcome of each reset asserted alone in mid-traffic is given in *SNN
array: specification*, section 3.2. An access abandoned by ``aresetn``
alone completes in the core domain and its answer is discarded, so an
answer is never given to a later request (same document, section 4.6).
Only its own channel waits for it (section 6).
