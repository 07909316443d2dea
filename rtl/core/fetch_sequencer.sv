// ============================================================================
// fetch_sequencer.sv
// Row and step sequencing, weight SRAM addresses per lane
// ============================================================================

module fetch_sequencer #(
    parameter int LANES = 4
) (
    input  logic                                    clk,
    input  logic                                    reset,
    input  logic                                    scan_en,

    // Next packet
    input  logic                                    next_valid,
    input  logic                                    next_marker,
    input  logic [7:0]                              next_rows,
    input  logic [8:0]                              next_weight_base,
    input  logic [6:0]                              next_row_base,
    output logic                                    next_take,

    // Scanner
    output logic                                    scan_step,
    input  logic [LANES-1:0]                        lane_active,
    input  logic [LANES-1:0][$clog2(32/LANES)-1:0]  lane_slot,
    input  logic                                    row_end,

    // Configuration access
    input  logic                                    cfg_issue,
    input  logic                                    cfg_write,
    input  logic [$clog2(LANES)-1:0]                cfg_lane,
    input  logic [8:0]                              cfg_row,

    // Weight SRAMs (stage A registers)
    output logic [LANES-1:0]                        lane_valid,
    output logic [LANES-1:0][7:0]                   sram_addr,
    output logic [LANES-1:0][1:0]                   sram_enable,
    output logic                                    sram_write,

    // Step valid at stage R, step tag at stage W
    output logic                                    read_step,
    output logic                                    tag_valid,
    output logic [6:0]                              tag_row,
    output logic [2:0]                              tag_lanes,
    output logic                                    busy
);

    localparam int SLOTS = 32 / LANES;

    // ========================================================================
    // Packet and row control
    // ========================================================================

    logic       active_q;
    logic [7:0] rows_left_q;
    logic [8:0] row_addr_q;
    logic [6:0] row_q;
    logic       last_step;
    logic       next_row;
    logic       control_clk;

    assign last_step = active_q && row_end && rows_left_q == 8'd1;
    assign next_row  = active_q && row_end && rows_left_q != 8'd1;
    assign next_take = next_valid && !next_marker && (!active_q || last_step);
    assign scan_step = active_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
        end else if (next_take) begin
            active_q <= 1'b1;
        end else if (last_step) begin
            active_q <= 1'b0;
        end
    end

    clock_gate u_gate_control (
        .clk     (clk),
        .enable  (next_take || next_row),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (next_take) begin
            rows_left_q <= next_rows;
            row_addr_q  <= next_weight_base;
            row_q       <= next_row_base;
        end else begin
            rows_left_q <= rows_left_q - 8'd1;
            row_addr_q  <= row_addr_q + 9'(SLOTS);
            row_q       <= row_q + 7'd1;
        end
    end

    // ========================================================================
    // Stage A registers
    // ========================================================================

    logic                  issue_clk;
    logic                  step_q;
    logic                  row_open_q;
    logic [6:0]            step_row_q;
    logic [2:0]            step_lanes_q;
    logic [2:0]            lane_count;
    logic                  write_q;
    logic [LANES-1:0]      cfg_select;

    assign cfg_select = LANES'(1) << cfg_lane;

    always_comb begin
        lane_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_count = lane_count + 3'(lane_active[lane]);
        end
    end

    always_ff @(posedge issue_clk) begin
        step_row_q   <= row_q;
        step_lanes_q <= lane_count;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            step_q     <= 1'b0;
            row_open_q <= 1'b0;
            write_q    <= 1'b0;
        end else begin
            step_q     <= active_q;
            row_open_q <= active_q && !row_end;
            write_q    <= cfg_issue && cfg_write;
        end
    end

    clock_gate u_gate_issue (
        .clk     (clk),
        .enable  (active_q || cfg_issue),
        .scan_en (scan_en),
        .gclk    (issue_clk)
    );

    // Weight row of each lane's input; a configuration read loads the lane's
    // weight register like a step
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [8:0] lane_addr;
        logic       lane_read;
        logic       valid_q;
        logic [7:0] addr_q;
        logic [1:0] enable_q;

        assign lane_addr = cfg_issue ? cfg_row : row_addr_q + 9'(lane_slot[lane]);
        assign lane_read = cfg_issue ? cfg_select[lane] : active_q && lane_active[lane];

        always_ff @(posedge issue_clk) begin
            addr_q <= lane_addr[7:0];
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q  <= 1'b0;
                enable_q <= 2'b00;
            end else begin
                valid_q  <= lane_read && !(cfg_issue && cfg_write);
                enable_q <= lane_read ? {lane_addr[8], !lane_addr[8]} : 2'b00;
            end
        end

        assign lane_valid[lane]  = valid_q;
        assign sram_addr[lane]   = addr_q;
        assign sram_enable[lane] = enable_q;
    end

    assign sram_write = write_q;

    // ========================================================================
    // Step tag through stages R and W
    // ========================================================================

    logic       read_valid_q;
    logic [6:0] read_row_q;
    logic [2:0] read_lanes_q;
    logic       weight_valid_q;
    logic [6:0] weight_row_q;
    logic [2:0] weight_lanes_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid_q   <= 1'b0;
            weight_valid_q <= 1'b0;
        end else begin
            read_valid_q   <= step_q;
            weight_valid_q <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        read_row_q     <= step_row_q;
        read_lanes_q   <= step_lanes_q;
        weight_row_q   <= read_row_q;
        weight_lanes_q <= read_lanes_q;
    end

    assign read_step = read_valid_q;
    assign tag_valid = weight_valid_q;
    assign tag_row   = weight_row_q;
    assign tag_lanes = weight_lanes_q;
    assign busy      = active_q || step_q || read_valid_q || weight_valid_q;

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!row_open_q || active_q)
            else $error("fetch_sequencer: a row stalled between its steps");
            assert (!(cfg_issue && active_q))
            else $error("fetch_sequencer: configuration access while a packet is sequenced");
        end
    end

endmodule
