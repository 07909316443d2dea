// ============================================================================
// snn_core_tb.sv
// Self-checking snn_core testbench on model vectors
// ============================================================================
`timescale 1ns/1ps

module snn_core_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int    IN_CREDITS       = 4;
  localparam int    OUT_CREDITS      = 2;
  localparam int    AT_ONCE_CYCLES   = 6;
  localparam int    WAIT_LIMIT       = 50000;
  localparam int    MAX_ERRORS       = 20;
  localparam real   UPDATES_REQUIRED = 30.4;

  localparam logic [13:0] CORE_STATUS  = 14'h020;
  localparam logic [13:0] CORE_UPDATES = 14'h021;
  localparam logic [13:0] CORE_CYCLES  = 14'h022;
  localparam logic [13:0] CORE_LAST    = 14'h023;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic         evt_marker = 1'b0;
  logic [303:0] evt_data = '0;
  logic         evt_credit;
  logic         spk_valid;
  logic         spk_marker;
  logic [303:0] spk_data;
  logic         spk_credit = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [13:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;

  snn_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt_valid  (evt_valid),
    .evt_marker (evt_marker),
    .evt_data   (evt_data),
    .evt_credit (evt_credit),
    .spk_valid  (spk_valid),
    .spk_marker (spk_marker),
    .spk_data   (spk_data),
    .spk_credit (spk_credit),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_wstrb  (cfg_wstrb),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string  test_name = "workload";
  string  vector_path;
  int     seed = 0;
  int     errors = 0;
  longint max_cycles = 500000;
  bit     trace = 1'b0;

  // Cycle k runs from rising edge k to edge k+1. A monitor at edge k+1 still
  // reads k, the cycle whose values it samples. The driver acts a fifth of a
  // period after edge k, where it reads k.
  longint cycle = 0;
  longint release_cycle = 0;

  // Input side
  int     in_outstanding = 0;
  longint in_due[$];
  int     in_latency = 0;
  int     in_gap = 0;
  longint packets_sent = 0;
  longint credits_returned = 0;
  longint last_update_cycle = -1;
  longint updating_sent = 0;
  longint first_event_cycle = -1;
  bit     mark_start = 1'b0;

  // Output side
  typedef struct {
    bit           marker;
    logic [303:0] data;
    longint       sent;
    longint       limit;
  } output_t;
  output_t expected[$];
  int     out_credits = OUT_CREDITS;
  longint out_due[$];
  int     out_delay = 0;
  longint hold_until = 0;
  longint outputs_seen = 0;
  longint sweep_limit = 0;
  longint marker_sent = -1;

  // Configuration side
  typedef enum int {ACCESS_PLAIN, ACCESS_CYCLES, ACCESS_LAST} access_t;
  bit          cfg_busy = 1'b0;
  bit          cfg_was_write;
  logic [13:0] cfg_exp_addr;
  logic [31:0] cfg_exp_data;
  logic [31:0] cfg_exp_mask;
  bit          cfg_exp_err;
  access_t     cfg_kind;
  bit          cfg_idle;
  longint      cfg_req_cycle;
  longint      cfg_updating;
  longint      cfg_ready_cycle = 0;
  bit          same_cycle = 1'b0;
  longint      accesses = 0;

  // Counter readings
  logic [31:0] read_updates = '0;
  logic [31:0] read_last = '0;
  logic [31:0] read_cycles = '0;
  bit          have_last = 1'b0;
  bit          last_settled = 1'b0;
  longint      last_updating = 0;
  bit          in_reset = 1'b1;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic bit is_at_once(logic [13:0] addr);
    bit descriptor = addr < 14'd32 && addr[2:0] < 3'd5;
    bit membrane   = addr >= 14'h800 && addr < 14'hA00;
    bit weight     = addr >= 14'h1000 && addr < 14'h2000;
    return !(descriptor || membrane || weight);
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  real    period_ns = 0.889;
  real    drive_delay_ns;
  longint half_low_ps;
  longint half_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 5.0;
    half_high_ps = longint'(period_ns * 500.0);
    half_low_ps  = longint'(period_ns * 1000.0 + 0.5) - half_high_ps;
    forever begin
      #(real'(half_low_ps) / 1000.0) clk = 1'b1;
      #(real'(half_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("ERROR %s: watchdog after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Reset window
  // --------------------------------------------------------------------------
  // Outputs are ignored in the cycle that first drives rst_n low (they still
  // come from before the reset) and must be idle from the next cycle until
  // the first cycle after release.
  bit rst_before = 1'b1;

  always @(posedge clk) rst_before <= rst_n;

  function automatic bit outputs_reset();
    return !rst_before;
  endfunction

  function automatic bit outputs_ignored();
    return rst_before && !rst_n;
  endfunction

  // --------------------------------------------------------------------------
  // Input credits
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    while (in_due.size() != 0 && in_due[0] <= cycle) void'(in_due.pop_front());
    if (outputs_reset()) begin
      if (evt_credit) fail("evt_credit during reset");
    end else if (!outputs_ignored() && evt_credit) begin
      if (in_outstanding == 0) fail("evt_credit with no packet in the core");
      else begin
        in_outstanding--;
        credits_returned++;
        in_due.push_back(cycle + longint'(in_latency));
      end
    end
  end

  function automatic int usable_credits();
    return IN_CREDITS - in_outstanding - in_due.size();
  endfunction

  // --------------------------------------------------------------------------
  // Output packets
  // --------------------------------------------------------------------------
  bit           neg_valid;
  bit           neg_marker;
  logic [303:0] neg_data;

  always @(negedge clk) begin
    neg_valid  = spk_valid;
    neg_marker = spk_marker;
    neg_data   = spk_data;
  end

  task automatic check_output();
    output_t want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected output: marker=%0b label=%04h bitmap=%08h",
                     spk_marker, spk_data[15:0], spk_data[47:16]));
      return;
    end
    want = expected.pop_front();
    if (want.marker) begin
      if (!spk_marker)
        fail($sformatf("output %0d: spike packet label=%04h bitmap=%08h where the marker was expected",
                       outputs_seen, spk_data[15:0], spk_data[47:16]));
      else if (want.limit != 0) begin
        $display("%s: marker out %0d cycles after it was sent (limit %0d)", test_name,
                 cycle - want.sent, want.limit);
        if (cycle - want.sent > want.limit)
          fail($sformatf("sweep took %0d cycles from marker in to marker out, limit %0d",
                         cycle - want.sent, want.limit));
      end
      return;
    end
    if (spk_marker) begin
      fail($sformatf("output %0d: marker where packet label=%04h bitmap=%08h was expected",
                     outputs_seen, want.data[15:0], want.data[47:16]));
      return;
    end
    if (spk_data[47:0] != want.data[47:0]) begin
      fail($sformatf("output %0d: label/bitmap %04h/%08h, expected %04h/%08h",
                     outputs_seen, spk_data[15:0], spk_data[47:16], want.data[15:0], want.data[47:16]));
      return;
    end
    for (int i = 0; i < 32; i++) begin
      logic [7:0] got = spk_data[48 + 8*i +: 8];
      if (want.data[16 + i] && got != want.data[48 + 8*i +: 8])
        fail($sformatf("output %0d label=%04h: value %0d is %0d, expected %0d", outputs_seen,
                       want.data[15:0], i, $signed(got), $signed(want.data[48 + 8*i +: 8])));
      if (!want.data[16 + i] && got != 8'd0)
        fail($sformatf("output %0d label=%04h: inactive value %0d is %0d, not zero", outputs_seen,
                       want.data[15:0], i, $signed(got)));
    end
  endtask

  always @(posedge clk) begin
    if (!outputs_ignored() && (spk_valid !== neg_valid ||
        (spk_valid && (spk_marker !== neg_marker || spk_data !== neg_data))))
      fail("spk_valid, spk_marker or spk_data changed within a cycle");

    if (trace && (!rst_n || !rst_before))
      $display("trace %0d: rst_n %0b before %0b spk_valid %0b marker %0b", cycle, rst_n, rst_before, spk_valid, spk_marker);
    if (outputs_reset()) begin
      if (spk_valid) fail("spk_valid during reset");
    end else if (!outputs_ignored() && spk_valid) begin
      if (trace)
        $display("trace %0d: output marker=%0b label=%04h bitmap=%08h, credits %0d", cycle, spk_marker,
                 spk_data[15:0], spk_data[47:16], out_credits);
      if (out_credits == 0) fail("spk_valid without an output credit");
      else out_credits--;
      check_output();
      outputs_seen++;
      if (out_delay == 0) out_due.push_back(cycle);
      else out_due.push_back(cycle + longint'($urandom_range(out_delay, 0)));
    end
    // A credit pulse is counted once the core has sampled it
    if (spk_credit && !in_reset) out_credits++;
  end

  // One credit pulse a cycle, oldest due first, none while held
  always @(posedge clk) begin
    int pick;
    pick = -1;
    spk_credit <= 1'b0;
    if (!in_reset && cycle + 1 >= hold_until) begin
      for (int i = 0; i < out_due.size(); i++)
        if (out_due[i] <= cycle + 1 && (pick < 0 || out_due[i] < out_due[pick])) pick = i;
      if (pick >= 0) begin
        out_due.delete(pick);
        if (trace) $display("trace %0d: credit pulse", cycle + 1);
        spk_credit <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration answers
  // --------------------------------------------------------------------------
  // CORE_CYCLES is 0 in the cycle that rst_n is first high, so a reading must
  // be the count of a cycle from the request up to the one before the answer
  task automatic check_cycles(logic [31:0] value);
    longint core_cycle = longint'(value) + release_cycle;
    if (core_cycle < cfg_req_cycle || core_cycle >= cycle)
      fail($sformatf("CORE_CYCLES %0d outside %0d..%0d (request in cycle %0d, answer in %0d, reset released in %0d)",
                     value, cfg_req_cycle - release_cycle, cycle - 1 - release_cycle,
                     cfg_req_cycle, cycle, release_cycle));
    read_cycles = value;
  endtask

  task automatic check_last(logic [31:0] value);
    longint core_cycle = longint'(value) + release_cycle;
    if (have_last && value < read_last)
      fail($sformatf("CORE_LAST went back from %0d to %0d", read_last, value));
    if (core_cycle >= cycle)
      fail($sformatf("CORE_LAST %0d is not before its answer (CORE_CYCLES %0d)",
                     value, cycle - release_cycle));
    if (cfg_idle && last_update_cycle >= 0 && core_cycle <= last_update_cycle)
      fail($sformatf("CORE_LAST %0d is not after the last updating packet arrived (CORE_CYCLES %0d)",
                     value, last_update_cycle - release_cycle));

    // CORE_LAST holds from a settled reading until the next updating packet
    if (have_last && last_settled && cfg_updating == last_updating && value != read_last)
      fail($sformatf("CORE_LAST moved from %0d to %0d with no updating packet sent since", read_last, value));
    read_last     = value;
    have_last     = 1'b1;
    last_settled  = cfg_idle;
    last_updating = cfg_updating;
  endtask

  always @(posedge clk) begin
    if (outputs_reset()) begin
      if (cfg_ack) fail("cfg_ack during reset");
    end else if (!outputs_ignored()) begin
      if (!cfg_ack && (cfg_err || cfg_rdata != '0))
        fail($sformatf("cfg_err=%0b cfg_rdata=%08h without cfg_ack", cfg_err, cfg_rdata));
      if (cfg_ack) begin
        if (!cfg_busy) fail("cfg_ack without an open request");
        else if (cycle <= cfg_req_cycle) fail("cfg_ack in the cycle of its own request");
        else begin
          cfg_busy = 1'b0;
          cfg_ready_cycle = cycle + 3;
          if (is_at_once(cfg_exp_addr) && cycle - cfg_req_cycle > AT_ONCE_CYCLES)
            fail($sformatf("access to %03h answered after %0d cycles", cfg_exp_addr, cycle - cfg_req_cycle));
          if (cfg_err !== cfg_exp_err)
            fail($sformatf("%s %04h: cfg_err %0b, expected %0b", cfg_was_write ? "write" : "read",
                           cfg_exp_addr, cfg_err, cfg_exp_err));
          if (cfg_was_write) begin
            if (cfg_rdata != '0) fail($sformatf("write %04h: cfg_rdata %08h, not zero", cfg_exp_addr, cfg_rdata));
          end else if ((cfg_rdata & cfg_exp_mask) !== (cfg_exp_data & cfg_exp_mask))
            fail($sformatf("read %04h: %08h, expected %08h under mask %08h",
                           cfg_exp_addr, cfg_rdata, cfg_exp_data, cfg_exp_mask));
          if (!cfg_was_write && !cfg_err) begin
            case (cfg_kind)
              ACCESS_CYCLES: check_cycles(cfg_rdata);
              ACCESS_LAST:   check_last(cfg_rdata);
              default:       if (cfg_exp_addr == CORE_UPDATES) read_updates = cfg_rdata;
            endcase
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  // Drive after the edge, not at it: Verilator can commit a resumed process's
  // nonblocking writes before the design samples the same edge.
  task automatic tick();
    @(posedge clk);
    #(drive_delay_ns);
    evt_valid = 1'b0;
    cfg_req   = 1'b0;
    // Idle inputs carry junk that the core must ignore
    evt_marker = 1'($urandom);
    for (int w = 0; w < 10; w++) evt_data[32*w +: 32] = $urandom;
    cfg_write = 1'($urandom);
    cfg_addr  = 14'($urandom);
    cfg_wdata = $urandom;
    cfg_wstrb = 4'($urandom);
  endtask

  task automatic wait_credits_back();
    int waited = 0;
    while (in_outstanding != 0) begin
      tick();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("input credits not returned: %0d packets sent, %0d credits back",
                       packets_sent, credits_returned));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_outputs();
    int waited = 0;
    while (expected.size() != 0) begin
      tick();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d expected outputs missing (next is %s label %04h)", expected.size(),
                       expected[0].marker ? "marker" : "packet", expected[0].data[15:0]));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_output();
    int waited = 0;
    longint seen = outputs_seen;
    while (outputs_seen == seen) begin
      tick();
      if (++waited > WAIT_LIMIT) begin
        fail("no output came");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_answer();
    int waited = 0;
    while (cfg_busy) begin
      tick();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no cfg_ack for the %s of %04h", cfg_was_write ? "write" : "read", cfg_exp_addr));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic access(bit write, logic [13:0] addr, logic [31:0] data, logic [3:0] strb,
                        logic [31:0] mask, bit err, access_t kind, bit idle);
    wait_answer();
    while (cycle < cfg_ready_cycle) tick();
    cfg_was_write = write;
    cfg_exp_addr  = addr;
    cfg_exp_data  = write ? 32'd0 : data;
    cfg_exp_mask  = mask;
    cfg_exp_err   = err;
    cfg_kind      = kind;
    cfg_idle      = idle;
    cfg_req_cycle = cycle;
    cfg_updating  = updating_sent;
    cfg_busy      = 1'b1;
    accesses++;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = write ? data : 32'($urandom);
    cfg_wstrb = write ? strb : 4'($urandom);
    if (same_cycle) same_cycle = 1'b0;
    else tick();
  endtask

  task automatic send(bit marker, logic [303:0] data, bit updates);
    int waited;
    if (in_gap != 0)
      while ($urandom_range(99, 0) < in_gap) tick();
    waited = 0;
    while (usable_credits() <= 0) begin
      tick();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no input credit for %0d cycles: %0d packets sent, %0d credits back",
                       WAIT_LIMIT, packets_sent, credits_returned));
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (mark_start) begin
      first_event_cycle = cycle;
      mark_start = 1'b0;
    end
    if (updates) begin
      last_update_cycle = cycle;
      updating_sent++;
    end
    if (marker) marker_sent = cycle;
    in_outstanding++;
    packets_sent++;
    evt_valid  = 1'b1;
    evt_marker = marker;
    evt_data   = data;
    tick();
  endtask

  task automatic apply_reset(int cycles);
    in_reset = 1'b1;
    rst_n = 1'b0;
    expected.delete();
    out_due.delete();
    in_due.delete();
    in_outstanding = 0;
    credits_returned = packets_sent;
    out_credits = OUT_CREDITS;
    cfg_busy = 1'b0;
    cfg_ready_cycle = 0;
    last_update_cycle = -1;
    have_last = 1'b0;
    hold_until = 0;
    repeat (cycles) tick();
    rst_n = 1'b1;
    release_cycle = cycle;
    in_reset = 1'b0;
  endtask

  task automatic print_figure();
    longint start = first_event_cycle - release_cycle;
    longint span = longint'(read_last) - start;
    real figure;
    if (first_event_cycle < 0 || !have_last || span <= 0) begin
      fail("workload figure has no window");
      return;
    end
    figure = real'(read_updates) / real'(span);
    $display("FIGURE core_updates_per_cycle %0.2f", figure);
    $display("workload: %0d updates in %0d cycles (first event at CORE_CYCLES %0d, CORE_LAST %0d)",
             read_updates, span, start, read_last);
    if (figure < UPDATES_REQUIRED)
      fail($sformatf("workload figure %0.2f is below %0.1f", figure, UPDATES_REQUIRED));
  endtask

  // --------------------------------------------------------------------------
  // Vector file
  // --------------------------------------------------------------------------
  task automatic run_file(int fd);
    string        line;
    string        cmd;
    int           number = 0;
    bit           ok;
    int           a;
    int           b;
    logic [31:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  strb;
    logic [31:0]  flag;
    logic [303:0] packet;

    while ($fgets(line, fd) != 0) begin
      number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      ok = $sscanf(line, "%s", cmd) == 1;
      case (cmd)
        "W": begin
          ok = $sscanf(line, "%s %h %h %h %h", cmd, addr, data, strb, flag) == 5;
          if (ok) access(1'b1, addr[13:0], data, strb[3:0], 32'hFFFFFFFF, flag[0], ACCESS_PLAIN, 1'b0);
        end
        "R": begin
          ok = $sscanf(line, "%s %h %h %h %h", cmd, addr, data, mask, flag) == 5;
          if (ok) access(1'b0, addr[13:0], data, 4'h0, mask, flag[0], ACCESS_PLAIN, 1'b0);
        end
        "C": access(1'b0, CORE_CYCLES, 32'd0, 4'h0, 32'd0, 1'b0, ACCESS_CYCLES, 1'b0);
        "L": begin
          ok = $sscanf(line, "%s %d", cmd, a) == 2;
          if (ok) access(1'b0, CORE_LAST, 32'd0, 4'h0, 32'd0, 1'b0, ACCESS_LAST, a != 0);
        end
        "P": begin
          ok = $sscanf(line, "%s %d %h", cmd, a, packet) == 3;
          if (ok) send(1'b0, packet, a != 0);
        end
        "M": begin
          ok = $sscanf(line, "%s %h", cmd, packet) == 2;
          if (ok) send(1'b1, packet, 1'b0);
        end
        "O": begin
          ok = $sscanf(line, "%s %h", cmd, packet) == 2;
          if (ok) expected.push_back('{marker: 1'b0, data: packet, sent: 0, limit: 0});
        end
        "K": begin
          expected.push_back('{marker: 1'b1, data: '0, sent: marker_sent, limit: sweep_limit});
          sweep_limit = 0;
        end
        "V": begin
          ok = $sscanf(line, "%s %d", cmd, a) == 2 && a > 0;
          if (ok) sweep_limit = a;
        end
        "S": wait_credits_back();
        "D": wait_outputs();
        "Q": wait_output();
        "I": begin
          ok = $sscanf(line, "%s %d", cmd, a) == 2;
          if (ok) repeat (a) tick();
        end
        "G": begin
          ok = $sscanf(line, "%s %d %d", cmd, a, b) == 3;
          if (ok) begin
            in_latency = a;
            in_gap = b;
          end
        end
        "B": begin
          ok = $sscanf(line, "%s %d %d", cmd, a, b) == 3 && a >= 0 && a <= 2;
          if (ok)
            case (a)
              0: begin out_delay = 0; hold_until = 0; end
              1: out_delay = b;
              default: hold_until = cycle + longint'(b);
            endcase
        end
        "X": begin
          ok = $sscanf(line, "%s %d", cmd, a) == 2;
          if (ok) apply_reset(a);
        end
        "Y": same_cycle = 1'b1;
        "T": mark_start = 1'b1;
        "F": print_figure();
        "E": $write("%s: %s", test_name, line.substr(2, line.len() - 1));
        default: ok = 1'b0;
      endcase
      if (!ok) begin
        fail($sformatf("%s line %0d not understood: %s", vector_path, number, line));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    int fd;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) vector_path = $sformatf("tests/cases/core/%s_%0d.vec", test_name, seed);
    else vector_path = $sformatf("tests/cases/core/%s.vec", test_name);
    void'($value$plusargs("vectors=%s", vector_path));
    void'($urandom(seed + 1));

    fd = $fopen(vector_path, "r");
    if (fd == 0) begin
      $display("ERROR %s: cannot open %s", test_name, vector_path);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset held for 8 cycles; the file starts in the first cycle out of reset
    in_reset = 1'b1;
    repeat (8) tick();
    rst_n = 1'b1;
    release_cycle = cycle;
    in_reset = 1'b0;

    run_file(fd);
    $fclose(fd);

    // Drain and look for strays
    wait_outputs();
    wait_credits_back();
    wait_answer();
    repeat (64) tick();
    if (expected.size() != 0) fail($sformatf("%0d expected outputs never came", expected.size()));
    if (packets_sent != credits_returned)
      fail($sformatf("%0d packets sent, %0d input credits returned", packets_sent, credits_returned));

    $display("%s: %0d packets in, %0d outputs, %0d accesses, %0d cycles",
             test_name, packets_sent, outputs_seen, accesses, cycle);
    if (errors != 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
