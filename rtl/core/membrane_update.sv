// ============================================================================
// membrane_update.sv
// Membrane read-modify-write with forwarding
// ============================================================================

module membrane_update (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Update read (stage M) and update (stage U)
    input  logic         read_valid,
    input  logic [6:0]   read_row,
    input  logic         sum_valid,
    input  logic [6:0]   sum_row,
    input  logic [143:0] sum,
    input  logic         sum_forward,

    // Fire sweep
    input  logic         sweep_read,
    input  logic [6:0]   sweep_read_row,
    input  logic         sweep_write,
    input  logic [6:0]   sweep_write_row,
    input  logic [127:0] sweep_data,

    // Configuration
    input  logic         cfg_read,
    input  logic         cfg_write,
    input  logic [6:0]   cfg_row,
    input  logic [127:0] cfg_data,

    // Row read for the sweep and configuration
    output logic [127:0] other_row
);

    // ========================================================================
    // Sweep and configuration port
    // ========================================================================

    logic         other_read_q;
    logic         other_write_q;
    logic         other_capture_q;
    logic [6:0]   other_read_row_q;
    logic [6:0]   other_write_row_q;
    logic         other_data_clk;
    logic         other_row_clk;
    logic [127:0] other_data_q;
    logic [127:0] other_row_q;
    logic [127:0] read_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            other_read_q    <= 1'b0;
            other_write_q   <= 1'b0;
            other_capture_q <= 1'b0;
        end else begin
            other_read_q    <= sweep_read || cfg_read;
            other_write_q   <= sweep_write || cfg_write;
            other_capture_q <= other_read_q;
        end
    end

    always_ff @(posedge clk) begin
        other_read_row_q  <= cfg_read ? cfg_row : sweep_read_row;
        other_write_row_q <= cfg_write ? cfg_row : sweep_write_row;
    end

    clock_gate u_gate_other_data (
        .clk     (clk),
        .enable  (sweep_write || cfg_write),
        .scan_en (scan_en),
        .gclk    (other_data_clk)
    );

    always_ff @(posedge other_data_clk) begin
        other_data_q <= cfg_write ? cfg_data : sweep_data;
    end

    clock_gate u_gate_other_row (
        .clk     (clk),
        .enable  (other_capture_q),
        .scan_en (scan_en),
        .gclk    (other_row_clk)
    );

    always_ff @(posedge other_row_clk) begin
        other_row_q <= read_data;
    end

    assign other_row = other_row_q;

    // ========================================================================
    // Stage U
    // ========================================================================

    logic         forward_clk;
    logic [127:0] forward_q;
    logic [127:0] new_row;

    // The saturation is decided from the carry out of bit 14. With the total
    // written as low[14:0] + 2^15 * (sum[17:15] - base[15] + carry), only the
    // upper term decides the range, and it is worked out early for each value
    // of the late pair {base[15], carry}.
    for (genvar n = 0; n < 8; n++) begin : g_neuron
        logic [15:0] base;
        logic [17:0] addend;
        logic [15:0] low;
        logic [3:0]  pass_case;
        logic [3:0]  high_case;
        logic [3:0]  negative_case;
        logic [1:0]  late;

        assign addend = sum[18*n +: 18];
        assign base   = sum_forward ? forward_q[16*n +: 16] : read_data[16*n +: 16];
        assign low    = 16'(base[14:0]) + 16'(addend[14:0]);

        for (genvar k = 0; k < 4; k++) begin : g_case
            logic signed [3:0] upper;

            assign upper            = 4'($signed(addend[17:15])) - 4'(k / 2) + 4'(k % 2);
            assign pass_case[k]     = upper == 4'sd0 || upper == -4'sd1;
            assign high_case[k]     = upper > 4'sd0;
            assign negative_case[k] = upper < 4'sd0;
        end

        assign late                = {base[15], low[15]};
        assign new_row[16*n +: 16] = {negative_case[late], (low[14:0] & {15{pass_case[late]}}) | {15{high_case[late]}}};
    end

    clock_gate u_gate_forward (
        .clk     (clk),
        .enable  (sum_valid),
        .scan_en (scan_en),
        .gclk    (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
        forward_q <= new_row;
    end

    // ========================================================================
    // SRAM ports
    // ========================================================================

    // Registered selects only, so the update path sees one mux at the pins
    logic         read_enable;
    logic [6:0]   read_addr;
    logic         write_enable;
    logic [6:0]   write_addr;
    logic [127:0] write_data;

    assign read_enable  = read_valid || other_read_q;
    assign read_addr    = other_read_q ? other_read_row_q : read_row;
    assign write_enable = sum_valid || other_write_q;
    assign write_addr   = other_write_q ? other_write_row_q : sum_row;
    assign write_data   = other_write_q ? other_data_q : new_row;

    // Neurons 0 to 3 in SRAM 0, 4 to 7 in SRAM 1
    sram_membrane u_sram_0 (
        .clk   (clk),
        .read  (read_enable),
        .raddr (read_addr),
        .rdata (read_data[63:0]),
        .write (write_enable),
        .waddr (write_addr),
        .wdata (write_data[63:0])
    );

    sram_membrane u_sram_1 (
        .clk   (clk),
        .read  (read_enable),
        .raddr (read_addr),
        .rdata (read_data[127:64]),
        .write (write_enable),
        .waddr (write_addr),
        .wdata (write_data[127:64])
    );

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(sum_valid && other_write_q))
            else $error("membrane_update: update write meets a sweep or configuration write");
            assert (!(read_valid && other_read_q))
            else $error("membrane_update: update read meets a sweep or configuration read");
            assert (!(sum_valid && sum_forward && (other_read_q || other_write_q)))
            else $error("membrane_update: forward during a sweep or configuration access");
        end
    end

endmodule
