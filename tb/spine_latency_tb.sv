// ============================================================================
// spine_latency_tb.sv
// Spine latency probe around the top testbench
// ============================================================================
`timescale 1ps / 1ps

module spine_latency_tb;

  localparam int CORES = 8;

  snn_array_tb bench ();

  // ==========================================================================
  // Probe points
  // ==========================================================================
  // Each is read at the falling edge of clk, where it holds the value that
  // the next rising edge samples. The bench drives its inputs 1 ps after the
  // rising edge, so that read never races it.
  wire             reset   = bench.dut.reset_south;
  wire             taken   = bench.evt_in_valid & bench.evt_in_ready;
  wire [303:0]     data_in = bench.evt_in_data;
  wire             s0_full = bench.dut.u_ingress.s0_valid;
  wire             s0_free = ~bench.dut.u_ingress.s0_valid | bench.dut.u_ingress.s0_move;
  wire             hold    = bench.dut.u_ingress.lookup_hold;
  wire             s1_load = bench.dut.u_ingress.s1_load;
  wire             s0_keep = bench.dut.u_ingress.s0_keep;
  wire             issue   = bench.dut.u_ingress.issue_valid;
  wire [CORES-1:0] mask    = bench.dut.u_ingress.issue_mask;
  wire [CORES-1:0] arrive  = {bench.dut.u_core_7.evt_valid, bench.dut.u_core_6.evt_valid,
                              bench.dut.u_core_5.evt_valid, bench.dut.u_core_4.evt_valid,
                              bench.dut.u_core_3.evt_valid, bench.dut.u_core_2.evt_valid,
                              bench.dut.u_core_1.evt_valid, bench.dut.u_core_0.evt_valid};
  wire [CORES-1:0] marker  = {bench.dut.u_core_7.evt_marker, bench.dut.u_core_6.evt_marker,
                              bench.dut.u_core_5.evt_marker, bench.dut.u_core_4.evt_marker,
                              bench.dut.u_core_3.evt_marker, bench.dut.u_core_2.evt_marker,
                              bench.dut.u_core_1.evt_marker, bench.dut.u_core_0.evt_marker};
  wire [303:0]     arrived [CORES];

  assign arrived[0] = bench.dut.u_core_0.evt_data;
  assign arrived[1] = bench.dut.u_core_1.evt_data;
  assign arrived[2] = bench.dut.u_core_2.evt_data;
  assign arrived[3] = bench.dut.u_core_3.evt_data;
  assign arrived[4] = bench.dut.u_core_4.evt_data;
  assign arrived[5] = bench.dut.u_core_5.evt_data;
  assign arrived[6] = bench.dut.u_core_6.evt_data;
  assign arrived[7] = bench.dut.u_core_7.evt_data;

  // ==========================================================================
  // Packet tracking
  // ==========================================================================
  // S0 is open at an edge where it is empty or moves on and no register read
  // holds the label table. Whether it took a packet there shows in s0_valid
  // after the edge, so each open edge is settled at the next falling edge,
  // ahead of that edge's own moves. A packet is late when S0 is open and the
  // packet is left waiting for it, which includes one taken at that edge.
  //
  // A packet is clean when it waited nowhere: S0 was open at every edge from
  // its transfer to its load, and it then spent one cycle in S0 and one in S1.
  // A packet that the skid entry took waited. Bitmap and values travel
  // unchanged, so each arrival is compared with the packet that the bench
  // handed over; the label is rewritten by the table, and the data of a
  // marker is don't-care inside the array.
  longint edge_count = 0;
  longint s1_edge;
  bit     s0_open    = 1'b0;

  typedef struct {
    longint       taken;
    longint       loaded;
    longint       issued;
    bit           waited;
    bit           clean;
    bit           marker;
    logic [287:0] body;
  } packet_t;

  packet_t waiting [$];
  packet_t in_s0;
  packet_t in_s1;
  packet_t in_flight [CORES][$];

  longint transfers = 0;
  longint loads     = 0;
  longint unmatched = 0;
  longint late      = 0;
  int     deepest   = 0;

  int     packets     [CORES];
  int     clean_count [CORES];
  int     stray       [CORES];
  int     wrong       [CORES];
  longint clean_min   [CORES];
  longint clean_max   [CORES];
  longint issue_min   [CORES];
  longint issue_max   [CORES];
  longint port_min    [CORES];
  longint port_max    [CORES];
  longint port_least  [CORES];

  initial begin
    for (int i = 0; i < CORES; i++) begin
      clean_min[i]  = 1 << 30;
      clean_max[i]  = -1;
      issue_min[i]  = 1 << 30;
      issue_max[i]  = -1;
      port_min[i]   = 1 << 30;
      port_max[i]   = -1;
      port_least[i] = 1 << 30;
    end
  end

  // A value outside a site's range so far is printed at once, so that a run
  // stopped by an assertion still shows it.
  function automatic void widen(input int core, input string from, input longint cycles,
                                inout longint low, inout longint high);
    if (cycles < low || cycles > high)
      $display("SPINE NOTE core %0d: %0d cycles from %s at edge %0d", core, cycles, from, edge_count);
    if (cycles < low) low = cycles;
    if (cycles > high) high = cycles;
  endfunction

  always @(negedge bench.clk) begin
    // S0 at the previous edge
    if (s0_open) begin
      if (s0_full) begin
        loads++;
        if (waiting.size() == 0) begin
          unmatched++;
          $display("SPINE UNMATCHED: S0 took a packet at edge %0d with none taken on evt_in", edge_count - 1);
        end else begin
          in_s0        = waiting.pop_front();
          in_s0.loaded = edge_count - 1;
        end
      end else if (waiting.size() != 0) begin
        late++;
        $display("SPINE LATE: S0 open at edge %0d, but the packet taken on evt_in at edge %0d still waits",
                 edge_count - 1, waiting[0].taken);
      end
    end
    if (waiting.size() > deepest) deepest = waiting.size();

    // Arrivals at the cores' input registers
    for (int i = 0; i < CORES; i++) begin
      if (arrive[i]) begin
        if (in_flight[i].size() == 0) begin
          stray[i]++;
          $display("SPINE STRAY core %0d: input valid at edge %0d with no packet issued to it", i, edge_count);
        end else begin
          packet_t packet;
          longint  from_port;
          packet    = in_flight[i].pop_front();
          from_port = edge_count - packet.taken;
          packets[i]++;
          if (marker[i] != packet.marker || !packet.marker && arrived[i][303:16] != packet.body) begin
            wrong[i]++;
            $display("SPINE WRONG core %0d: packet at edge %0d is not the one taken on evt_in at edge %0d",
                     i, edge_count, packet.taken);
          end
          widen(i, "issue", edge_count - packet.issued, issue_min[i], issue_max[i]);
          if (from_port < port_least[i]) port_least[i] = from_port;
          if (packet.clean) begin
            clean_count[i]++;
            widen(i, "S0", edge_count - packet.loaded, clean_min[i], clean_max[i]);
            widen(i, "evt_in", from_port, port_min[i], port_max[i]);
          end
        end
      end
    end

    // S1 into the spine and S0 into S1
    if (issue) begin
      for (int i = 0; i < CORES; i++) begin
        if (mask[i]) begin
          packet_t packet;
          packet        = in_s1;
          packet.issued = edge_count;
          packet.clean  = !packet.waited && s1_edge - packet.loaded == 1 && edge_count - s1_edge == 1;
          in_flight[i].push_back(packet);
        end
      end
    end
    if (s1_load && s0_keep) begin
      in_s1   = in_s0;
      s1_edge = edge_count;
    end

    // The port, and every packet still waiting when S0 cannot take
    s0_open = s0_free && !hold && !reset;
    if (taken) begin
      packet_t packet;
      packet.taken  = edge_count;
      packet.waited = 1'b0;
      packet.marker = data_in[15:0] == 16'hFFFF;
      packet.body   = data_in[303:16];
      waiting.push_back(packet);
      transfers++;
    end
    if (!s0_open)
      foreach (waiting[k]) waiting[k].waited = 1'b1;

    // The reset clears every stage and the skid entry at this edge, after
    // the arrivals above
    if (reset) begin
      for (int i = 0; i < CORES; i++) in_flight[i].delete();
      waiting.delete();
    end
    edge_count++;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  final begin
    $display("SPINE input transfers %0d loads %0d unmatched %0d late %0d waiting %0d deepest %0d",
             transfers, loads, unmatched, late, waiting.size(), deepest);
    for (int i = 0; i < CORES; i++)
      $display("SPINE core %0d packets %0d clean %0d from_s0 %0d %0d from_issue %0d %0d stray %0d in_flight %0d from_port %0d %0d port_least %0d wrong %0d",
               i, packets[i], clean_count[i], clean_min[i], clean_max[i], issue_min[i], issue_max[i],
               stray[i], in_flight[i].size(), port_min[i], port_max[i], port_least[i], wrong[i]);
  end

endmodule
