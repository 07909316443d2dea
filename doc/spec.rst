.. ============================================================================
.. spec.rst
.. SNN array specification
.. ============================================================================

===========================
SNN array: specification
===========================

1 Design
========

The SNN array is the neural engine of an event-camera vision processor in
ASAP7. It contains one hardened core, ``snn_core``, placed eight times, and a
top level, ``snn_array``, that holds the AXI4-Lite register block, the label
table, the broadcast spine and the 8:1 spike merge. Spikes travel as
valid/ready packets of graded spikes grouped by source, and are routed to the
cores by their source label with multicast, as described in *From RISC-V
Cores to Neuromorphic Arrays: A Tutorial on Building Scalable Digital
Neuromorphic Processors*, sections "The main architectural template: Array
of Tiny Processors" and "Event-driven processing in our neuromorphic
platform".

Both levels run from one core clock ``clk`` of 889 ps (1.125 GHz) at the SS
corner (0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps hold uncertainty.
The AXI4-Lite port runs on ``aclk``, which is ``clk`` divided by two.

Each core has four lanes (``LANES`` = 4), eight 256x64 weight SRAMs and two
128x64 two-port membrane SRAMs, and holds up to 1,024 INT16 neurons in four
layers. At four lanes a core applies 32 synaptic updates per cycle.

The estimated size is about 250,000 cells and 80 SRAMs as placed, with about
29,000 cells and ten SRAMs in each core and about 18,000 cells in the top.
Every figure here is an estimate until the layout gives the measured one.

2 Packet format
===============

Every spike packet is 304 bits wide, with the fields listed below. Bit i of
the bitmap marks neuron i of the source group as active, and value i is its
spike value. Values of inactive neurons are ignored by every receiver.

.. table:: Packet fields

   ============  ========  ==========================================
   bits          field     meaning
   ============  ========  ==========================================
   [15:0]        label     source label (group)
   [47:16]       bitmap    active neurons 0 to 31
   [303:48]      values    value i at [48+8i +: 8], signed INT8
   ============  ========  ==========================================

Label 16'hFFFF is the timestep marker at ``evt_in`` and ``spk_out``. The
array sends its marker as label 16'hFFFF with a zero bitmap and zero values.
An incoming packet with label 16'hFFFF is a marker whatever its other fields
hold.

Inside the array a marker is carried by a separate marker bit on the spine
and merge buses (``evt_marker``, ``spk_marker`` at the core), never by its
label. The data field of an internal marker is don't-care. The registers
refuse every setting through which a spike packet could carry the label
16'hFFFF (sections 4.4 and 5.4).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below. Both are defined on their own ports with
waveforms that start at zero. Paths between them are therefore timed as
synchronous over 889 ps.

.. table:: Clocks

   =========  ========  =========  =================================
   clock      period    scan       use
   =========  ========  =========  =================================
   ``clk``    889 ps    10 ns      core domain, both levels
   ``aclk``   1778 ps   10 ns      AXI4-Lite protocol logic (top)
   =========  ========  =========  =================================

The chip's clock controller divides ``clk`` by two to make ``aclk`` and
delivers both with each rising edge of ``aclk`` aligned to a rising edge of
``clk`` (section 9). Signals cross between the clocks only as levels that are
held for at least two ``clk`` cycles: the handshakes of section 4.6, whose
every level is held until the other side answers, and the core domain's
reset state, which lasts at least 4 cycles. The design therefore does not
depend on which ``clk`` edge is aligned.

Inside the core, the registers sit one core insertion behind the core's clock
pin (section 12.1). The top's clock distribution feeds the eight cores' clock
pins from one trunk and brings its own port registers to the cores' registers
(section 12).

3.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` resets the whole core
domain, ``aresetn`` only the AXI4-Lite protocol logic in ``axi_lite_slave``.
A reset must be held for at least 4 cycles of its own clock.

``rst_n`` is registered once at the top's south edge and reaches the top's
core-domain registers and all eight cores through pipelines of equal depth,
whose registers carry no reset themselves. All core-domain registers
therefore leave reset in the same cycle. With R the first ``clk`` edge that
samples ``rst_n`` high, the core domain is out of reset from the cycle after
edge R+3, in which ``evt_in_ready`` can be high and CORE_CYCLES reads 0.

Because ``evt_in_ready`` and ``spk_out_valid`` are flops at the south edge
that must read low from the first cycle after ``rst_n`` is sampled low, the
port also clears these two flops directly. The south branch of the pipeline
keeps them low until the core domain leaves reset. The AXI4-Lite ready flops
read the port in the same way (section 4.6).

The outcome of each reset asserted alone in mid-traffic is given below. SRAM
contents (weights and membranes) are never cleared by a reset.

.. table:: Reset outcomes

   +----------------------------------+-------------------------------------+-------------------------------------------+
   | state                            | ``rst_n`` alone                     | ``aresetn`` alone                         |
   +==================================+=====================================+===========================================+
   | packets in the ingress, spine,   | discarded                           | unchanged                                 |
   | FIFOs, pipelines and merge       |                                     |                                           |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | ``evt_in_ready``,                | low from the first cycle after an   | unchanged                                 |
   | ``spk_out_valid``                | edge samples the port low until the |                                           |
   |                                  | core domain is out of reset         |                                           |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | descriptors, label table,        | reset to zero (every layer and      | unchanged                                 |
   | counters, credits                | entry disabled), with input credits |                                           |
   |                                  | set to 4 and output credits to 2    |                                           |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | AXI4-Lite channels               | accept no transfer while the core   | reset, with no response pending and the   |
   |                                  | domain is in reset                  | ready outputs low during reset            |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | transaction handed to the core   | answered with SLVERR                | completes in the core domain (a write     |
   | domain, not yet answered         |                                     | takes effect), and its answer is          |
   |                                  |                                     | discarded                                 |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | transaction still waiting behind | answered with SLVERR                | dropped without effect                    |
   | one abandoned by an earlier      |                                     |                                           |
   | ``aresetn``                      |                                     |                                           |
   +----------------------------------+-------------------------------------+-------------------------------------------+
   | next AXI transaction after the   | accepted in the first cycle that    | taken as *SNN array: interface*, section  |
   | reset                            | the port shows ready, and handled   | 3.4, gives. On the channel of an          |
   |                                  | as usual                            | abandoned access it is handed on once     |
   |                                  |                                     | that access has completed, also for a top |
   |                                  |                                     | register. The other channel is served as  |
   |                                  |                                     | while a core access is outstanding.       |
   +----------------------------------+-------------------------------------+-------------------------------------------+

Each clock gate of a register bank with a reset value is enabled while the
core-domain reset is asserted, to let the synchronous reset reach the bank.

3.3 Modes
---------

In ``func`` the input ``scan_en`` is held at 0. In ``shift`` both clock
ports carry the 10 ns scan clock, and ``scan_en`` is timed as a data input
with 40% of the period (section 4.1). It is high while the chains shift. Every register is scanned.
Scan chains never mix the two clock domains without a lockup latch, and each
crossing of the core boundary has one. ``scan_en`` reaches every scan flop
and every clock-gate test enable directly through a buffer tree, never
through a register.

The top has sixteen chains, ``scan_in[k]`` to ``scan_out[k]``. Chains
``2i`` and ``2i+1`` pass through the two chains of ``u_core_i``. In the RTL
the scan ports are declared and the scan outputs are tied low. The flow
inserts the scan flops and stitches the chains.

4 Top level (``snn_array``)
===========================

4.1 Ports
---------

The top's ports are listed below. Event and spike ports sit on the spine's
south end, AXI4-Lite and scan ports on its north end.

.. table:: Top ports

   =====================  =====  ==========  ======  ===========================
   port                   dir    width       clock   budget (in and out)
   =====================  =====  ==========  ======  ===========================
   ``clk``                in     1           \-      \-
   ``rst_n``              in     1           clk     400 ps
   ``aclk``               in     1           \-      \-
   ``aresetn``            in     1           aclk    400 ps
   ``evt_in_valid``       in     1           clk     400 ps
   ``evt_in_ready``       out    1           clk     400 ps
   ``evt_in_data``        in     304         clk     400 ps
   ``spk_out_valid``      out    1           clk     400 ps
   ``spk_out_ready``      in     1           clk     400 ps
   ``spk_out_data``       out    304         clk     400 ps
   ``s_axi_awvalid``      in     1           aclk    780 ps
   ``s_axi_awready``      out    1           aclk    780 ps
   ``s_axi_awaddr``       in     20          aclk    780 ps
   ``s_axi_wvalid``       in     1           aclk    780 ps
   ``s_axi_wready``       out    1           aclk    780 ps
   ``s_axi_wdata``        in     32          aclk    780 ps
   ``s_axi_wstrb``        in     4           aclk    780 ps
   ``s_axi_bvalid``       out    1           aclk    780 ps
   ``s_axi_bready``       in     1           aclk    780 ps
   ``s_axi_bresp``        out    2           aclk    780 ps
   ``s_axi_arvalid``      in     1           aclk    780 ps
   ``s_axi_arready``      out    1           aclk    780 ps
   ``s_axi_araddr``       in     20          aclk    780 ps
   ``s_axi_rvalid``       out    1           aclk    780 ps
   ``s_axi_rready``       in     1           aclk    780 ps
   ``s_axi_rdata``        out    32          aclk    780 ps
   ``s_axi_rresp``        out    2           aclk    780 ps
   ``scan_en``            in     1           \-      40% of 10 ns (shift)
   ``scan_in``            in     16          both    40% of 10 ns (shift)
   ``scan_out``           out    16          both    40% of 10 ns (shift)
   =====================  =====  ==========  ======  ===========================

``evt_in`` and ``spk_out`` follow the usual valid/ready rules. A transfer
happens in a cycle where valid and ready are both high, and a valid packet
stays unchanged until it is taken.

Every functional port on ``clk`` is registered at the south edge. An input
port ends at a flop, either directly or through the multiplexer that loads
that flop and the flop's own reset gate, and an output port comes straight
from a flop. The AXI4-Lite inputs may pass logic before their flops, and
every AXI4-Lite output comes straight from a flop. No port of either clock
reaches the enable of a clock gate, because the gate's clock arrives ahead of
its registers and its setup time would leave little of a 400 ps budget.
``rst_n``, ``aresetn`` and the scan ports are exempt, and ``rst_n`` is used
as section 3.2 states.

4.2 Event path
--------------

The event path takes exactly five cycles from S0, the top's event input
register, to every core's input register, through the stages listed below.
Because the count is the same at all eight sites, all cores receive a
packet, and each marker, in the same cycle.

S0 takes the data and valid of ``evt_in`` directly whenever it can take a
packet, that is, while it is empty or moves on to S1 and no register read
waits for the label table. A skid entry beside S0 takes the port's transfer
in a cycle in which S0 cannot, and S0 then takes the skid entry before the
port. ``evt_in_ready`` is a flop that is high while the skid entry is empty.
The clock-gate enables of S0 and the skid entry are formed from the top's
state alone. ``evt_in_valid`` only selects between next values made from that
state, so each port bit reaches its flop through one multiplexer.

A packet that S0 takes from the port is loaded at the edge of its transfer.
A packet transferred on ``evt_in`` at edge e therefore reaches the cores'
input registers at e+5 when no stage waits. While S0 moves every cycle, one
packet is taken from ``evt_in`` each cycle. After S0 stops taking, at most
one more packet is taken, and ``evt_in_ready`` is low from the cycle after
that transfer. A packet that waits in the skid entry has waited as one held
in S1 has, and reaches the cores five cycles after S0 takes it.

S0's gate is open in every cycle in which S0 can take and ready is high,
whether or not a packet is offered, so S0 and the label lookup switch on
whatever ``evt_in_data`` carries in idle cycles. A sender that holds its
data while idle saves that power.

.. table:: Event path stages

   =====  ======================  ========================================================
   stage  unit                    content
   =====  ======================  ========================================================
   S0     ``event_ingress``       input register, loaded from ``evt_in`` or the skid entry
   S1     ``event_ingress``       label-table result (next label, core mask, marker bit)
   S2     ``spine_broadcast``     trunk at the south end of the spine
   S3     ``spine_broadcast``     one bank for each row pair
   S4     ``spine_broadcast``     one bank for each row, gated per core by the mask
   S5     ``snn_core``            the core's input register
   =====  ======================  ========================================================

A packet in S1 moves to S2 when every core in its mask holds a credit. Each
such core then loses one credit. Stages S2 to S5 never stall. A packet in S0
moves to S1 whenever S1 is empty or moves on in the same cycle. A packet that
is not held in S1 therefore reaches S5 exactly five cycles after it was
loaded into S0.

Each core returns one credit through ``evt_credit`` when a packet leaves its
input FIFO. The credit returns through three register stages (row, row pair,
trunk) to a counter of its own in ``event_ingress``. Every counter starts at
4, the depth of the core's FIFO.

A marker bypasses the label table, goes to all eight cores (mask 8'hFF) and
so waits for a credit from every core.

4.3 Label table
---------------

``label_table`` holds 64 entries with the fields listed below.

.. table:: Label table entry

   ==============  =====  =====================================================
   field           bits   meaning
   ==============  =====  =====================================================
   valid           1      entry takes part in the lookup
   match           16     label to match, in the cared bits
   care            16     1 for each bit that the match compares
   next            16     next label, in the cared bits
   core mask       8      bit i sends the packet to ``u_core_i``
   ==============  =====  =====================================================

A label L matches entry e when e is valid and
``(L & care) == (match & care)``. The lowest matching index wins. The packet
leaves with the next label ``(next & care) | (L & ~care)`` and the entry's
core mask. One entry can thus route a block of groups with their offsets
kept. A packet that matches no entry is dropped and counted in DROP. A
packet whose entry has an empty core mask is dropped without being counted.

Only the label field changes on the way through the table. The bitmap and the
values are passed unchanged.

4.4 Top registers
-----------------

The AXI4-Lite address is 20 bits wide. Bit 19 selects the cores: addresses
0x80000 and above reach core ``addr[18:16]`` at word address ``addr[15:2]``.
The top's own registers, below 0x80000, are listed below. Every address is a
32-bit word, and ``addr[1:0]`` is ignored. ``wstrb`` is honoured byte by byte
on every writable register.

.. table:: Top registers

   ==================  ======  ======  ==============================================================
   address             name    access  content
   ==================  ======  ======  ==============================================================
   0x00000             ID      RO      [31:16] 16'h534E, [15:8] number of cores (8), [7:0] LANES (4)
   0x00004             STATUS  RO      [0] a core access has been sent on the configuration bus and
                                       not yet answered, [1] S0, the skid entry or S1 holds a packet
                                       or marker, [2] an output buffer of a core at the top, a merge
                                       node, or the hold or output register holds a packet or marker
   0x00008             DROP    W-clr   label-table misses, saturating at 2^32-1
   0x0000C             ERRORS  W-clr   SLVERR responses given, saturating
   0x00010             STEPS   W-clr   markers sent on ``spk_out``, wrapping
   0x01000 + 8e        MATCH   RW      entry e: [15:0] match, [31:16] care
   0x01004 + 8e        ROUTE   RW      entry e: [15:0] next, [23:16] core mask, [31] valid
   ==================  ======  ======  ==============================================================

Unused bits read as zero and ignore writes. A write to a read-only
register is answered OKAY and changes nothing. A write to a W-clr register
clears it whatever its data and strobes. An access to any other top address
gets SLVERR, and a write there changes nothing.

A write to MATCH or ROUTE is refused with SLVERR, leaving the entry
unchanged, when the entry after the write would be valid and
``(next | ~care) == 16'hFFFF``. Such an entry could give the marker's label
to a spike packet. Software therefore writes MATCH while the entry is not
valid, and sets valid with the last write of ROUTE.

A table write takes effect for every packet looked up after the write's
cycle. A packet looked up between the two writes of one entry sees a mix of
old and new fields, so software clears valid before it changes a live entry.

4.5 Configuration bus to the cores
----------------------------------

``array_regs`` reaches the cores through a pipelined bus with one request
outstanding. The request (``cfg_req`` pulse, ``cfg_write``, ``cfg_addr``,
``cfg_wdata``, ``cfg_wstrb``) passes three register stages to the selected
core. The answer (``cfg_ack`` pulse, ``cfg_err``, ``cfg_rdata``) returns
through three register stages, ORed over the cores, because only the
selected core answers. A core therefore holds ``cfg_err`` and ``cfg_rdata``
at zero outside its ``cfg_ack`` cycle. ``cfg_err`` gives SLVERR.

4.6 AXI4-Lite port
------------------

``axi_lite_slave`` accepts one write and one read at a time. A write is taken
at an ``aclk`` edge at which ``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_awready`` and ``s_axi_wready`` are all high, and a read at an edge at
which ``s_axi_arvalid`` and ``s_axi_arready`` are high. The timing of the
ready outputs is given in *SNN array: interface*, section 3.4. Responses are
OKAY (2'b00) or SLVERR (2'b10), and read data is zero with every SLVERR.

Each taken access is handed to ``array_regs`` in the core domain over a
four-phase handshake. The request level stays high until the answer level
rises, and the answer level stays high until the request falls. Writes and
reads have a handshake each. ``array_regs`` answers the top's registers at
once, also while a core access is outstanding. A status read therefore
waits for a core only when the read channel itself is occupied by a core
read.

Only one core access is outstanding. When a write and a read both need a
core, the one whose AXI4-Lite handshake came at the earlier ``aclk`` edge
goes first, and a tie goes to the write. A write and a read of top
registers taken at the same edge are also served write first.

When ``aresetn`` is asserted alone, the request level falls before its
answer. ``array_regs``, which only ``rst_n`` resets, then marks the
outstanding request as abandoned, lets it complete, discards its answer and
takes no new request on that channel until it has completed. An answer is
therefore never given to a later request. The other channel is served as
while a core access is outstanding. A top register read can therefore be
answered ahead of a write that was taken at the same edge and waits behind
an abandoned write.

When ``rst_n`` is asserted alone, ``axi_lite_slave`` sees the core domain in
reset, answers the access that it has handed over with SLVERR and holds its
ready outputs low until the core domain leaves reset.

The ready outputs are flops formed one ``aclk`` cycle ahead of a transfer.
The core domain can enter reset at a ``clk`` edge between two ``aclk``
edges, so each ready flop also reads the ``rst_n`` port. The ready outputs
fall at the first ``aclk`` edge that samples ``rst_n`` low and stay low
until the core domain leaves reset, which keeps every transfer out of the
core domain's reset. The path from the port at the south edge to these
flops at the north end is one of the top's longest port paths. The write
channel's address and data bank and the read channel's address bank are
clocked by the ready flops alone. A valid stays high until its handshake,
so these banks load at the edge that takes the transfer, and no port reaches
their clock gates.

4.7 Spike merge
---------------

``spike_merge`` is a tree of 2:1 nodes: one for each row (the row's west and
east core), one for each row pair, and the root, followed by the output
register that drives ``spk_out`` and a hold register. Each core's output
first enters a two-entry buffer at the top. The core holds two credits for
it, and the merge returns one credit for each packet that it takes from the
buffer, markers included.

A node serves its two inputs in round-robin order. It keeps the timestep
barrier. While one input shows a marker at its head, the node takes nothing
from that input and keeps serving the other one until that one also shows a
marker. The node then takes both markers and passes one. The root's marker is
therefore the output marker, and it leaves after every spike packet of the
same timestep from all eight cores. Packets from different cores may leave
in any order. Packets from one core leave in the order in which the core sent
them.

``spk_out_valid`` and ``spk_out_data`` come straight from the output
register. ``spk_out_ready`` only selects whether that register keeps the
packet it shows or takes the next one, which is the hold register's packet
if there is one and the root's otherwise. A copy of ``spk_out_ready`` is
registered for the rest of the merge. The hold register is full when the
output register showed a packet that was not taken, which the merge learns
one cycle later from that copy. The root is thus driven by registered state
alone. A packet that leaves the root at one edge shows on ``spk_out`` in the
next cycle, and one packet is sent a cycle while ``spk_out_ready`` is high.

The array has no internal path from the merge back to the spine.

5 Core (``snn_core``)
=====================

5.1 Ports
---------

The core's ports are listed below. They all sit on the core's short edge that
faces the spine. Every functional port is registered on the core side. The
exceptions are ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``.

.. table:: Core ports

   ================  =====  =====  ===============================================
   port              dir    width  meaning
   ================  =====  =====  ===============================================
   ``clk``           in     1      core clock
   ``rst_n``         in     1      core-domain reset from the top's pipeline
   ``evt_valid``     in     1      packet or marker at the input register
   ``evt_marker``    in     1      the packet is a timestep marker
   ``evt_data``      in     304    packet
   ``evt_credit``    out    1      one pulse for each packet that leaves the FIFO
   ``spk_valid``     out    1      output packet or marker
   ``spk_marker``    out    1      the output is the timestep marker
   ``spk_data``      out    304    output packet
   ``spk_credit``    in     1      one pulse for each packet that the merge takes
   ``cfg_req``       in     1      one-cycle request pulse
   ``cfg_write``     in     1      write when high, read when low
   ``cfg_addr``      in     14     word address
   ``cfg_wdata``     in     32     write data
   ``cfg_wstrb``     in     4      byte enables of a write
   ``cfg_ack``       out    1      one-cycle answer pulse
   ``cfg_err``       out    1      with ``cfg_ack``, the access was refused
   ``cfg_rdata``     out    32     with ``cfg_ack``, read data (zero for a write)
   ``scan_en``       in     1      scan shift enable
   ``scan_in``       in     2      chain inputs
   ``scan_out``      out    2      chain outputs
   ================  =====  =====  ===============================================

The marker bits carry the marker beside the packet, and ``cfg_wstrb`` lets a
byte store to a weight change one weight.

5.2 Normal operation
--------------------

A spike packet that leaves the FIFO is matched against the four layer
descriptors. It belongs to layer L when L is enabled and
``input_base <= label < input_base + groups``. The lowest matching layer wins.
The compare is done without 16-bit wraparound, so a layer with
``input_base + groups > 16'hFFFF`` never matches a low label. A packet that
matches no layer is dropped and counted in the core's STATUS. A layer with
zero rows matches and changes nothing. For a packet of group
``g = label - input_base`` in a layer with
``rows`` output rows, the core visits the rows ``r = 0 .. rows-1`` in order.

Input neuron i of the packet goes to lane ``l = i mod LANES`` as slot
``j = i div LANES``. In lane l the weight row for input i and output row r is

``address = (weight_base + (g * rows + r) * (32 / LANES) + j) mod 512``

and byte n of that 64-bit row is the weight from input i to neuron n of the
row. Bit 8 of the address selects one of the lane's two SRAMs.

The active inputs of each lane are taken in increasing order of i. In step c
of a row, each lane contributes its c-th active input, if it has one. The
step's lane sum for neuron n is the sum over lanes of ``weight * value``, in
full precision (18 bits), and the membrane update is

``v[n] = sat16(v[n] + lane_sum[n])``

applied once per step, in step order, where ``sat16`` limits the result to
-32768 .. 32767. A row therefore takes ``max over lanes of (active inputs in
the lane)`` cycles, which is ``ceil(k / LANES)`` for k active inputs spread
evenly over the lanes. A packet with an empty bitmap changes nothing.

The output row r of layer L is membrane row ``row_base + r``. Neuron n of
membrane row m is neuron ``8m + n`` of the core.

5.3 Timestep marker and fire sweep
----------------------------------

When a marker leaves the FIFO, the core waits until every update of the
earlier packets has been written, and then sweeps every enabled layer in
order of its index, and its rows in increasing order. For each neuron of a
swept row:

1. ``v1 = v - (v >>> leak_shift)``
2. the neuron fires when ``v1 >= threshold`` (signed compare)
3. a neuron that fires sends the spike value
   ``min(max(v1 >>> output_shift, 1), 127)``
4. the stored value becomes ``v1 - threshold`` if the neuron fired, else
   ``v1``

The spike value is taken before the threshold is subtracted and is at least
1, so a neuron that fires never sends zero. A leak shift of 0 clears the
membrane at every sweep.

Rows are packed four at a time. Packet p of layer L holds its rows
``4p .. 4p+3`` (those below ``rows``), with bit ``8(r - 4p) + n`` of the
bitmap and value for neuron n of row r. It carries the label
``output_label + p`` and is sent only if at least one of its neurons fired.
Inactive values are zero. After the last layer the core sends its marker.
Packets of the sweep leave in the order layer, then p.

Enabled layers must have disjoint output rows. The outcome for a row that two
enabled layers share is undefined. With disjoint rows, a core sends at most 35
spike packets and one marker per timestep (128 rows in four layers, each with
a partial last packet), so the array sends at most 8 x 35 spike packets and
one marker per timestep.

Packets behind the marker in the FIFO are taken only after the sweep and the
core's marker have been sent.

5.4 Core registers and memories
-------------------------------

The core's configuration space is addressed by 14-bit word addresses, as
listed below. Layer L (0 to 3) has its descriptor at ``8L + k``.

.. table:: Core address map

   =======================  ==============  ======  ======================================================
   word address             name            access  content
   =======================  ==============  ======  ======================================================
   8L + 0                   LAYER_INPUT     RW      [15:0] input label base, [22:16] groups, [31] enable
   8L + 1                   LAYER_WEIGHT    RW      [8:0] weight base
   8L + 2                   LAYER_OUTPUT    RW      [6:0] row base, [15:8] rows (0 to 128)
   8L + 3                   LAYER_LABEL     RW      [15:0] output label base
   8L + 4                   LAYER_FIRE      RW      [14:0] threshold, [19:16] leak shift, [27:24] output shift
   0x020                    CORE_STATUS     RO      [7:0] markers whose sweep is done, counted when the
                                                    core's marker enters its output FIFO (wrapping),
                                                    [15:8] unmatched packets (saturating),
                                                    [16] datapath busy
   0x021                    CORE_UPDATES    W-clr   synaptic updates applied (wrapping)
   0x022                    CORE_CYCLES     RO      cycles since the core domain left reset (wrapping)
   0x023                    CORE_LAST       RO      CORE_CYCLES in the cycle of the latest packet update
   0x800 + 4m + w           MEMBRANE        RW      row m (0 to 127), word w: [15:0] neuron 8m+2w,
                                                    [31:16] neuron 8m+2w+1
   0x1000 + 1024l + 2a + h  WEIGHT          RW      lane l, row a (0 to 511), half h: byte b is weight
                                                    to neuron 4h+b
   =======================  ==============  ======  ======================================================

Unused bits read as zero and ignore writes. Read-only and W-clr registers
behave as at the top (section 4.4). Every other address, including 8L + 5 to
8L + 7 and 0x024 to 0x7FF, answers with ``cfg_err`` and changes nothing.
``cfg_wstrb`` is honoured byte by byte on every register and memory word. A
memory word is written by reading its 64-bit row, merging the enabled bytes
and writing the row back. Each 32-bit half can therefore be written alone.

A write is refused with ``cfg_err``, leaving the register unchanged, when the
descriptor after the write would have

- ``rows > 128`` or ``row_base + rows > 128``, or
- an output label range that includes 16'hFFFF, that is
  ``output_label + max(ceil(rows / 4), 1) - 1 >= 16'hFFFF``.

Both rules apply to LAYER_OUTPUT and LAYER_LABEL writes, enabled or not.

A step in which a lanes contribute an input applies 8a synaptic updates,
and CORE_UPDATES adds them in the cycle of the membrane write. Any write to
CORE_UPDATES clears it and keeps the updates written in the clear's own
cycle. Whether updates of packets still in the datapath when the AXI4-Lite
write is taken count before or after the clear is free. CORE_CYCLES reads 0
in the first cycle in which the core domain is out of reset. These
three counters give the workload figure of section 8 without a view inside
the core.

CORE_STATUS, the three counters and addresses that answer with ``cfg_err``
are answered at once. A descriptor or memory access is taken only while the
datapath is idle, that is, while no packet is being matched, sequenced or
updated and no sweep is running. A pending access stops the core from taking
packets from its FIFO until it is answered. An access therefore never meets
a packet half done. Packets taken before the access use the old values and
packets taken after it the new ones.

5.5 Output credits
------------------

The core sends a packet or marker on ``spk_valid`` only while it holds a
credit. It starts with 2 credits after reset and gains one for each
``spk_credit`` pulse. Its output FIFO holds two packets, and the sweep stops
while the FIFO is full.

6 Core pipeline
===============

The core's units are listed below in data-flow order, with the stage that
each one occupies.

.. table:: Core units

   ====================  ======  =========================================================
   unit                  stage   function
   ====================  ======  =========================================================
   ``evt_fifo``          C0      input register and four-entry FIFO, credit on pop
   ``layer_regs``        D       descriptor match into the next-packet register,
                                 descriptors, status and configuration access
   ``spike_scanner``     D, A    splits the bitmap by lane and issues each lane's next
                                 active input from a find-first-set over its mask
   ``fetch_sequencer``   A       row and step counters, weight address per lane
   ``weight_bank``       R, W    two 256x64 SRAMs per lane (only the addressed one
                                 enabled) and the weight register
   ``lane_multiplier``   M       eight INT8 x INT8 products per lane
   ``lane_adder``        S       sum over lanes for each of eight neurons, and the
                                 membrane read address
   ``membrane_update``   U       read-modify-write with forwarding, saturating add
   ``fire_sweep``        F       leak, threshold and fire at the marker
   ``spike_packer``      P       packs four rows a packet, two-entry output FIFO
   ====================  ======  =========================================================

The membrane SRAM is read with the row address of stage S, so its data
arrives in stage U together with the lane sum. Stage U adds the lane sum to
that row, or to its own sum of the previous cycle when the previous update
hit the same row, saturates the result to 16 bits and writes the row at the
end of the same cycle. The forward select is computed one stage early and
registered. One cycle of forwarding is enough, because every write completes
before the next read that could see it.

The next packet is matched while the current one is sequenced, so the
sequencer starts the next packet in the cycle after the last step of the
current one. The weight and forward registers are clock gated by their
valid bits.

The fire sweep owns the membrane ports once the update pipeline is empty. It
reads one row a cycle and writes each row back two cycles later, after the
leak, the fire decision and the subtraction. The sweep starts a group of four
rows only when the output FIFO has room for its packet.

7 Memories
==========

The SRAMs are the kit's abstract models, each behind a wrapper that gives it
a simulation model of its own. Their Liberty is typical only, so timing
derates them by 10%, and figures that rest on them are estimates.

.. table:: Memories

   ========================  =================  ==============  ========  =====
   macro                     wrapper            size (um)       per core  array
   ========================  =================  ==============  ========  =====
   ``fakeram_256x64``        ``sram_weight``    16.72 x 42.00   8         64
   ``fakeregfile_128x64``    ``sram_membrane``  8.36 x 33.60    2         16
   ========================  =================  ==============  ========  =====

The weight SRAM is single-port. ``ce_in`` enables an access, ``we_in`` makes
it a write, and read data appears after the clock edge that samples the
address. The membrane SRAM has a read port (``rclk``, ``ren_in``,
``raddr_in``, ``rdata_out``) and a write port (``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``), both on ``clk``. Membrane SRAM 0 holds neurons 0
to 3 of every row and SRAM 1 neurons 4 to 7, 16 bits each, neuron n at
``[16(n mod 4) +: 16]``. A read of the row that is written at the same edge
returns the old row. The design never depends on that value.

Power for IR drop is 1.8 mW per ``fakeram_256x64`` and 2.4 mW per
``fakeregfile_128x64``.

8 Performance
=============

A group with k active inputs spread evenly over the lanes updates one
8-neuron row in ``ceil(k / 4)`` cycles. A group of 32 active inputs applies
256 updates per row in 8 cycles, or 32 per cycle. The workload figure is the
number of synaptic updates applied by the eight cores divided by eight times
the cycles from the first event accepted on ``evt_in`` to the last membrane
update before the marker (the edge of the last membrane write less the edge
that takes the first event). With balanced groups of 32 active inputs and
layers of at least four rows it must be at least 30.4.

The four input credits cover the credit round trip of about ten cycles only
for packets that keep the core busy for three cycles or more. Packets of one
row with four or fewer active inputs are limited to four per credit round
trip, about 40% of the row rate. The FIFO is not deepened for them, because
layers of one row are rare with this weight memory.

9 Integration rules
===================

The chip must keep the rules below.

- ``aclk`` is ``clk`` divided by two, with each rising edge of ``aclk``
  aligned to a rising edge of ``clk`` within the clock tree's skew budget.
- The fabric behind ``spk_out`` must accept spike packets without waiting for
  ``evt_in`` to move and without waiting for any AXI4-Lite response. Layers in
  different cores are joined through that fabric, and a fabric that holds
  ``spk_out_ready`` low until ``evt_in`` moves, or until a core access
  completes, can deadlock the loop, because a core access waits for an idle
  core and a core in its sweep waits for ``spk_out``.
- A fabric that stores one timestep for replay must hold 8 x 35 spike packets
  and one marker.
- A fabric that feeds ``spk_out`` back into ``evt_in`` must have room,
  without waiting for ``evt_in``, for 8 x 35 spike packets and one marker
  for each marker that it has sent on ``evt_in`` and not yet received on
  ``spk_out``.
- Each reset is held for at least 4 cycles of its own clock.

10 Floorplan
============

10.1 Core
---------

The core's die is 187.92 x 136.08 um (25,572 um2), with a core area of
183.60 x 131.76 um inside margins of 2.16 um. Its cells, taps and SRAMs
fill 52.3% of the core area on the routed layout (*Run: core at the freeze
outline*). The margins and the origin are multiples of 2.16 um, so that
rows (0.27 um), sites (0.054 um) and the SRAM pins on M4 (0.048 um) share
one grid. The outline and the pin positions are fixed from this layout on.

The macros are placed as listed below, for the R0 orientation. The west two
thirds of the core hold four lane columns at a pitch of 30.456 um, each
with one weight SRAM flush with the south edge and one flush with the
north edge. The weight SRAMs are mirrored (MY) so that their pins face the
13.74 um channel east of the column, where the lane's multipliers sit. The
membrane SRAMs stand in the east third with their pins facing west to the
lane adder and the update logic. A 16 um strip east of them holds the port
registers, the scanner, the input FIFO and the packer.

.. table:: Core macro placement (R0)

   ===========================  ===========  =================  ===========
   macros                       orientation  x (um)             y (um)
   ===========================  ===========  =================  ===========
   weight SRAMs, lanes 0 to 3   MY           2.160 + 30.456 k   2.16, 91.92
   membrane SRAMs 0 and 1       R0           161.352            2.16, 100.32
   ===========================  ===========  =================  ===========

All 707 ports sit on the east edge, on M4 and M6, in three groups from
south to north: the event port, then the clock, reset and scan pins around
the centre of the edge, then the spike and configuration ports.

10.2 Top
--------

The top places the cores in two columns of four around an 80.028 um spine,
the west column in R0 and the east column in MY, so that every port edge
faces the spine. Rows are numbered 1 (north) to 4 (south) at a pitch of
142.08 um, which leaves 6.0 um channels between the rows. The pitch is the
core height and 6 um rounded up to 0.192 um, the common step of the M4 and
M6 tracks, so that the cores' pins stay on the top's tracks. The die is
455.868 x 562.41 um, its height rounded up to a whole number of 0.27 um
rows. Standard cell rows exist only in the spine and stop
2 um from the cores' port edges. The PLL keep-out is 30 x 30 um, centred on
the spine and on the channel between rows 3 and 4, with a placement
blockage and routing blockages on M1 to M7.

11 Power grid
=============

The top's grid carries the whole array's supply from the bumps to the spine's
standard cells and to the M6 supply straps of the eight cores. M8 and M9 form
a dense mesh that carries nothing but power and spreads each bump's current.
Over each core, M7 straps drop onto the core's M6 straps. In the spine, the
rails reach M7 through M5 and M6 straps, so the via stacks from the rails
stop at M5. Both rails use the same layers, widths and pitches.

11.1 Core
---------

The core's grid has M1 and M2 rails on every row, M5 straps of 0.12 um at a
2.7 um pitch, and M6 straps of 0.288 um at a 5.4 um pitch (offset 0.513 um),
which are the core's supply pins. The SRAMs are joined from their M4 pins to
the M5 straps, and three more M5 strap pairs run over the membrane SRAMs.
On the routed layout re-implemented for the rebudget, sign-off reads a drop
of 0.270% on VDD and 0.342% on VSS against the core's share of 0.4%.

11.2 Top: supply current
------------------------

The grid is sized for the power figures of sign-off's workload, listed below
for each rail at 0.7 V.

.. table:: Supply current for each rail

   ========================  ==========  ==========
   load                      power (mW)  current (mA)
   ========================  ==========  ==========
   one core                  65.08       93.0
   eight cores               520.67      743.8
   top's own cells           5.95        8.5
   array                     526.62      752.3
   ========================  ==========  ==========

A core draws its current over its whole area, about 2.5 W/mm2 on average
and up to six times that in a 10.8 um square over its SRAMs and the logic
next to its port edge. The top's own cells draw under 0.2 W/mm2, so the
spine's straps are set by the via stacks and the routing tracks, not by the
current.

11.3 Top: layers
----------------

The straps of the grid are listed below. Offsets are measured from the die's
lower left corner, and the VSS strap of each pair lies one width plus the
spacing above or to the right of the VDD strap.

.. table:: Straps of the top grid

   =====  ===========  ==========  ============  ==========  ===========  ===================
   layer  direction    width (um)  spacing (um)  pitch (um)  offset (um)  where
   =====  ===========  ==========  ============  ==========  ===========  ===================
   M1     horizontal   0.018       n/a           0.54        0            spine rows
   M2     horizontal   0.018       n/a           0.54        0            spine rows
   M5     vertical     0.12        0.072         10.8        2.0          spine
   M6     horizontal   0.288       0.096         21.6        2.0          spine
   M7     vertical     0.288       0.352         21.6        4.0          spine and channels
   M7     vertical     0.544       2.156         5.4         1.0 (core)   over the cores
   M8     horizontal   1.8         1.0           5.6         1.0          whole die
   M9     vertical     1.8         1.0           5.6         1.0          whole die
   =====  ===========  ==========  ============  ==========  ===========  ===================

M8 and M9 each cover 32% of the die for each rail. The 1.8 um width stays
under the kit's 2.0 um maximum and under the 1.805 um width from which two
cuts are required, and 1.0 um is the kit's spacing for metal of 1.0 um and
wider. The M7 straps over a core belong to the core grid and are placed from
each core's lower left corner, and the top's own M7 straps stay 2 um clear of
every core. The M6 straps of the spine end at the outermost M5 and M7 straps
that they join, at least 3.9 um short of the cores' port edges, so that they
face no core pin. One M6 strap of each rail also crosses the die in the
channel between rows 1 and 2, clear of every core.

11.4 Top: vias
--------------

Every crossing of two straps of one rail carries a via array, as listed
below. The cut pitches of V6 and V8 are set wider than the technology LEF's,
because pdngen's default V6 pitch breaks the deck's 45 nm spacing and V8
arrays at the LEF pitch fail sign-off's GDS checks.

.. table:: Vias of the top grid

   =========  ===================  ===============  ==================================
   layers     crossing (um)        cut pitch (um)   cuts
   =========  ===================  ===============  ==================================
   M1 to M2   rails                0.036            one row along the rail
   M2 to M5   0.018 x 0.12         LEF              3 (V2), 2 (V3), 2 (V4)
   M5 to M6   0.12 x 0.288         LEF              2
   M6 to M7   0.288 x 0.288        0.078            4 (spine)
   M6 to M7   0.288 x 0.544        0.078            28 (onto a core's M6 strap)
   M7 to M8   0.544 x 1.8          LEF              161
   M8 to M9   1.8 x 1.8            0.114            256
   =========  ===================  ===============  ==================================

A stack from a rail reaches only M5. Its pads are 0.090 x 0.034 um on M3 and
0.104 x 0.024 um on M4, and it has no pad on M5 or M6.

11.5 Top: bumps
---------------

The VDD and VSS bumps each stand on a 50 um square grid, the VSS grid offset
by half a pitch in both directions, and the two grids together are centred on
the die. Each 16 um pad lands on every M9 strap of its rail whose centre line
passes under it (two or three straps), and the drop analysis feeds each of
these straps at three points 6 um apart, as written by ``make top-bumps``.
The bumps of the freeze floorplan (455.868 x 562.41 um) are listed below.

.. table:: Bumps on the freeze floorplan

   ====  =====  =======  ====  ==============  ==============  ======  ==========
   rail  bumps  columns  rows  x, first and    y, first and    feed    current a
                               last (um)       last (um)       points  bump (mA)
   ====  =====  =======  ====  ==============  ==============  ======  ==========
   VDD   99     9        11    15.43, 415.43   18.71, 518.71   858     7.6
   VSS   99     9        11    40.43, 440.43   43.71, 543.71   825     7.6
   ====  =====  =======  ====  ==============  ==============  ======  ==========

11.6 Top: drop budget
---------------------

The limit of 2.5% of the supply (17.5 mV at 0.7 V) for each rail is shared
between the levels, since their drops add. The core keeps 0.4% and the top
2.1% (14.7 mV). The core's own drop is measured with every point of its M6
straps held at the supply (section 11.1).

The top's share is checked with the core's own current drawn where the core
takes it from its M6 straps, at its V5 landings, so the top's figure covers
the core's M6 straps between the top's V6 arrays and those landings, and the
two levels add without a gap or an overlap. The estimate below comes from
OpenROAD's analyze_power_grid on the floorplan, with the bump feed points as
sources, each core's 93.0 mA spread over its 1,650 V5 landings as in the
core's own analysis, and the top's 5.95 mW spread over the spine's taps. It is
a design estimate and not sign-off. The core's current map comes from the
core's sign-off run on the previous outline (181.44 x 129.6 um), scaled to
the freeze outline, and the floorplan of the estimate had 10.8 um channels
(die 455.868 x 576.72 um) where the layout has 6.0 um. The column for both
levels adds the core's drop of that previous outline (2.5 mV).

.. table:: Estimated drop of the top against its share

   ====  ==============  ===============  ==============  ===================  ============
   rail  top, estimate   top share        margin          top and core         limit
   ====  ==============  ===============  ==============  ===================  ============
   VDD   5.2 mV, 0.74%   14.7 mV, 2.1%    9.5 mV          7.7 mV, 1.09%        17.5 mV, 2.5%
   VSS   6.8 mV, 0.97%   14.7 mV, 2.1%    7.9 mV          9.3 mV, 1.33%        17.5 mV, 2.5%
   ====  ==============  ===============  ==============  ===================  ============

The worst drop on each rail lies in the east third of a core, under the
membrane SRAMs and the update logic next to the spine (``u_core_5`` on VDD,
``u_core_6`` on VSS). The path of its current from the nearest bump splits
over the layers as listed below. M6 is the core's own strap between the top's
V6 array and the core's V5 landing.

.. table:: Worst estimated drop by layer (mV)

   ====  ====  ====  ====  ====  ====  ====  ====  =====
   rail  M9    V8    M8    V7    M7    V6    M6    total
   ====  ====  ====  ====  ====  ====  ====  ====  =====
   VDD   0.55  0.06  2.29  0.01  0.54  0.22  1.49  5.16
   VSS   1.93  0.16  2.68  0.07  0.39  0.23  1.35  6.79
   ====  ====  ====  ====  ====  ====  ====  ====  =====

11.7 Top: sign-off's drop check
-------------------------------

Sign-off's ``ir`` check loads each core by ``psm::set_inst_power`` on the
core instance. The solver then draws the core's whole current from one node
tied to the midpoint of every M6 pin strap, so it charges the top with the
drop along half of each core strap at full current, which neither the core nor
the top has. On this grid and floorplan the same solver reads 1.99% on VDD
and 1.87% on VSS in that way, against the estimate of 0.74% and 0.97%.
Sign-off's figure is the one judged against the top's share of 2.1%. The
estimate above is the drop that the grid is sized for.

12 Clock structure
==================

12.1 Core
---------

The core's tree is built by the tree builder from SLVT BUFx12 buffers, with
the wire RC of M5 for clock nets. The SRAM clock pins are taken off the net
before the tree and hung on taps of the register tree afterwards, with the
weight SRAMs 40 ps and the membrane read port 50 ps ahead of the register
target. Register branches below the target are then raised by BUFx4 delay
cells to 85% of the way up the register arrivals, which halves the skew at a
cost of about 12 ps of mean insertion.

The insertion delay from the clock pin to the registers of the routed core
is listed below, with the skew over its 5,973 registers (*Run: core rebuilt
with scan enable timed in shift*, section 1). It is what the top pays for in
OCV on every path that crosses the core's edge, so the tree is kept as short
as the core allows. SLVT in place of LVT tree buffers shortened it by about
35 ps at the freeze outline (*Run: core at the freeze outline*). The core's
own report counts the BUFx4 driving cell of the core's constraints at the
clock pin. The timing views are written without it, with an ideal edge at
the pin, and the top's clock balance aims at the mean measured that way,
which the flow writes beside each view.

.. table:: Core clock insertion

   ======  ==================  ====================  ==========
   corner  report mean (ps)    ideal edge mean (ps)  skew (ps)
   ======  ==================  ====================  ==========
   SS      266.0               237.7                 80.9
   FF      165.5               155.3                 66.0
   ======  ==================  ====================  ==========

On the routed tree of the previous layout (LVT buffers, 293 ps mean at SS), a
register sat seven to nine cells behind the clock pin. Of its mean insertion,
188 ps were buffers (34 ps the root, 61 ps the two upper levels and 92 ps the
levels below the clock gates), 23 ps the clock gates, 37 ps delay cells of
the tree builder and of the branch balance, 19 ps wire, and 27 ps the port
model's BUFx4 driving the 70 um net from the pin to the root. The last part
is replaced at the top by the top's own tap.

12.2 Top: distribution
----------------------

``clk`` enters at the south end of the spine and reaches the eight cores and
the top's registers through a trunk that the flow builds before the tree
builder runs. A root buffer beside the port drives the trunk up the spine's
axis to its midpoint between the northern and southern rows. From there a
binary tree over the four core rows branches at the points midway between
the rows that each branch serves, so that every row lies the same wire
length from the root. The branch points between rows 3 and 4 fall inside
the PLL keep-out, so every branch point of that level moves sideways past
the keep-out, and its twin between rows 1 and 2 moves with it to keep the
branches equal.

Each row ends in a tap of two buffers on the spine's axis, level with the
cores' clock pins. One drives both cores of the row through stubs of equal
length, which the mirrored placement of the two columns provides. The other
drives the top's own registers of that row through a local tree, which the
tree builder makes below the tap and below every clock gate.

The trunk and the stubs carry a routing rule of three times the minimum
width and twice the minimum spacing on M6 and M7, and the layers' own width
and spacing below M6. A width of twice the minimum would break the rule
against even multiples of the minimum width. Clock nets that drive no
register route on M6 and M7, so the trunk runs vertically on M7.

Every clock gate and every register without a gate hangs from one row
tap. A register bank that exchanges data with a core hangs from that core's
row, so that the core and its port registers share the trunk down to the
tap. Every other bank hangs from the row nearest to its registers.

``aclk`` enters at the north end, beside the registers that cross between
the clocks, while ``clk`` reaches them over about 490 um of trunk whose
delay is mostly wire. So that the two insertions scale alike from SS to FF,
``aclk`` first runs down the spine and back through a line of four trunk
buffers under the trunk's routing rule: a root beside the port, one buffer
140 um below it and one 280 um below it, at x = 200 um, and a tap level
with its registers. The tap drives the AXI4-Lite registers through a tree
of its own, and a chain of delay cells between the port and the line's
root sets the insertion equal to ``clk``'s at the crossing registers.

12.3 Top: targets
-----------------

The targets of the structure are listed below, with the corner at which
each is judged. Arrivals are midway between early and late, as sign-off
takes them.

.. table:: Clock structure targets

   ======================================================  ===============  ===========
   target                                                  value            corners
   ======================================================  ===============  ===========
   spread of the eight cores' clock pins                   at most 20 ps    SS
   top port registers against the cores' port registers    within 30 ps     SS and FF
   top registers                                           core pin plus    SS
                                                           core insertion
   ``aclk`` against ``clk`` at the crossing registers      within 30 ps     SS and FF
   register clock pin slew                                 at most 60 ps    TT
   register clock pin to its leaf buffer                   at most 20 um    \-
   clock cell to a routing keep-out                        at least 5 um    \-
   ======================================================  ===============  ===========

The cores' registers sit one core insertion behind their clock pins (section
12.1). Every core port is budgeted from the mean arrival at the core's
registers, and the top's port registers must meet the same arrival, because
an offset between the two moves slack across the boundary, to one side for
setup and to the other for hold. The 30 ps window is a third of the smallest
setup slack of a core port group in flat timing before the rebudget (82.9 ps,
``evt_*`` into the cores at SS). The eight cores share one set of budgets,
and the top's registers of each row are matched to that row's cores, so the
spread between the cores' pins comes on top of the match between rows. The 20
ps spread leaves 10 ps of the 30 ps window for the match.

The top's registers cannot come before the cores' registers, and these
cannot come before the trunk has reached the farthest row. The shortest
insertion of the top is therefore the trunk's delay to a core pin plus the
core's insertion, and the trunk is built for the shortest delay to its most
distant row, not for the shortest wire.

The slew limit is sign-off's, which judges it at TT only. On the routed
first pass, all register clock pins within 20 um of their leaf buffer
stayed under 57 ps at TT, and all pins above 60 ps lay 33 to 142 um from
their buffer. The distance is therefore the rule that the flow holds to,
and the slew is checked at SS, where it is higher than at TT.

12.4 Top: trunk
---------------

The trunk's cells and rules are listed below. The trunk buffers are placed
on the row and site nearest to their point and fixed there, since the tree
builder otherwise moves a tap's driver to the root of the tree below it.

.. table:: Trunk cells and rules

   =======================================  ====================================
   item                                     value
   =======================================  ====================================
   trunk, branch and tap cells              ``BUFx12f_ASAP7_75t_SL``
   greatest distance between trunk buffers  200 um
   routing rule                             width 3x, spacing 2x, M6 and M7
   layers of non-leaf clock nets            M6 and M7
   distance from keep-outs                  5 um
   tree buffers                             ``BUFx12_ASAP7_75t_L``
   delay cells, ``clk``                     ``BUFx4_ASAP7_75t_L``, about 27 ps at SS
   delay cells, ``aclk`` root               ``BUFx4_ASAP7_75t_SL``, 20.1 ps at SS,
                                            13.1 ps at FF
   =======================================  ====================================

The trunk's geometry follows from the rows of cores, as listed below for
the first routed outline of the top, on which the structure was tried, and
for the freeze outline, with the core pins at the middle of the cores'
port edges and the keep-out on the channel between rows 3 and 4. Lengths
are in um along the route, without the detour of the root's wire round the
keep-out.

.. table:: Trunk geometry

   ======================================  ==================  ==================
   item                                    first outline       freeze outline
   ======================================  ==================  ==================
   row pitch                               138.24              142.08
   rows 1 to 4 (y)                         479.5, 341.3,       494.3, 352.2,
                                           203.0, 64.8         210.1, 68.0
   root branch point (y)                   272.2               281.2
   branch points (y)                       410.4, 133.9        423.2, 139.1
   sideways move of the branch points      19.5                about 20
   root port to root branch point          292                 about 300
   root branch point to each row tap       247                 253
   stub to each core                       40                  40
   trunk buffers in all                    16                  16
   ======================================  ==================  ==================

12.5 Top: balance
-----------------

After the tree is built, the top's registers are raised to the cores'
registers by delay cells only:

1. Every clock pin of a register more than 20 um from its leaf buffer gets
   a buffer beside it, shared with the other far pins of that leaf.
2. The target is the mean of the cores' clock pins plus the core
   insertion.
3. A clock gate on the free part of a row's tree whose branch would lie
   more than 10 ps past the target once step 5 has raised its row moves to
   the row's early tap: a buffer beside the row's top tap on the same
   trunk net, ahead of the row's delay cells.
4. Where 85% of the registers below a row's top tap would still lie past
   the target, every core driver is delayed alike.
5. Each row's tree below its top tap is raised by delay cells at that tap
   until 85% of its registers are at or short of the target.
6. Each clock gate is raised as a whole by delay cells ahead of it, without
   passing the target, which also gives its enable the same time.
7. Each leaf buffer still more than 10 ps short of the target gets its own
   delay cells, leaves that hang from another leaf's net after that one.
   Where a leaf's net also drives further buffers, the cells go ahead of
   its own registers only.
8. Delay cells go between the ``aclk`` port and its line in two rounds, the
   second taking the count that leaves the smaller of the SS and FF gaps at
   the crossing registers.
9. Every clock cell is moved at least 5 um clear of a routing keep-out.

The top's scan segments are then regrouped by clock leaf, and the leaves
of a segment follow one another from the latest clock to the earliest, so
that no step of a chain goes to a flop clocked later than the one before
it. Leaves within 10 ps of each other keep their placed order.

12.6 Top: measured
------------------

The structure was first built on the first-pass placed top (first outline,
the core abstract of that pass with 293 ps and 171 ps of insertion), and
then on the freeze outline with the registered top ports and the new core
(*Run: top on the freeze outline to global route*, sections 2 and 3). Its
figures after the tree and its timing repair, with placement parasitics,
are listed below in ps.

.. table:: Clock structure after the tree

   ======================================================  ==============  ==============  ==============  ==============
   figure                                                  first, SS       first, FF       freeze, SS      freeze, FF
   ======================================================  ==============  ==============  ==============  ==============
   cores' clock pins                                       231.2 to 233.3  176.5 to 178.8  361.6 to 362.9  253.2 to 254.1
   top registers, mean                                     524.1           343.7           621.8           403.3
   top registers, range                                    497.9 to 588.9  325.9 to 393.1  601.3 to 713.1  385.5 to 459.4
   top registers, skew                                     91.0            67.3            111.7           73.9
   cores' registers against their top port registers       -2.7 to +6.9    +1.4 to +12.6   -15.8 to -0.5   +1.4 to +19.4
   ``aclk`` against ``clk`` at the crossing registers      +21.5           -5.4            +4.2            -14.2
   register clock pin slew, worst                          57.3            \-              92.7            \-
   hold buffers                                            4,538           \-              7,381           \-
   ======================================================  ==============  ==============  ==============  ==============

The remaining skew comes from clock gate branches deeper than the target,
whose registers cannot be lowered by delay cells. On the freeze outline the
top's local trees reached up to 687 ps before the balance, later than the
cores' registers, so the cores were delayed by five cells and the insertion
grew to 622 ps, against the shortest insertion that the target asks for.
Eleven clock pins of ``u_merge/g_buffer[1]`` exceed 60 ps there.

The routed tops carry a later tree on the same outline (*Run: top routed on
the freeze outline*). It left no register clock pin over 60 ps at SS, and
the tree stage and the repair at global route left 7,706 hold buffers (same
record, section 1). Sign-off puts the worst clock pin slew of the routed top
of flow f8b7585 at 34.3 ps at TT (*Run: top fresh route and ECO*, section
3), and the check passes on the top of ba1bf7a. On that top the port
register skew is 160.1 ps at SS against 44.45 ps, with the registers of
its two-entry input buffer behind clock gates at the end of a row 4 leaf
about 130 ps after the mean (*Run: top timing and closing ECOs*, section 2).

The ``aclk`` root's delay cells scale by about 1.54 between SS and FF and
the ``clk`` trunk, which is mostly wire, by much less, so no number of
cells brings both corners within 30 ps (*Run: top routed on the freeze
outline*, section 2). ``aclk`` therefore runs through a line of four trunk
buffers along the spine ahead of its tree. On release 1.0 ``make
check-clock-tree`` puts ``aclk`` 10.1 ps ahead of ``clk`` at SS and 7.8 ps
at FF at the crossing registers. The port register skew (60.8 ps at SS
against 44.45 ps) stays open (*Run: release build of the top and its
sign-off*, sections 3 and 4).
