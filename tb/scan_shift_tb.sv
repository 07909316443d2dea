// ============================================================================
// scan_shift_tb.sv
// Scan shift through both chains of the snn_core netlist
// ============================================================================
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int LOW_PS      = 5000;
  localparam int HIGH_PS     = 5000;
  localparam int SAMPLE_PS   = 1000;
  localparam int MARGIN      = 64;
  localparam int MAX_EDGES   = 1 << 17;
  localparam int MAX_REPORTS = 10;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         clk        = 1'b0;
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
  logic         scan_en    = 1'b1;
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

  // Clock gate outputs and names, traced from the netlist
  `include "scan_gates.svh"

  // ==========================================================================
  // Chains
  // ==========================================================================
  int          length [2];
  int          invert [2];
  int          length_0;
  int          length_1;
  int          invert_0;
  int          invert_1;
  int          total;
  int unsigned state [2];
  logic        sent [2][MAX_EDGES];
  int          compared [2];
  int          mismatches [2];
  int          gate_misses [GATES];
  int          gate_samples = 0;
  int          gate_faults  = 0;
  int          failures     = 0;
  int          shifted      = 0;

  function automatic logic draw(input int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][31];
  endfunction

  // Clock gates are sampled in the middle of each phase
  task automatic check_gates(input logic level);
    gate_samples++;
    for (int i = 0; i < GATES; i++) begin
      if (gate_clocks[i] !== level) begin
        gate_misses[i]++;
        gate_faults++;
      end
    end
  endtask

  // A bit applied for edge e leaves the last flop at edge e + length - 1,
  // passes the lockup latch while the clock is low, and is read before edge
  // e + length.
  task automatic check_outputs(input int edge_number);
    logic expected;
    int   offset;

    for (int k = 0; k < 2; k++) begin
      offset = edge_number - length[k];
      if (offset < 1) continue;
      expected = sent[k][offset - 1] ^ invert[k][0];
      compared[k]++;
      if (scan_out[k] !== expected) begin
        mismatches[k]++;
        if (mismatches[k] <= MAX_REPORTS)
          $display("SCAN FAIL chain %0d: before edge %0d, scan_out %b, expected %b (bit %0d)",
                   k, edge_number, scan_out[k], expected, offset);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  initial begin
    // The simulator reads plusargs into plain variables only
    if (!$value$plusargs("length0=%d", length_0) || !$value$plusargs("invert0=%d", invert_0) ||
        !$value$plusargs("length1=%d", length_1) || !$value$plusargs("invert1=%d", invert_1) ||
        length_0 < 1 || length_1 < 1) begin
      $display("SCAN FAIL: chain lengths and inversions not given");
      $finish;
    end
    length = '{length_0, length_1};
    invert = '{invert_0, invert_1};
    state[0] = 32'h2545_F491;
    state[1] = 32'h9E37_79B9;
    total    = 2 * (length[0] > length[1] ? length[0] : length[1]) + MARGIN;
    if (total > MAX_EDGES) begin
      $display("SCAN FAIL: %0d edges are more than the bench holds", total);
      $finish;
    end

    for (int e = 1; e <= total; e++) begin
      for (int k = 0; k < 2; k++) begin
        sent[k][e - 1] = draw(k);
        scan_in[k]     = sent[k][e - 1];
      end
      #(LOW_PS / 2);
      check_gates(1'b0);
      #(LOW_PS / 2 - SAMPLE_PS);
      check_outputs(e);
      #(SAMPLE_PS);
      clk = 1'b1;
      #(HIGH_PS / 2);
      check_gates(1'b1);
      #(HIGH_PS / 2);
      clk     = 1'b0;
      shifted = e;

      // A broken chain is reported in full long before the last edge
      if (mismatches[0] + mismatches[1] + gate_faults > MAX_REPORTS) begin
        $display("SCAN NOTE: stopped after edge %0d of %0d", e, total);
        break;
      end
    end

    // Verdict
    for (int k = 0; k < 2; k++) begin
      $display("SCAN NOTE chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               k, length[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0) begin
        failures++;
      end else if (compared[k] < length[k] + MARGIN) begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d bits compared, fewer than the chain and its margin", k, compared[k]);
      end
    end
    for (int i = 0; i < GATES; i++) begin
      if (gate_misses[i] != 0) begin
        failures++;
        if (failures <= MAX_REPORTS)
          $display("SCAN FAIL gate %s: clock not passed in %0d of %0d samples",
                   gate_name[i], gate_misses[i], gate_samples);
      end
    end
    $display("SCAN NOTE: %0d clock gates sampled %0d times, %0d edges shifted", GATES, gate_samples, shifted);
    if (failures != 0) $display("SCAN FAIL: %0d findings", failures);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
