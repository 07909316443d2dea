// ============================================================================
// reset_xcheck_array_tb.sv
// Four-state reset check of snn_array from an all-X start
// ============================================================================
`timescale 1ps / 1ps

module reset_xcheck_array_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 200;
  localparam int SLOT_LIMIT   = 200;
  localparam int MAX_REPORTS  = 20;

  // The port register takes the edge that first samples rst_n low, and the
  // reset reaches every core-domain register three edges later. Outputs are
  // checked from then on, and the AXI4-Lite outputs from the first aclk edge
  // that samples aresetn low.
  localparam int RESET_ACTS = 4;

  localparam logic [19:0] MATCH_0     = 20'h01000;
  localparam logic [31:0] MATCH_VALUE = 32'h00FF_1234;
  localparam logic [19:0] CORE_STATUS = 20'h80080;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================
  // Both clocks change in one process, so every aclk edge is also a clk edge.
  logic clk   = 1'b0;
  logic aclk  = 1'b0;
  int   cycle = 0;

  initial forever begin
    #445;
    clk  = 1'b1;
    aclk = ~aclk;
    #444;
    clk = 1'b0;
  end

  // Edge k sets cycle to k, so the falling edge after it reads k
  always @(posedge clk) cycle <= cycle + 1;

  logic         rst_n         = 1'b0;
  logic         aresetn       = 1'b0;
  logic         evt_in_valid  = 1'b0;
  logic         evt_in_ready;
  logic [303:0] evt_in_data   = '0;
  logic         spk_out_valid;
  logic         spk_out_ready = 1'b1;
  logic [303:0] spk_out_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [19:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [19:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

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
  // Output checks
  // ==========================================================================
  int first_low     = -1;
  int first_axi_low = -1;
  int checks        = 0;
  int axi_checks    = 0;
  int failures  = 0;
  int responses = 0;

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) $display("XCHECK FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check_bit(input string name, input logic value);
    if (unknown(value)) fail($sformatf("%s is %b", name, value));
  endfunction

  always @(posedge clk) if (first_low < 0 && rst_n === 1'b0) first_low = cycle + 1;
  always @(posedge aclk) if (first_axi_low < 0 && aresetn === 1'b0) first_axi_low = cycle + 1;

  // Every output is registered, so it is sampled at the falling edge, where
  // the inputs also change.
  always @(negedge clk) begin
    if (first_low >= 0 && cycle >= first_low + RESET_ACTS) begin
      checks++;
      check_bit("evt_in_ready", evt_in_ready);
      check_bit("spk_out_valid", spk_out_valid);
    end
    if (first_axi_low >= 0 && cycle >= first_axi_low) begin
      axi_checks++;
      check_bit("s_axi_awready", s_axi_awready);
      check_bit("s_axi_wready", s_axi_wready);
      check_bit("s_axi_bvalid", s_axi_bvalid);
      check_bit("s_axi_arready", s_axi_arready);
      check_bit("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp))
        fail($sformatf("s_axi_bresp is %b with s_axi_bvalid", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && unknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("s_axi_rresp %b, s_axi_rdata %h with s_axi_rvalid", s_axi_rresp, s_axi_rdata));
    end
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================
  // A slot is the falling clk edge before a rising aclk edge. Valid and ready
  // both high in a slot make a transfer at that aclk edge.
  task automatic slot();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  localparam int AWREADY = 0;
  localparam int BVALID  = 1;
  localparam int ARREADY = 2;
  localparam int RVALID  = 3;

  function automatic logic level(input int which);
    case (which)
      AWREADY: return s_axi_awready;
      BVALID:  return s_axi_bvalid;
      ARREADY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_slots(input int which, input string what);
    int waited = 0;
    while (level(which) !== 1'b1 && waited < SLOT_LIMIT) begin
      slot();
      waited++;
    end
    if (level(which) !== 1'b1) fail($sformatf("no %s within %0d aclk cycles", what, SLOT_LIMIT));
  endtask

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data);
    slot();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    wait_slots(AWREADY, $sformatf("awready for the write of %05h", addr));
    slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    wait_slots(BVALID, $sformatf("bvalid for the write of %05h", addr));
    if (s_axi_bvalid === 1'b1) begin
      responses++;
      $display("XCHECK NOTE cycle %0d: write of %05h answered, bresp %b", cycle, addr, s_axi_bresp);
    end
    slot();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] addr);
    slot();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    wait_slots(ARREADY, $sformatf("arready for the read of %05h", addr));
    slot();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    wait_slots(RVALID, $sformatf("rvalid for the read of %05h", addr));
    if (s_axi_rvalid === 1'b1) begin
      responses++;
      $display("XCHECK NOTE cycle %0d: read of %05h answered, rresp %b, rdata %h",
               cycle, addr, s_axi_rresp, s_axi_rdata);
    end
    slot();
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    axi_write(MATCH_0, MATCH_VALUE);
    axi_read(MATCH_0);
    axi_read(CORE_STATUS);
    repeat (20) @(negedge clk);

    if (responses != 3) fail($sformatf("%0d responses for three accesses", responses));
    if (checks == 0 || axi_checks == 0) fail("no cycle was checked");
    $display("XCHECK NOTE: rst_n first sampled low at edge %0d, %0d cycles checked from edge %0d",
             first_low, checks, first_low + RESET_ACTS);
    $display("XCHECK NOTE: aresetn first sampled low at edge %0d, %0d cycles checked from then",
             first_axi_low, axi_checks);
    if (failures != 0) $display("XCHECK FAIL: %0d findings", failures);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
