// ============================================================================
// snn_array_tb.sv
// Self-checking testbench of snn_array from model vectors
// ============================================================================
`timescale 1ps / 1ps

module snn_array_tb;

  localparam int          CORES        = 8;
  localparam int          PACKET_BITS  = 304;
  localparam logic [15:0] MARKER_LABEL = 16'hFFFF;
  localparam longint      NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [3:0]  ABANDONED    = 4'hF;

  localparam logic [19:0] CORE_BASE    = 20'h80000;
  localparam int          CORE_UPDATES = 'h021;
  localparam int          CORE_CYCLES  = 'h022;
  localparam int          CORE_LAST    = 'h023;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks change in one process, so every aclk edge is also a clk edge
  // and no flop sees the other clock's edge a delta cycle late.
  logic   clk       = 1'b0;
  logic   aclk      = 1'b0;
  time    clk_rise  = 0;
  time    aclk_rise = 0;
  longint cycle     = 0;
  real    period_ns = 0.889;
  int     high_ps;
  int     low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps);
      if (!aclk) aclk_rise = $time;
      clk_rise = $time;
      clk      = 1'b1;
      aclk     = ~aclk;
      #(high_ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                   rst_n         = 1'b0;
  logic                   aresetn       = 1'b0;
  logic                   evt_in_valid  = 1'b0;
  logic                   evt_in_ready;
  logic [PACKET_BITS-1:0] evt_in_data   = '0;
  logic                   spk_out_valid;
  logic                   spk_out_ready = 1'b0;
  logic [PACKET_BITS-1:0] spk_out_data;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [19:0]            s_axi_awaddr  = '0;
  logic                   s_axi_wvalid  = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready  = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [19:0]            s_axi_araddr  = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready  = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   scan_en       = 1'b0;
  logic [15:0]            scan_in       = '0;
  logic [15:0]            scan_out;

  snn_array dut (
    .clk,
    .rst_n,
    .aclk,
    .aresetn,
    .evt_in_valid,
    .evt_in_ready,
    .evt_in_data,
    .spk_out_valid,
    .spk_out_ready,
    .spk_out_data,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_awaddr,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_araddr,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // ==========================================================================
  // Verdict, watchdog and random streams
  // ==========================================================================
  int          errors   = 0;
  longint      watchdog = 200000;
  longint      progress = 0;
  int unsigned seed     = 1;
  int unsigned ready_state;
  int unsigned gap_state;
  int unsigned axi_state;
  int unsigned junk_state;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [PACKET_BITS-1:0] junk();
    logic [PACKET_BITS-1:0] value = '0;
    for (int word = 0; word < 10; word++) value = {value[PACKET_BITS-33:0], draw(junk_state)};
    return value;
  endfunction

  // A run also ends when nothing moves for 20,000 cycles, which is far
  // longer than the longest wait of a busy core or a vector file.
  always @(posedge clk) begin
    if (cycle >= watchdog) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (cycle - progress > 20000) begin
      $display("BENCH FAIL: nothing moved since cycle %0d", progress);
      $finish;
    end
  end

  // ==========================================================================
  // Registered outputs
  // ==========================================================================
  // Every input moves 1 ps after a clock edge, so an output that changes at
  // any other time has a path from an input port.
  always @(evt_in_ready, spk_out_valid, spk_out_data)
    if ($time != clk_rise) fail("evt_in_ready or spk_out changed between clock edges");

  always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
           s_axi_rvalid, s_axi_rdata, s_axi_rresp)
    if ($time != clk_rise) fail("AXI4-Lite output changed between clock edges");

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // Cycles are numbered by the clk edge that samples them, and aclk rises at
  // the even edges. With rst_n first sampled low in cycle L and first sampled
  // high in cycle R, evt_in_ready and spk_out_valid must be low in cycles L+1
  // to R+3, and the AXI4-Lite port takes no transfer in cycles L+4 to R+3.
  // With A the first aclk edge at or after L, the AXI4-Lite ready outputs
  // must be low from cycle A+1, so no aclk edge from A+2 to R+3 sees one
  // high. CORE_CYCLES is 0 in R+4.
  longint core_hold_from  = 1;
  longint core_hold_to    = NEVER;
  longint core_axi_from   = 4;
  longint core_axi_to     = NEVER;
  longint core_ready_from = 2;
  longint core_ready_to   = NEVER;
  longint core_release    = 0;
  longint axi_hold_from   = 2;
  longint axi_hold_to     = NEVER;

  function automatic bit in_window(input longint label, input longint from, input longint to);
    return label >= from && label <= to;
  endfunction

  // ==========================================================================
  // Events in
  // ==========================================================================
  logic [PACKET_BITS-1:0] event_queue [$];
  int     ready_pct         = 100;
  int     ready_high        = 0;
  int     ready_low         = 0;
  int     ready_phase       = 0;
  int     gap_pct           = 0;
  int     gap_fixed         = 0;
  int     gap_left          = 0;
  bit     flush_events      = 1'b0;
  longint events_taken      = 0;
  longint events_queued     = 0;
  bit     figure_armed      = 1'b0;
  longint figure_first      = -1;
  bit     first_event_check = 1'b0;

  // Every design input changes 1 ps after the clock edge, so that no flop
  // behind a clock gate can take the new value at the same edge.
  always @(posedge clk) begin
    if (evt_in_valid && evt_in_ready) begin
      events_taken++;
      progress = cycle;
      if (figure_armed) begin
        figure_first = cycle;
        figure_armed = 1'b0;
      end
    end

    // An event waiting at release is taken in the core domain's first cycle
    if (first_event_check && cycle == core_release + 4) begin
      first_event_check = 1'b0;
      if (!evt_in_valid)
        $display("NOTE cycle %0d: no event waiting when rst_n ended", cycle);
      else if (!evt_in_ready)
        fail("event waiting at rst_n release not taken 4 cycles after release");
      else
        $display("NOTE cycle %0d: event waiting at rst_n release taken 4 cycles after it", cycle);
    end

    if (flush_events) begin
      flush_events = 1'b0;
      event_queue.delete();
      events_queued = events_taken;
      gap_left = 0;
      evt_in_valid <= #1 1'b0;
    end else if (!evt_in_valid || evt_in_ready) begin
      if (gap_left == 0 && event_queue.size() != 0) begin
        evt_in_data  <= #1 event_queue.pop_front();
        evt_in_valid <= #1 1'b1;
        gap_left = gap_fixed + ((draw(gap_state) % 100 < gap_pct) ? 1 + draw(gap_state) % 3 : 0);
      end else begin
        if (gap_left != 0) gap_left--;
        evt_in_data  <= #1 junk();
        evt_in_valid <= #1 1'b0;
      end
    end
  end

  // Outside the reset window evt_in_ready falls only in the cycle after a
  // transfer, which the skid entry beside S0 took.
  bit ready_before_edge    = 1'b0;
  bit transfer_before_edge = 1'b0;

  always @(posedge clk) begin
    if (ready_before_edge && !evt_in_ready && !transfer_before_edge &&
        !in_window(cycle, core_hold_from, core_hold_to))
      fail("evt_in_ready fell with no transfer in the cycle before");
    ready_before_edge    <= evt_in_ready;
    transfer_before_edge <= evt_in_valid && evt_in_ready;
  end

  // ==========================================================================
  // Spikes out
  // ==========================================================================
  typedef struct {
    longint                 step;
    logic [PACKET_BITS-1:0] packet;
  } expected_t;

  expected_t              expected [CORES][$];
  int                     label_core [int];
  longint                 markers_sent   = 0;
  longint                 out_step       = 0;
  longint                 spikes_checked = 0;
  bit                     spk_hold       = 1'b0;
  logic [PACKET_BITS-1:0] spk_hold_data  = '0;

  // A fixed pattern of ready_high cycles high and ready_low cycles low
  // replaces the random one while either is set. The random stream is drawn
  // in every cycle, so that a pattern leaves the later draws unchanged.
  always @(posedge clk) begin
    bit ready;
    ready = draw(ready_state) % 100 < ready_pct;
    if (ready_high + ready_low != 0) begin
      ready       = ready_phase < ready_high;
      ready_phase = (ready_phase + 1) % (ready_high + ready_low);
    end
    spk_out_ready <= #1 ready;
  end

  function automatic logic [PACKET_BITS-1:0] compared_bits(input logic [31:0] bitmap);
    logic [PACKET_BITS-1:0] mask = '0;
    mask[47:0] = '1;
    for (int i = 0; i < 32; i++)
      if (bitmap[i]) mask[48 + 8 * i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic void check_spike(input logic [PACKET_BITS-1:0] data);
    int                     core;
    int                     missing;
    expected_t              head;
    logic [PACKET_BITS-1:0] mask;

    // Output marker: the barrier of step out_step
    if (data[15:0] == MARKER_LABEL) begin
      if (data[PACKET_BITS-1:16] != '0) fail("output marker with a nonzero bitmap or values");
      if (out_step >= markers_sent) fail($sformatf("output marker %0d with no marker sent", out_step));
      for (int c = 0; c < CORES; c++) begin
        missing = 0;
        while (expected[c].size() != 0 && expected[c][0].step <= out_step) begin
          missing++;
          expected[c].delete(0);
        end
        if (missing != 0)
          fail($sformatf("marker of step %0d came out with %0d packets of core %0d still due", out_step, missing, c));
      end
      out_step++;
      return;
    end

    // Spike packet: the head of its core's queue for this step
    if (!label_core.exists(int'(data[15:0]))) begin
      fail($sformatf("spike with unknown label %04h in step %0d", data[15:0], out_step));
      return;
    end
    core = label_core[int'(data[15:0])];
    if (expected[core].size() == 0 || expected[core][0].step != out_step) begin
      fail($sformatf("extra spike from core %0d in step %0d: %076h", core, out_step, data));
      return;
    end
    head = expected[core][0];
    expected[core].delete(0);
    mask = compared_bits(head.packet[47:16]);
    if (((data ^ head.packet) & mask) != '0)
      fail($sformatf("spike mismatch from core %0d in step %0d\n  got      %076h\n  expected %076h",
                     core, out_step, data, head.packet));
    spikes_checked++;
  endfunction

  always @(posedge clk) begin
    if (in_window(cycle, core_hold_from, core_hold_to)) begin
      if (evt_in_ready) fail("evt_in_ready high while the core domain is in reset");
      if (spk_out_valid) fail("spk_out_valid high while the core domain is in reset");
      spk_hold <= 1'b0;
    end else begin
      if (spk_hold && (!spk_out_valid || spk_out_data != spk_hold_data))
        fail("spk_out dropped or changed before it was taken");
      if (spk_out_valid && spk_out_ready) begin
        check_spike(spk_out_data);
        progress = cycle;
      end
      spk_hold <= spk_out_valid && !spk_out_ready;
    end
    spk_hold_data <= spk_out_data;
  end

  // ==========================================================================
  // Handshake situations
  // ==========================================================================
  // Counted for evt_in (0) and spk_out (1) since the last M line. A wait is a
  // run of cycles with valid high and ready low, ended by its transfer.
  localparam int LONG_WAIT = 16;

  longint   wait_cycles   [2];
  longint   short_waits   [2];
  longint   long_waits    [2];
  longint   toggles       [2];
  longint   meets         [2];
  longint   run_now       [2];
  longint   run_best      [2];
  bit       valid_before  [2];
  bit       ready_before  [2];
  bit [3:0] ready_history [2];

  function automatic void watch(input int port, input bit valid, input bit ready);
    if (valid && !ready) begin
      wait_cycles[port]++;
    end else begin
      if (valid && wait_cycles[port] == 1) short_waits[port]++;
      if (valid && wait_cycles[port] >= LONG_WAIT) long_waits[port]++;
      wait_cycles[port] = 0;
    end
    ready_history[port] = {ready_history[port][2:0], ready};
    if (ready_history[port] == 4'b0101 || ready_history[port] == 4'b1010) toggles[port]++;
    if (valid != valid_before[port] && ready != ready_before[port]) meets[port]++;
    run_now[port] = valid && ready ? run_now[port] + 1 : 0;
    if (run_now[port] > run_best[port]) run_best[port] = run_now[port];
    valid_before[port] = valid;
    ready_before[port] = ready;
  endfunction

  always @(posedge clk) begin
    watch(0, evt_in_valid, evt_in_ready);
    watch(1, spk_out_valid, spk_out_ready);
  end

  // An M line gives the least of each that its section must produce
  function automatic void seen(input int port, input string name, input longint short_least,
                               input longint long_least, input longint toggle_least,
                               input longint meet_least, input longint run_least);
    $display("NOTE cycle %0d: %s had %0d one-cycle waits, %0d waits of %0d cycles or more, %0d toggles of ready, %0d cycles where valid and ready both changed, %0d transfers in a row",
             cycle, name, short_waits[port], long_waits[port], LONG_WAIT, toggles[port], meets[port], run_best[port]);
    if (short_waits[port] < short_least)
      fail($sformatf("%s had %0d one-cycle waits, fewer than %0d", name, short_waits[port], short_least));
    if (long_waits[port] < long_least)
      fail($sformatf("%s had %0d long waits, fewer than %0d", name, long_waits[port], long_least));
    if (toggles[port] < toggle_least)
      fail($sformatf("%s had %0d toggles of ready, fewer than %0d", name, toggles[port], toggle_least));
    if (meets[port] < meet_least)
      fail($sformatf("%s had %0d cycles where valid and ready both changed, fewer than %0d",
                     name, meets[port], meet_least));
    if (run_best[port] < run_least)
      fail($sformatf("%s had at most %0d transfers in a row, fewer than %0d", name, run_best[port], run_least));
    short_waits[port] = 0;
    long_waits[port]  = 0;
    toggles[port]     = 0;
    meets[port]       = 0;
    run_best[port]    = 0;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Tasks act 1 ps after a clock edge and never at the edge itself, because
  // the simulator orders resumed tasks freely against the edge's always blocks.
  // Handshakes are recorded at the edge by an always block instead.
  bit          aw_fire          = 1'b0;
  bit          w_fire           = 1'b0;
  bit          b_fire           = 1'b0;
  bit          ar_fire          = 1'b0;
  bit          r_fire           = 1'b0;
  logic [1:0]  b_resp           = '0;
  logic [1:0]  r_resp           = '0;
  logic [31:0] r_data           = '0;
  longint      aclk_edge        = 0;
  bit          axi_abort        = 1'b0;
  bit          write_answer_due = 1'b0;
  bit          read_answer_due  = 1'b0;
  bit          write_busy       = 1'b0;
  bit          read_busy        = 1'b0;
  longint      write_taken      = NEVER;
  longint      read_taken       = NEVER;
  longint      first_from       = -1;
  longint      first_to         = -1;
  string       first_reset      = "";
  int          latency_limit    = 0;
  int          answer_hold      = 0;
  longint      axi_accesses     = 0;

  always @(posedge aclk) begin
    aw_fire   = s_axi_awvalid && s_axi_awready;
    w_fire    = s_axi_wvalid && s_axi_wready;
    b_fire    = s_axi_bvalid && s_axi_bready;
    ar_fire   = s_axi_arvalid && s_axi_arready;
    r_fire    = s_axi_rvalid && s_axi_rready;
    b_resp    = s_axi_bresp;
    r_resp    = s_axi_rresp;
    r_data    = s_axi_rdata;
    aclk_edge = cycle;
  end

  // At 1 ps after edge k, cycle already reads k+1
  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic next_aclk();
    @(posedge aclk);
    #1;
  endtask

  task automatic align_aclk();
    if ($time != aclk_rise + 1) next_aclk();
  endtask

  // The first access after a reset, presented by its release, must be
  // taken in the window of that reset.
  function automatic void address_taken(input longint start, input longint label);
    if (first_from < 0) return;
    if (start > first_from) begin
      $display("NOTE cycle %0d: no access waiting when %s ended", label, first_reset);
      first_from = -1;
      return;
    end
    if (label < first_from || label > first_to)
      fail($sformatf("first access after %s taken in cycle %0d, outside %0d to %0d",
                     first_reset, label, first_from, first_to));
    else
      $display("NOTE cycle %0d: first access after %s taken %0d cycles after the earliest",
               label, first_reset, label - first_from);
    first_from = -1;
  endfunction

  // An access under a latency bound fails as soon as it is late, so that a
  // hang is reported before the watchdog ends the run.
  function automatic void late(input int limit, input longint start, input string kind, input logic [19:0] addr);
    if (limit > 0 && aclk_edge - start == 2 * (limit + 1))
      fail($sformatf("%s %05h not answered within %0d aclk cycles", kind, addr, limit));
  endfunction

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit skew, output logic [1:0] resp, output bit taken,
                           output bit answered, output longint latency);
    int     aw_wait;
    int     w_wait;
    int     b_wait;
    bit     aw_done = 1'b0;
    bit     w_done  = 1'b0;
    int     limit   = latency_limit;
    longint start;

    resp     = 2'b00;
    taken    = 1'b0;
    answered = 1'b0;
    latency  = 0;
    align_aclk();
    start   = cycle + 1;
    aw_wait = skew ? draw(axi_state) % 3 : 0;
    w_wait  = skew ? draw(axi_state) % 3 : 0;
    b_wait  = draw(axi_state) % 3;
    if (answer_hold != 0) b_wait = answer_hold;
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_awvalid = aw_wait == 0;
    s_axi_wvalid  = w_wait == 0;

    // Address and data
    while (!(aw_done && w_done)) begin
      next_aclk();
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      late(limit, start, "write", addr);
      if (aw_fire) begin
        aw_done       = 1'b1;
        s_axi_awvalid = 1'b0;
        write_taken   = aclk_edge;
        address_taken(start, aclk_edge);
      end
      if (w_fire) begin
        w_done       = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_wait > 0) begin
        aw_wait--;
        if (aw_wait == 0) s_axi_awvalid = 1'b1;
      end
      if (w_wait > 0) begin
        w_wait--;
        if (w_wait == 0) s_axi_wvalid = 1'b1;
      end
    end

    // Response. bready rises early or one to two cycles after bvalid, so a
    // response that is not held is seen.
    taken            = 1'b1;
    write_answer_due = 1'b1;
    s_axi_bready     = b_wait == 0;
    forever begin
      next_aclk();
      if (axi_abort) begin
        s_axi_bready     = 1'b0;
        write_answer_due = 1'b0;
        return;
      end
      late(limit, start, "write", addr);
      if (b_fire) begin
        resp             = b_resp;
        answered         = 1'b1;
        latency          = (aclk_edge - start) / 2;
        s_axi_bready     = 1'b0;
        write_answer_due = 1'b0;
        axi_accesses++;
        progress = aclk_edge;
        return;
      end
      if (s_axi_bvalid && b_wait > 0) begin
        b_wait--;
        if (b_wait == 0) s_axi_bready = 1'b1;
      end
    end
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit taken, output bit answered, output longint latency);
    int     r_wait;
    int     limit = latency_limit;
    longint start;

    data     = '0;
    resp     = 2'b00;
    taken    = 1'b0;
    answered = 1'b0;
    latency  = 0;
    align_aclk();
    start  = cycle + 1;
    r_wait = draw(axi_state) % 3;
    if (answer_hold != 0) r_wait = answer_hold;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;

    do begin
      next_aclk();
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      late(limit, start, "read", addr);
    end while (!ar_fire);
    s_axi_arvalid = 1'b0;
    read_taken    = aclk_edge;
    taken         = 1'b1;
    address_taken(start, aclk_edge);

    // Response
    read_answer_due = 1'b1;
    s_axi_rready    = r_wait == 0;
    forever begin
      next_aclk();
      if (axi_abort) begin
        s_axi_rready    = 1'b0;
        read_answer_due = 1'b0;
        return;
      end
      late(limit, start, "read", addr);
      if (r_fire) begin
        data            = r_data;
        resp            = r_resp;
        answered        = 1'b1;
        latency         = (aclk_edge - start) / 2;
        s_axi_rready    = 1'b0;
        read_answer_due = 1'b0;
        axi_accesses++;
        progress = aclk_edge;
        return;
      end
      if (s_axi_rvalid && r_wait > 0) begin
        r_wait--;
        if (r_wait == 0) s_axi_rready = 1'b1;
      end
    end
  endtask

  // Protocol of the slave's outputs
  logic        bvalid_held = 1'b0;
  logic        rvalid_held = 1'b0;
  logic [1:0]  bresp_held  = '0;
  logic [33:0] rword_held  = '0;

  always @(posedge aclk) begin
    if (in_window(cycle, axi_hold_from, axi_hold_to)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI4-Lite ready or valid output high during aresetn");
    end else if (aresetn) begin
      if (s_axi_awready != s_axi_wready) fail("awready and wready differ");
      if (s_axi_awvalid && s_axi_awready && s_axi_bvalid) fail("write taken while a write response waits");
      if (s_axi_arvalid && s_axi_arready && s_axi_rvalid) fail("read taken while a read response waits");
      if (s_axi_bvalid && !write_answer_due) fail("write response with no write waiting for one");
      if (s_axi_rvalid && !read_answer_due) fail("read response with no read waiting for one");
      if (bvalid_held && (!s_axi_bvalid || s_axi_bresp != bresp_held)) fail("write response dropped before it was taken");
      if (rvalid_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != rword_held))
        fail("read response dropped or changed before it was taken");
    end
    if (in_window(cycle, core_axi_from, core_axi_to) &&
        (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready || s_axi_arvalid && s_axi_arready))
      fail("AXI4-Lite transfer taken while the core domain is in reset");
    if (in_window(cycle, core_ready_from, core_ready_to) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI4-Lite ready high after an aclk edge sampled rst_n low");
    bvalid_held <= aresetn && s_axi_bvalid && !s_axi_bready;
    rvalid_held <= aresetn && s_axi_rvalid && !s_axi_rready;
    bresp_held  <= s_axi_bresp;
    rword_held  <= {s_axi_rresp, s_axi_rdata};
  end

  // ==========================================================================
  // Access checks
  // ==========================================================================
  function automatic void check_latency(input string what, input longint latency);
    if (latency_limit != 0 && latency <= latency_limit)
      $display("NOTE cycle %0d: %s answered after %0d aclk cycles", cycle, what, latency);
  endfunction

  // An access that aresetn must abandon has to be taken before the reset
  function automatic void check_write(input logic [19:0] addr, input logic [31:0] data, input logic [3:0] due,
                                      input logic [1:0] resp, input bit taken, input bit answered);
    string what = $sformatf("write %05h = %08h", addr, data);
    if (due == ABANDONED) begin
      if (!taken) fail($sformatf("%s was not taken before aresetn", what));
      if (answered) fail($sformatf("%s was answered, though aresetn should have abandoned it", what));
    end else if (!answered) begin
      fail($sformatf("%s was abandoned", what));
    end else if (resp != due[1:0]) begin
      fail($sformatf("%s answered %0d, not %0d", what, resp, due));
    end
  endfunction

  function automatic void check_read(input logic [19:0] addr, input logic [31:0] want, input logic [31:0] mask,
                                     input logic [3:0] due, input logic [31:0] data, input logic [1:0] resp,
                                     input bit taken, input bit answered);
    string what = $sformatf("read %05h", addr);
    if (due == ABANDONED) begin
      if (!taken) fail($sformatf("%s was not taken before aresetn", what));
      if (answered) fail($sformatf("%s was answered, though aresetn should have abandoned it", what));
    end else if (!answered) begin
      fail($sformatf("%s was abandoned", what));
    end else begin
      if (resp != due[1:0]) fail($sformatf("%s answered %0d, not %0d", what, resp, due));
      if (((data ^ want) & mask) != 0)
        fail($sformatf("%s gave %08h, expected %08h under mask %08h", what, data, want, mask));
    end
  endfunction

  task automatic background_write(input logic [19:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input logic [3:0] due);
    if (write_busy) fail("vector file starts a write while another is open");
    write_busy  = 1'b1;
    write_taken = NEVER;
    fork
      begin
        logic [1:0] resp;
        bit         taken;
        bit         answered;
        longint     latency;
        axi_write(addr, data, strb, 1'b0, resp, taken, answered, latency);
        check_write(addr, data, due, resp, taken, answered);
        write_busy = 1'b0;
      end
    join_none
  endtask

  // An ordered read gets new when the background write was taken before it
  // or in the same cycle, else old.
  task automatic background_read(input logic [19:0] addr, input logic [31:0] want, input logic [31:0] old,
                                 input logic [31:0] mask, input logic [3:0] due, input bit ordered);
    if (read_busy) fail("vector file starts a read while another is open");
    read_busy = 1'b1;
    fork
      begin
        logic [31:0] data;
        logic [1:0]  resp;
        bit          taken;
        bit          answered;
        longint      latency;
        logic [31:0] value;
        axi_read(addr, data, resp, taken, answered, latency);
        value = want;
        if (ordered) begin
          if (read_taken < write_taken) begin
            value = old;
            $display("NOTE cycle %0d: read %05h taken before the write", cycle, addr);
          end else begin
            $display("NOTE cycle %0d: read %05h taken %0d cycles after the write", cycle, addr,
                     read_taken - write_taken);
          end
        end
        check_read(addr, value, mask, due, data, resp, taken, answered);
        read_busy = 1'b0;
      end
    join_none
  endtask

  // A second write and a second read are presented while the response to
  // the first of each is held back for hold aclk cycles. The slave takes one
  // write and one read at a time, so neither may be taken before the first
  // response has been.
  task automatic overlapped(input logic [19:0] addr, input logic [31:0] first, input logic [31:0] second,
                            input logic [31:0] want, input int hold);
    longint first_done;
    longint second_taken;

    while (write_busy || read_busy) next_clk();
    answer_hold = hold;

    first_done = NEVER;
    fork
      begin
        logic [1:0] resp;
        bit         taken;
        bit         answered;
        longint     latency;
        axi_write(addr, first, 4'hF, 1'b0, resp, taken, answered, latency);
        first_done = aclk_edge;
        check_write(addr, first, 4'h0, resp, taken, answered);
      end
      begin
        logic [1:0] resp;
        bit         taken;
        bit         answered;
        longint     latency;
        do next_aclk();
        while (!aw_fire);
        next_aclk();
        axi_write(addr, second, 4'hF, 1'b0, resp, taken, answered, latency);
        second_taken = write_taken;
        check_write(addr, second, 4'h0, resp, taken, answered);
      end
    join
    if (second_taken <= first_done)
      fail($sformatf("second write %05h taken in cycle %0d, before the first response in %0d",
                     addr, second_taken, first_done));

    first_done = NEVER;
    fork
      begin
        logic [31:0] data;
        logic [1:0]  resp;
        bit          taken;
        bit          answered;
        longint      latency;
        axi_read(addr, data, resp, taken, answered, latency);
        first_done = aclk_edge;
        check_read(addr, want, '1, 4'h0, data, resp, taken, answered);
      end
      begin
        logic [31:0] data;
        logic [1:0]  resp;
        bit          taken;
        bit          answered;
        longint      latency;
        do next_aclk();
        while (!ar_fire);
        next_aclk();
        axi_read(addr, data, resp, taken, answered, latency);
        second_taken = read_taken;
        check_read(addr, want, '1, 4'h0, data, resp, taken, answered);
      end
    join
    if (second_taken <= first_done)
      fail($sformatf("second read %05h taken in cycle %0d, before the first response in %0d",
                     addr, second_taken, first_done));
    answer_hold = 0;
  endtask

  // The second access of a timed pair is presented 4 cycles ahead of its
  // handshake, because the slave sets its ready flop at the aclk edge that
  // first sees the valid.
  task automatic present_after(input bit after_write, input int gap);
    do next_aclk();
    while (!(after_write ? aw_fire : ar_fire));
    repeat (gap / 2 - 2) next_aclk();
  endtask

  // A write and a read of addr in the background, with the read's handshake
  // gap clk cycles after the write's (before it for a negative gap). The
  // read must answer want, and the handshakes must lie exactly gap cycles
  // apart, so that the order tested is the one intended.
  task automatic timed_pair(input int gap, input logic [19:0] addr, input logic [31:0] data,
                            input logic [31:0] want);
    if (write_busy || read_busy) fail("vector file starts a timed pair while an access is open");
    write_busy  = 1'b1;
    read_busy   = 1'b1;
    write_taken = NEVER;
    read_taken  = NEVER;
    align_aclk();
    fork
      begin
        logic [31:0] value;
        logic [1:0]  read_resp;
        bit          read_answered;
        string       order = gap < 0 ? "before" : "after";
        fork
          begin
            logic [1:0] resp;
            bit         taken;
            bit         answered;
            longint     latency;
            if (gap < 0) present_after(1'b0, -gap);
            axi_write(addr, data, 4'hF, 1'b0, resp, taken, answered, latency);
            check_write(addr, data, 4'h0, resp, taken, answered);
            if (answered) $display("NOTE cycle %0d: write %05h answered", aclk_edge, addr);
          end
          begin
            bit     taken;
            longint latency;
            if (gap > 0) present_after(1'b1, gap);
            axi_read(addr, value, read_resp, taken, read_answered, latency);
            check_read(addr, value, '0, 4'h0, value, read_resp, taken, read_answered);
            if (read_answered) $display("NOTE cycle %0d: read %05h answered %08h", aclk_edge, addr, value);
          end
        join

        // Handshake order, then the value of that order
        if (write_taken == NEVER || read_taken == NEVER)
          fail($sformatf("timed pair on %05h not taken", addr));
        else if (read_taken - write_taken != gap)
          fail($sformatf("read %05h taken in cycle %0d and write in cycle %0d, %0d cycles apart, not %0d",
                         addr, read_taken, write_taken, read_taken - write_taken, gap));
        else
          $display("NOTE cycle %0d: write %05h taken in cycle %0d and read in cycle %0d", cycle, addr,
                   write_taken, read_taken);
        if (read_answered && read_resp == 2'b00 && value != want)
          fail($sformatf("read %05h taken %0d cycles %s the write gave %08h, expected %08h, the older access first",
                         addr, gap < 0 ? -gap : gap, order, value, want));
        write_busy = 1'b0;
        read_busy  = 1'b0;
      end
    join_none
  endtask

  // A blocking access waits for the background one on its channel
  task automatic write_word(input logic [19:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [3:0] due);
    logic [1:0] resp;
    bit         taken;
    bit         answered;
    longint     latency;
    while (write_busy) next_clk();
    axi_write(addr, data, strb, 1'b1, resp, taken, answered, latency);
    check_write(addr, data, due, resp, taken, answered);
    check_latency($sformatf("write %05h", addr), latency);
  endtask

  task automatic read_word(input logic [19:0] addr, input logic [31:0] want, input logic [31:0] mask,
                           input logic [3:0] due, output logic [31:0] data);
    logic [1:0] resp;
    bit         taken;
    bit         answered;
    longint     latency;
    while (read_busy) next_clk();
    axi_read(addr, data, resp, taken, answered, latency);
    check_read(addr, want, mask, due, data, resp, taken, answered);
    check_latency($sformatf("read %05h", addr), latency);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset(input int cycles);
    next_clk();
    hold_core_reset(cycles);
  endtask

  task automatic hold_core_reset(input int cycles);
    rst_n           = 1'b0;
    core_hold_from  = cycle + 1;
    core_hold_to    = NEVER;
    core_axi_from   = cycle + 4;
    core_axi_to     = NEVER;
    core_ready_from = cycle + cycle % 2 + 2;
    core_ready_to   = NEVER;

    // Spikes may still leave in the first cycle sampled low, so the
    // expectations are dropped one cycle later.
    next_clk();
    flush_events = 1'b1;
    for (int c = 0; c < CORES; c++) expected[c].delete();
    out_step = markers_sent;
    repeat (cycles - 1) next_clk();

    rst_n             = 1'b1;
    core_release      = cycle;
    core_hold_to      = cycle + 3;
    core_axi_to       = cycle + 3;
    core_ready_to     = cycle + 3;
    first_event_check = 1'b1;
    first_from        = cycle + 4;
    first_to          = cycle + 10;
    first_reset       = "rst_n";
    $display("NOTE cycle %0d: rst_n released", core_release);
  endtask

  // With aresetn sampled low from aclk edge A to edge B-2, the slave's
  // outputs must be low from A+2 to B-2, and the first access presented at
  // release is taken at edge B or the next aclk edge.
  task automatic axi_reset(input int cycles);
    align_aclk();
    axi_abort     = 1'b1;
    aresetn       = 1'b0;
    axi_hold_from = cycle + 3;
    axi_hold_to   = NEVER;
    repeat (cycles) next_aclk();
    aresetn     = 1'b1;
    axi_hold_to = cycle - 1;
    first_from  = cycle + 1;
    first_to    = cycle + 3;
    first_reset = "aresetn";
    axi_abort   = 1'b0;
    $display("NOTE cycle %0d: aresetn released", cycle + 1);
  endtask

  // A write and a read of addr are presented at an aclk edge and rst_n falls
  // lead clk cycles later (earlier for a negative lead), so that a sweep of
  // leads meets the ready flops in every phase. An access taken before the
  // ready window may be answered OKAY or SLVERR, one taken after the release
  // only OKAY, and the window check catches any other.
  task automatic reset_race(input int lead, input int cycles, input logic [19:0] addr,
                            input logic [31:0] data, input logic [31:0] want);
    int ahead;

    while (write_busy || read_busy) next_clk();
    align_aclk();
    ahead = lead < 0 ? 2 * ((1 - lead) / 2) : 0;
    fork
      begin
        repeat (ahead + lead) next_clk();
        hold_core_reset(cycles);
      end
      begin
        logic [1:0] resp;
        bit         taken;
        bit         answered;
        longint     latency;
        repeat (ahead) next_clk();
        axi_write(addr, data, 4'hF, 1'b0, resp, taken, answered, latency);
        check_race($sformatf("write %05h", addr), write_taken, resp, answered, 1'b1);
      end
      begin
        logic [31:0] value;
        logic [1:0]  resp;
        bit          taken;
        bit          answered;
        longint      latency;
        repeat (ahead) next_clk();
        axi_read(addr, value, resp, taken, answered, latency);
        check_race($sformatf("read %05h", addr), read_taken, resp, answered, value == want);
      end
    join
  endtask

  function automatic void check_race(input string what, input longint taken_at, input logic [1:0] resp,
                                     input bit answered, input bit data_right);
    longint first_low = core_ready_from - 2;
    string  answer    = resp == 2'b00 ? "OKAY" : "SLVERR";
    if (!answered)
      fail($sformatf("%s waiting at rst_n was never answered", what));
    else if (taken_at >= core_ready_from && resp != 2'b00)
      fail($sformatf("%s taken in cycle %0d, after the release, answered %0d", what, taken_at, resp));
    else if (resp != 2'b00 && resp != 2'b10)
      fail($sformatf("%s answered %0d", what, resp));
    else if (resp == 2'b00 && !data_right)
      fail($sformatf("%s answered OKAY with wrong data", what));
    else
      $display("NOTE cycle %0d: %s taken %0d cycles after the first aclk edge with rst_n low, answered %s",
               cycle, what, taken_at - first_low, answer);
  endfunction

  // ==========================================================================
  // Cycle counters
  // ==========================================================================
  // CORE_CYCLES reads v in bench cycle core_release + 4 + v, which must lie
  // between the cycle that took the read and the cycle of its answer. The
  // read waits until the count has passed floor.
  task automatic core_cycles(input int core, input longint floor);
    logic [19:0] addr;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          taken;
    bit          answered;
    longint      latency;
    longint      answer;
    longint      counted;

    addr = CORE_BASE | 20'(core << 16) | 20'(CORE_CYCLES << 2);
    while (read_busy) next_clk();
    while (cycle <= core_release + 4 + floor) next_clk();
    axi_read(addr, data, resp, taken, answered, latency);
    answer  = aclk_edge;
    counted = core_release + 4 + longint'(data);
    if (!answered || resp != 2'b00) begin
      fail($sformatf("CORE_CYCLES of core %0d not answered OKAY", core));
      return;
    end
    if (counted < read_taken || counted > answer)
      fail($sformatf("CORE_CYCLES of core %0d read %0d, outside %0d to %0d (read taken in cycle %0d, answered in %0d, rst_n released in %0d)",
                     core, data, read_taken - core_release - 4, answer - core_release - 4,
                     read_taken, answer, core_release));
    else if (floor != 0)
      $display("NOTE cycle %0d: CORE_CYCLES of core %0d read %0d, past %0d", cycle, core, data, floor);
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================
  // A core's update in the cycle where CORE_CYCLES reads v is bench cycle
  // core_release + 4 + v.
  task automatic figure(input string name, input longint count, input logic [31:0] updates [CORES]);
    logic [31:0] value;
    longint      last = -1;
    longint      total = 0;
    longint      window;
    longint      offset;
    real         result;

    for (int c = 0; c < CORES; c++) begin
      read_word(CORE_BASE | 20'(c << 16) | 20'(CORE_UPDATES << 2), updates[c], '1, 4'h0, value);
      total += value;
      read_word(CORE_BASE | 20'(c << 16) | 20'(CORE_LAST << 2), '0, '0, 4'h0, value);
      if (core_release + 4 + longint'(value) > last) last = core_release + 4 + longint'(value);
    end

    // CORE_CYCLES must read a little after the read was taken
    read_word(CORE_BASE | 20'(CORE_CYCLES << 2), '0, '0, 4'h0, value);
    offset = core_release + 4 + longint'(value) - read_taken;
    if (offset < 0 || offset > 64)
      fail($sformatf("CORE_CYCLES read %0d, %0d cycles from the cycle its read was taken", value, offset));
    else
      $display("NOTE cycle %0d: CORE_CYCLES sampled %0d cycles after its read was taken", cycle, offset);

    if (figure_first < 0) begin
      fail($sformatf("figure %s has no first event", name));
      return;
    end
    window = last - figure_first + 1;
    if (window <= 0) begin
      fail($sformatf("figure %s: last update in cycle %0d, before the first event in %0d", name, last, figure_first));
      return;
    end
    result = real'(count != 0 ? count : total) / (8.0 * real'(window));
    $display("NOTE cycle %0d: %s over %0d cycles, from event in cycle %0d to update in cycle %0d, %0d updates",
             cycle, name, window, figure_first, last, total);
    $display("FIGURE %s %0.2f", name, result);
    figure_armed = 1'b0;
    figure_first = -1;
  endtask

  // ==========================================================================
  // Vector file
  // ==========================================================================
  task automatic sync();
    do next_clk();
    while (event_queue.size() != 0 || evt_in_valid || out_step < markers_sent);
    for (int c = 0; c < CORES; c++)
      if (expected[c].size() != 0) fail($sformatf("%0d spikes of core %0d still due", expected[c].size(), c));
  endtask

  task automatic drain();
    do next_clk();
    while (event_queue.size() != 0 || evt_in_valid);
  endtask

  task automatic join_background();
    while (write_busy || read_busy) next_clk();
  endtask

  function automatic void bad_line(input string line);
    $display("ERROR cycle %0d: vector line not understood: %s", cycle, line);
    $display("BENCH FAIL: bad vector file");
    $finish;
  endfunction

  task automatic step(input string line, output bit done);
    string                  op;
    logic [19:0]            addr;
    logic [31:0]            data;
    logic [31:0]            old;
    logic [31:0]            mask;
    logic [3:0]             strb;
    logic [3:0]             due;
    logic [PACKET_BITS-1:0] packet;
    int                     number;
    int                     core;
    string                  name;
    logic [31:0]            updates [CORES];
    expected_t              entry;
    int                     lead;
    int                     gap;
    logic [31:0]            want;
    longint                 least [5];

    done = 1'b0;
    if ($sscanf(line, "%s", op) != 1 || op.substr(0, 0) == "#") return;
    case (op)
      "W": begin
        if ($sscanf(line, "W %h %h %h %h", addr, data, strb, due) != 4) bad_line(line);
        write_word(addr, data, strb, due);
      end
      "R": begin
        if ($sscanf(line, "R %h %h %h %h", addr, data, mask, due) != 4) bad_line(line);
        read_word(addr, data, mask, due, old);
      end
      "w": begin
        if ($sscanf(line, "w %h %h %h %h", addr, data, strb, due) != 4) bad_line(line);
        background_write(addr, data, strb, due);
      end
      "r": begin
        if ($sscanf(line, "r %h %h %h %h", addr, data, mask, due) != 4) bad_line(line);
        background_read(addr, data, data, mask, due, 1'b0);
      end
      "V": begin
        if ($sscanf(line, "V %h %h %h %h %h", addr, data, old, mask, due) != 5) bad_line(line);
        background_read(addr, data, old, mask, due, 1'b1);
      end
      "J": join_background();
      "B": begin
        if ($sscanf(line, "B %d %h %h %h", gap, addr, data, want) != 4 || gap % 2 != 0 ||
            (gap != 0 && gap > -4 && gap < 4)) bad_line(line);
        timed_pair(gap, addr, data, want);
      end
      "D": begin
        if ($sscanf(line, "D %h %h %h %h %d", addr, data, old, mask, number) != 5 || number < 1) bad_line(line);
        overlapped(addr, data, old, mask, number);
      end
      "E": begin
        if ($sscanf(line, "E %h", packet) != 1) bad_line(line);
        event_queue.push_back(packet);
        events_queued++;
        if (packet[15:0] == MARKER_LABEL) markers_sent++;
      end
      "A": begin
        if ($sscanf(line, "A %d", number) != 1) bad_line(line);
        if (events_queued - events_taken != number)
          fail($sformatf("%0d events not yet taken, expected %0d", events_queued - events_taken, number));
        else
          $display("NOTE cycle %0d: %0d events not yet taken", cycle, number);
      end
      "O": begin
        if ($sscanf(line, "O %d %h", core, packet) != 2 || core < 0 || core >= CORES) bad_line(line);
        if (markers_sent == 0) bad_line(line);
        if (label_core.exists(int'(packet[15:0])) && label_core[int'(packet[15:0])] != core) bad_line(line);
        label_core[int'(packet[15:0])] = core;
        entry.step   = markers_sent - 1;
        entry.packet = packet;
        expected[core].push_back(entry);
      end
      "Q": drain();
      "S": sync();
      "C": begin
        if ($sscanf(line, "C %d", number) != 1) bad_line(line);
        repeat (number) next_clk();
      end
      "K": begin
        if ($sscanf(line, "K %d %d", ready_pct, gap_pct) != 2) bad_line(line);
        ready_high = 0;
        ready_low  = 0;
      end
      "P": begin
        if ($sscanf(line, "P %d %d", ready_high, ready_low) != 2 || ready_high < 0 || ready_low < 0)
          bad_line(line);
        ready_phase = 0;
      end
      "G": begin
        if ($sscanf(line, "G %d", gap_fixed) != 1 || gap_fixed < 0) bad_line(line);
      end
      "M": begin
        if ($sscanf(line, "M %s %d %d %d %d %d", name, least[0], least[1], least[2], least[3], least[4]) != 6 ||
            (name != "evt_in" && name != "spk_out")) bad_line(line);
        seen(name == "evt_in" ? 0 : 1, name, least[0], least[1], least[2], least[3], least[4]);
      end
      "L": begin
        if ($sscanf(line, "L %d", latency_limit) != 1) bad_line(line);
      end
      "X": begin
        if ($sscanf(line, "X %d", number) != 1 || number < 4) bad_line(line);
        core_reset(number);
      end
      "Y": begin
        if ($sscanf(line, "Y %d", number) != 1 || number < 4) bad_line(line);
        axi_reset(number);
      end
      "Z": begin
        if ($sscanf(line, "Z %d %d %h %h %h", lead, number, addr, data, old) != 5 || number < 4) bad_line(line);
        reset_race(lead, number, addr, data, old);
      end
      "T": begin
        figure_armed = 1'b1;
        figure_first = -1;
      end
      "U": begin
        if ($sscanf(line, "U %s %d %h %h %h %h %h %h %h %h", name, number, updates[0], updates[1], updates[2],
                    updates[3], updates[4], updates[5], updates[6], updates[7]) != 10) bad_line(line);
        figure(name, number, updates);
      end
      "H": begin
        if ($sscanf(line, "H %d %d", core, number) != 2 || core < 0 || core >= CORES || number < 0) bad_line(line);
        core_cycles(core, number);
      end
      "N": $display("NOTE cycle %0d: %s", cycle, line.substr(2, line.len() - 1));
      "end": done = 1'b1;
      default: bad_line(line);
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial $assertoff;

  initial begin : run
    string test;
    string folder;
    string path;
    string line;
    int    file;
    bit    done;

    test   = "workload";
    folder = "tests/cases/top";
    done   = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog));
    ready_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 1;
    gap_state   = 32'h85EB_CA6B ^ (seed * 32'h0003_0005) | 1;
    axi_state   = 32'hC2B2_AE35 ^ (seed * 32'h0700_0013) | 1;
    junk_state  = 32'h27D4_EB2F ^ (seed * 32'h0011_0101) | 1;
    path = test == "random" ? $sformatf("%s/random_%0d.vec", folder, seed) : $sformatf("%s/%s.vec", folder, test);
    $display("NOTE test %s, seed %0d, clk %0.3f ns, vectors %s", test, seed, period_ns, path);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    // Both resets low for 8 aclk cycles. The design's own checks wait for
    // them, since a gate-level run starts from random or all-ones state and
    // the cores' checks would otherwise judge that state at time zero.
    repeat (8) next_aclk();
    $asserton;
    rst_n        = 1'b1;
    aresetn      = 1'b1;
    core_release  = cycle;
    core_hold_to  = cycle + 3;
    core_axi_to   = cycle + 3;
    core_ready_to = cycle + 3;
    axi_hold_to   = cycle - 1;

    while (!done && $fgets(line, file) > 0) begin
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n") line = line.substr(0, line.len() - 2);
      step(line, done);
      progress = cycle;
    end
    $fclose(file);
    if (!done) fail("vector file ends before its end line");

    sync();
    join_background();
    repeat (200) next_clk();
    for (int c = 0; c < CORES; c++)
      if (expected[c].size() != 0) fail($sformatf("%0d spikes of core %0d never came", expected[c].size(), c));
    if (markers_sent == 0 && spikes_checked == 0) fail("the run checked no spike and no marker");
    $display("NOTE cycle %0d: %0d events taken, %0d spikes and %0d markers checked, %0d AXI4-Lite accesses",
             cycle, events_taken, spikes_checked, out_step, axi_accesses);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
