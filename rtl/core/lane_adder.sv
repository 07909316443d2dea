// ============================================================================
// lane_adder.sv
// Sum over lanes per neuron and membrane read issue
// ============================================================================

module lane_adder #(
    parameter int LANES = 4
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     scan_en,

    // Step tag from stage W
    input  logic                     tag_valid,
    input  logic [6:0]               tag_row,
    input  logic [2:0]               tag_lanes,

    // Stage M
    input  logic [LANES-1:0][127:0]  products,
    output logic                     read_valid,
    output logic [6:0]               read_row,

    // Stage S
    output logic                     sum_valid,
    output logic [6:0]               sum_row,
    output logic [2:0]               sum_lanes,
    output logic [143:0]             sum,
    output logic                     sum_forward,
    output logic                     busy
);

    // Stage M tag
    logic       product_valid_q;
    logic [6:0] product_row_q;
    logic [2:0] product_lanes_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= tag_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_row_q   <= tag_row;
        product_lanes_q <= tag_lanes;
    end

    // The membrane row is read now, so that it arrives in stage U with the sum
    assign read_valid = product_valid_q;
    assign read_row   = product_row_q;

    // Lane sum, full precision
    logic [LANES*128-1:0] product_bits;
    logic [143:0]         lane_sum;

    assign product_bits = products;

    for (genvar n = 0; n < 8; n++) begin : g_neuron
        logic [17:0] total;

        always_comb begin
            total = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                total = total + 18'($signed(product_bits[128*lane + 16*n +: 16]));
            end
        end

        assign lane_sum[18*n +: 18] = total;
    end

    // Stage S
    logic         sum_clk;
    logic [143:0] sum_q;
    logic         sum_valid_q;
    logic [6:0]   sum_row_q;
    logic [2:0]   sum_lanes_q;
    logic         forward_q;

    clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (product_valid_q),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_q <= lane_sum;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid_q <= 1'b0;
        end else begin
            sum_valid_q <= product_valid_q;
        end
    end

    // Forward when stage U is writing the row that is read now
    always_ff @(posedge clk) begin
        sum_row_q   <= product_row_q;
        sum_lanes_q <= product_lanes_q;
        forward_q   <= product_valid_q && sum_valid_q && product_row_q == sum_row_q;
    end

    assign sum_valid   = sum_valid_q;
    assign sum_row     = sum_row_q;
    assign sum_lanes   = sum_lanes_q;
    assign sum         = sum_q;
    assign sum_forward = forward_q;
    assign busy        = product_valid_q || sum_valid_q;

endmodule
