// ============================================================================
// spike_scanner.sv
// Per-lane find-first-set over the packet's active inputs
// ============================================================================

module spike_scanner #(
    parameter int LANES = 4
) (
    input  logic                                    clk,
    input  logic                                    scan_en,

    // Packet load and step
    input  logic                                    load,
    input  logic [31:0]                             next_bitmap,
    input  logic [255:0]                            next_values,
    input  logic                                    step,

    // Issue
    output logic [LANES-1:0]                        lane_active,
    output logic [LANES-1:0][$clog2(32/LANES)-1:0]  lane_slot,
    output logic                                    row_end,
    output logic [LANES-1:0][7:0]                   lane_value
);

    localparam int SLOTS     = 32 / LANES;
    localparam int SLOT_BITS = $clog2(SLOTS);

    logic                        packet_clk;
    logic                        mask_clk;
    logic [31:0]                 bitmap_q;
    logic [255:0]                values_q;
    logic [LANES-1:0][SLOTS-1:0] mask_q;
    logic [LANES-1:0][SLOTS-1:0] load_mask;
    logic [LANES-1:0][SLOTS-1:0] row_mask;
    logic [LANES-1:0][SLOTS-1:0] left_mask;

    // Packet
    clock_gate u_gate_packet (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        bitmap_q <= next_bitmap;
        values_q <= next_values;
    end

    // Input i goes to lane i mod LANES as slot i div LANES
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [SLOTS-1:0]     mask;
        logic [SLOT_BITS-1:0] first;
        logic [7:0]           value_q;

        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            assign load_mask[lane][slot] = next_bitmap[LANES*slot + lane];
            assign row_mask[lane][slot]  = bitmap_q[LANES*slot + lane];
        end

        assign mask = mask_q[lane];

        // Lowest remaining input
        always_comb begin
            first = '0;
            for (int slot = SLOTS - 1; slot >= 0; slot--) begin
                if (mask[slot]) begin
                    first = SLOT_BITS'(slot);
                end
            end
        end

        assign lane_slot[lane]   = first;
        assign lane_active[lane] = mask != '0;
        assign left_mask[lane]   = mask & (mask - SLOTS'(1));

        always_ff @(posedge clk) begin
            value_q <= values_q[8*(LANES*first + lane) +: 8];
        end

        assign lane_value[lane] = value_q;
    end

    assign row_end = left_mask == '0;

    // Remaining masks, reloaded for every row
    clock_gate u_gate_mask (
        .clk     (clk),
        .enable  (load || step),
        .scan_en (scan_en),
        .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (load) begin
            mask_q <= load_mask;
        end else if (row_end) begin
            mask_q <= row_mask;
        end else begin
            mask_q <= left_mask;
        end
    end

endmodule
