// ============================================================================
// snn_core.sv
// Neuromorphic core with four lanes and four layers
// ============================================================================

module snn_core #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    // Event input
    input  logic         evt_valid,
    input  logic         evt_marker,
    input  logic [303:0] evt_data,
    output logic         evt_credit,

    // Spike output
    output logic         spk_valid,
    output logic         spk_marker,
    output logic [303:0] spk_data,
    input  logic         spk_credit,

    // Configuration
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [13:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_wstrb,
    output logic         cfg_ack,
    output logic         cfg_err,
    output logic [31:0]  cfg_rdata,

    // Scan, stitched by the flow
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // Chain inputs reach the scan flops only after insertion
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]   scan_out
);

    localparam int SLOT_BITS = $clog2(32 / LANES);
    localparam int LANE_BITS = $clog2(LANES);

    // ========================================================================
    // Reset
    // ========================================================================

    logic rst_n_q;
    logic reset;
    logic output_reset;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // The output valid registers also clear on the port value, so that they
    // are idle from the first edge that samples rst_n low. They still leave
    // reset with every other register, on rst_n_q.
    assign reset        = !rst_n_q;
    assign output_reset = !rst_n_q || !rst_n;
    assign scan_out     = '0;

    // ========================================================================
    // Input FIFO (stage C0)
    // ========================================================================

    logic         head_valid;
    logic         head_marker;
    logic [303:0] head_data;
    logic         pop;

    evt_fifo u_evt_fifo (
        .clk          (clk),
        .reset        (reset),
        .output_reset (output_reset),
        .scan_en      (scan_en),
        .evt_valid    (evt_valid),
        .evt_marker   (evt_marker),
        .evt_data     (evt_data),
        .evt_credit   (evt_credit),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_marker  (head_marker),
        .head_data    (head_data)
    );

    // ========================================================================
    // Descriptors and configuration (stage D)
    // ========================================================================

    logic                      next_valid;
    logic                      next_marker;
    logic [7:0]                next_rows;
    logic [8:0]                next_weight_base;
    logic [6:0]                next_row_base;
    logic [31:0]               next_bitmap;
    logic [255:0]              next_values;
    logic                      next_take;
    logic                      sweep_done;
    logic                      sweep_active;
    logic                      sequencer_busy;
    logic                      adder_busy;
    logic                      update_busy;
    logic [3:0]                layer_enable;
    logic [3:0][6:0]           layer_row_base;
    logic [3:0][7:0]           layer_rows;
    logic [3:0][15:0]          layer_label;
    logic [3:0][14:0]          layer_threshold;
    logic [3:0][3:0]           layer_leak;
    logic [3:0][3:0]           layer_shift;
    logic                      weight_issue;
    logic                      weight_write;
    logic [LANE_BITS-1:0]      weight_lane;
    logic [8:0]                weight_row;
    logic [63:0]               weight_data;
    logic [LANES-1:0][63:0]    lane_weight;
    logic                      membrane_read;
    logic                      membrane_write;
    logic [6:0]                membrane_row;
    logic [127:0]              membrane_data;
    logic [127:0]              other_row;
    logic                      sum_valid;
    logic [6:0]                sum_row;
    logic [2:0]                sum_lanes;
    logic [143:0]              sum;
    logic                      sum_forward;

    assign update_busy = sequencer_busy || adder_busy;

    layer_regs #(
        .LANES (LANES)
    ) u_layer_regs (
        .clk              (clk),
        .reset            (reset),
        .output_reset     (output_reset),
        .scan_en          (scan_en),
        .cfg_req          (cfg_req),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_wstrb        (cfg_wstrb),
        .cfg_ack          (cfg_ack),
        .cfg_err          (cfg_err),
        .cfg_rdata        (cfg_rdata),
        .head_valid       (head_valid),
        .head_marker      (head_marker),
        .head_data        (head_data),
        .pop              (pop),
        .next_valid       (next_valid),
        .next_marker      (next_marker),
        .next_rows        (next_rows),
        .next_weight_base (next_weight_base),
        .next_row_base    (next_row_base),
        .next_bitmap      (next_bitmap),
        .next_values      (next_values),
        .next_take        (next_take),
        .sweep_done       (sweep_done),
        .update_busy      (update_busy),
        .sweep_active     (sweep_active),
        .update_write     (sum_valid),
        .update_lanes     (sum_lanes),
        .layer_enable     (layer_enable),
        .layer_row_base   (layer_row_base),
        .layer_rows       (layer_rows),
        .layer_label      (layer_label),
        .layer_threshold  (layer_threshold),
        .layer_leak       (layer_leak),
        .layer_shift      (layer_shift),
        .weight_issue     (weight_issue),
        .weight_write     (weight_write),
        .weight_lane      (weight_lane),
        .weight_row       (weight_row),
        .weight_data      (weight_data),
        .weight_rows      (lane_weight),
        .membrane_read    (membrane_read),
        .membrane_write   (membrane_write),
        .membrane_row     (membrane_row),
        .membrane_data    (membrane_data),
        .membrane_rows    (other_row)
    );

    // ========================================================================
    // Scan and fetch (stage A)
    // ========================================================================

    logic                            scan_step;
    logic [LANES-1:0]                lane_active;
    logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
    logic                            row_end;
    logic [LANES-1:0][7:0]           lane_value;
    logic [LANES-1:0]                lane_valid;
    logic [LANES-1:0][7:0]           sram_addr;
    logic [LANES-1:0][1:0]           sram_enable;
    logic                            sram_write;
    logic                            read_step;
    logic                            tag_valid;
    logic [6:0]                      tag_row;
    logic [2:0]                      tag_lanes;

    spike_scanner #(
        .LANES (LANES)
    ) u_spike_scanner (
        .clk         (clk),
        .scan_en     (scan_en),
        .load        (next_take),
        .next_bitmap (next_bitmap),
        .next_values (next_values),
        .step        (scan_step),
        .lane_active (lane_active),
        .lane_slot   (lane_slot),
        .row_end     (row_end),
        .lane_value  (lane_value)
    );

    fetch_sequencer #(
        .LANES (LANES)
    ) u_fetch_sequencer (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .next_valid       (next_valid),
        .next_marker      (next_marker),
        .next_rows        (next_rows),
        .next_weight_base (next_weight_base),
        .next_row_base    (next_row_base),
        .next_take        (next_take),
        .scan_step        (scan_step),
        .lane_active      (lane_active),
        .lane_slot        (lane_slot),
        .row_end          (row_end),
        .cfg_issue        (weight_issue),
        .cfg_write        (weight_write),
        .cfg_lane         (weight_lane),
        .cfg_row          (weight_row),
        .lane_valid       (lane_valid),
        .sram_addr        (sram_addr),
        .sram_enable      (sram_enable),
        .sram_write       (sram_write),
        .read_step        (read_step),
        .tag_valid        (tag_valid),
        .tag_row          (tag_row),
        .tag_lanes        (tag_lanes),
        .busy             (sequencer_busy)
    );

    // ========================================================================
    // Lanes: weight read and multiply (stages R, W, M)
    // ========================================================================

    logic [LANES-1:0][127:0] lane_product;

    for (genvar i = 0; i < LANES; i++) begin : lane
        logic [7:0] weight_value;

        weight_bank u_weight_bank (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .sram_addr   (sram_addr[i]),
            .sram_enable (sram_enable[i]),
            .sram_write  (sram_write),
            .sram_wdata  (weight_data),
            .lane_valid  (lane_valid[i]),
            .lane_value  (lane_value[i]),
            .read_step   (read_step),
            .weight      (lane_weight[i]),
            .value       (weight_value)
        );

        lane_multiplier u_lane_multiplier (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (tag_valid),
            .weight  (lane_weight[i]),
            .value   (weight_value),
            .product (lane_product[i])
        );
    end

    // ========================================================================
    // Lane sum and membrane update (stages S, U)
    // ========================================================================

    logic       read_valid;
    logic [6:0] read_row;

    lane_adder #(
        .LANES (LANES)
    ) u_lane_adder (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .tag_valid   (tag_valid),
        .tag_row     (tag_row),
        .tag_lanes   (tag_lanes),
        .products    (lane_product),
        .read_valid  (read_valid),
        .read_row    (read_row),
        .sum_valid   (sum_valid),
        .sum_row     (sum_row),
        .sum_lanes   (sum_lanes),
        .sum         (sum),
        .sum_forward (sum_forward),
        .busy        (adder_busy)
    );

    logic         sweep_read;
    logic [6:0]   sweep_read_row;
    logic         sweep_write;
    logic [6:0]   sweep_write_row;
    logic [127:0] sweep_data;

    membrane_update u_membrane_update (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_row        (read_row),
        .sum_valid       (sum_valid),
        .sum_row         (sum_row),
        .sum             (sum),
        .sum_forward     (sum_forward),
        .sweep_read      (sweep_read),
        .sweep_read_row  (sweep_read_row),
        .sweep_write     (sweep_write),
        .sweep_write_row (sweep_write_row),
        .sweep_data      (sweep_data),
        .cfg_read        (membrane_read),
        .cfg_write       (membrane_write),
        .cfg_row         (membrane_row),
        .cfg_data        (membrane_data),
        .other_row       (other_row)
    );

    // ========================================================================
    // Fire sweep and output (stages F, P)
    // ========================================================================

    logic        room;
    logic        reserve;
    logic        spike_valid;
    logic        spike_marker;
    logic        spike_last;
    logic [1:0]  spike_slot;
    logic [15:0] spike_label;
    logic [7:0]  spike_fired;
    logic [63:0] spike_values;

    fire_sweep u_fire_sweep (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .marker_waiting  (next_valid && next_marker),
        .update_busy     (update_busy),
        .active          (sweep_active),
        .done            (sweep_done),
        .layer_enable    (layer_enable),
        .layer_row_base  (layer_row_base),
        .layer_rows      (layer_rows),
        .layer_label     (layer_label),
        .layer_threshold (layer_threshold),
        .layer_leak      (layer_leak),
        .layer_shift     (layer_shift),
        .room            (room),
        .reserve         (reserve),
        .mem_read        (sweep_read),
        .mem_read_row    (sweep_read_row),
        .mem_row         (other_row),
        .mem_write       (sweep_write),
        .mem_write_row   (sweep_write_row),
        .mem_write_data  (sweep_data),
        .spike_valid     (spike_valid),
        .spike_marker    (spike_marker),
        .spike_last      (spike_last),
        .spike_slot      (spike_slot),
        .spike_label     (spike_label),
        .spike_fired     (spike_fired),
        .spike_values    (spike_values)
    );

    spike_packer u_spike_packer (
        .clk          (clk),
        .reset        (reset),
        .output_reset (output_reset),
        .scan_en      (scan_en),
        .spike_valid  (spike_valid),
        .spike_marker (spike_marker),
        .spike_last   (spike_last),
        .spike_slot   (spike_slot),
        .spike_label  (spike_label),
        .spike_fired  (spike_fired),
        .spike_values (spike_values),
        .reserve      (reserve),
        .room         (room),
        .spk_valid    (spk_valid),
        .spk_marker   (spk_marker),
        .spk_data     (spk_data),
        .spk_credit   (spk_credit)
    );

endmodule
