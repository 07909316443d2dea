// ============================================================================
// weight_bank.sv
// Two weight SRAMs of one lane and the weight register
// ============================================================================

module weight_bank (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Stage A
    input  logic [7:0]  sram_addr,
    input  logic [1:0]  sram_enable,
    input  logic        sram_write,
    input  logic [63:0] sram_wdata,
    input  logic        lane_valid,
    input  logic [7:0]  lane_value,

    // Stage R
    input  logic        read_step,

    // Stage W
    output logic [63:0] weight,
    output logic [7:0]  value
);

    logic [63:0] rdata_0;
    logic [63:0] rdata_1;

    // SRAM pair, address bit 8 selects
    sram_weight u_sram_0 (
        .clk    (clk),
        .enable (sram_enable[0]),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (rdata_0)
    );

    sram_weight u_sram_1 (
        .clk    (clk),
        .enable (sram_enable[1]),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (rdata_1)
    );

    // Stage R
    logic [1:0] select_q;
    logic [7:0] read_value_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            select_q <= 2'b00;
        end else begin
            select_q <= lane_valid ? sram_enable : 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        read_value_q <= lane_value;
    end

    // Stage W: an idle lane loads a zero weight, so that its product is a
    // known zero also in four-state simulation
    logic        weight_clk;
    logic [63:0] weight_q;
    logic [7:0]  value_q;

    clock_gate u_gate_weight (
        .clk     (clk),
        .enable  (read_step || select_q != 2'b00),
        .scan_en (scan_en),
        .gclk    (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        weight_q <= ({64{select_q[1]}} & rdata_1) | ({64{select_q[0]}} & rdata_0);
    end

    always_ff @(posedge clk) begin
        value_q <= read_value_q;
    end

    assign weight = weight_q;
    assign value  = value_q;

endmodule
