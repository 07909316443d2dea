// ============================================================================
// lane_multiplier.sv
// Eight signed INT8 products of one lane
// ============================================================================

module lane_multiplier (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic [63:0]  weight,
    input  logic [7:0]   value,
    output logic [127:0] product
);

    logic         product_clk;
    logic [127:0] product_d;
    logic [127:0] product_q;

    for (genvar n = 0; n < 8; n++) begin : g_neuron
        assign product_d[16*n +: 16] = $signed(weight[8*n +: 8]) * $signed(value);
    end

    clock_gate u_gate_product (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_q <= product_d;
    end

    assign product = product_q;

endmodule
