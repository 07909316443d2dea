// ============================================================================
// reset_xcheck_core_tb.sv
// Four-state reset check of snn_core from an all-X start
// ============================================================================
`timescale 1ps / 1ps

module reset_xcheck_core_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 200;
  localparam int ACK_LIMIT    = 100;
  localparam int MAX_REPORTS  = 20;

  // The port register takes the edge that first samples rst_n low, and the
  // reset acts at the next one. Outputs are checked from then on.
  localparam int RESET_ACTS = 1;

  localparam logic [13:0] LAYER_WEIGHT = 14'h001;
  localparam logic [31:0] WEIGHT_BASE  = 32'h0000_00A5;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  logic clk   = 1'b0;
  int   cycle = 0;

  initial forever begin
    #445 clk = 1'b1;
    #444 clk = 1'b0;
  end

  // Edge k sets cycle to k, so the falling edge after it reads k
  always @(posedge clk) cycle <= cycle + 1;

  logic         rst_n      = 1'b0;
  logic         evt_valid  = 1'b0;
  logic         evt_marker = 1'b0;
  logic [303:0] evt_data   = '0;
  logic         evt_credit;
  logic         spk_valid;
  logic         spk_marker;
  logic [303:0] spk_data;
  logic         spk_credit = 1'b0;
  logic         cfg_req    = 1'b0;
  logic         cfg_write  = 1'b0;
  logic [13:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  logic [3:0]   cfg_wstrb  = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         scan_en    = 1'b0;
  logic [1:0]   scan_in    = '0;
  logic [1:0]   scan_out;

  snn_core dut (
    .clk,
    .rst_n,
    .evt_valid,
    .evt_marker,
    .evt_data,
    .evt_credit,
    .spk_valid,
    .spk_marker,
    .spk_data,
    .spk_credit,
    .cfg_req,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_wstrb,
    .cfg_ack,
    .cfg_err,
    .cfg_rdata,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int first_low = -1;
  int checks    = 0;
  int failures  = 0;
  int acks      = 0;

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) $display("XCHECK FAIL cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk) if (first_low < 0 && rst_n === 1'b0) first_low = cycle + 1;

  // Every output is registered, so it is sampled at the falling edge, where
  // the inputs also change.
  always @(negedge clk) begin
    if (first_low >= 0 && cycle >= first_low + RESET_ACTS) begin
      checks++;
      if (unknown(evt_credit)) fail($sformatf("evt_credit is %b", evt_credit));
      if (unknown(spk_valid)) fail($sformatf("spk_valid is %b", spk_valid));
      if (spk_valid === 1'b1 && unknown(spk_marker)) fail($sformatf("spk_marker is %b with spk_valid", spk_marker));
      if (unknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
      if (unknown(cfg_err)) fail($sformatf("cfg_err is %b", cfg_err));
      if (unknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h", cfg_rdata));
      if (cfg_ack === 1'b1) acks++;
      if (cfg_ack === 1'b0 && (cfg_err !== 1'b0 || cfg_rdata !== '0))
        fail($sformatf("cfg_err %b and cfg_rdata %h outside cfg_ack", cfg_err, cfg_rdata));
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================
  task automatic access(input bit write, input logic [13:0] addr, input logic [31:0] data);
    int    waited = 0;
    string kind;

    @(negedge clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_wstrb = write ? 4'hF : 4'h0;
    @(negedge clk);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    kind = write ? "write" : "read";
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d cycles of the %s of %h", ACK_LIMIT, kind, addr));
    end else begin
      $display("XCHECK NOTE cycle %0d: %s of %h answered, cfg_err %b, cfg_rdata %h",
               cycle, kind, addr, cfg_err, cfg_rdata);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    access(1'b1, LAYER_WEIGHT, WEIGHT_BASE);
    access(1'b0, LAYER_WEIGHT, '0);
    repeat (20) @(negedge clk);

    if (acks != 2) fail($sformatf("%0d cfg_ack pulses for two accesses", acks));
    if (checks == 0) fail("no cycle was checked");
    $display("XCHECK NOTE: rst_n first sampled low at edge %0d, %0d cycles checked from edge %0d",
             first_low, checks, first_low + RESET_ACTS);
    if (failures != 0) $display("XCHECK FAIL: %0d findings", failures);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
