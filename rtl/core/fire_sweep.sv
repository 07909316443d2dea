// ============================================================================
// fire_sweep.sv
// Leak, threshold and fire over every enabled layer
// ============================================================================

module fire_sweep (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    // Start
    input  logic             marker_waiting,
    input  logic             update_busy,
    output logic             active,
    output logic             done,

    // Descriptors
    input  logic [3:0]       layer_enable,
    input  logic [3:0][6:0]  layer_row_base,
    input  logic [3:0][7:0]  layer_rows,
    input  logic [3:0][15:0] layer_label,
    input  logic [3:0][14:0] layer_threshold,
    input  logic [3:0][3:0]  layer_leak,
    input  logic [3:0][3:0]  layer_shift,

    // Output FIFO space
    input  logic             room,
    output logic             reserve,

    // Membrane
    output logic             mem_read,
    output logic [6:0]       mem_read_row,
    input  logic [127:0]     mem_row,
    output logic             mem_write,
    output logic [6:0]       mem_write_row,
    output logic [127:0]     mem_write_data,

    // Spike rows
    output logic             spike_valid,
    output logic             spike_marker,
    output logic             spike_last,
    output logic [1:0]       spike_slot,
    output logic [15:0]      spike_label,
    output logic [7:0]       spike_fired,
    output logic [63:0]      spike_values
);

    // ========================================================================
    // Row walk
    // ========================================================================

    logic       active_q;
    logic       walk_clk;
    logic [1:0] layer_q;
    logic [6:0] row_q;
    logic       marker_phase_q;
    logic       marker_sent_q;
    logic       start;
    logic       layer_usable;
    logic       group_first;
    logic       last_row;
    logic       row_issue;
    logic       layer_end;
    logic       marker_issue;

    assign start        = marker_waiting && !update_busy && !active_q;
    assign layer_usable = layer_enable[layer_q] && layer_rows[layer_q] != '0;
    assign group_first  = row_q[1:0] == 2'd0;
    assign last_row     = 8'(row_q) + 8'd1 == layer_rows[layer_q];
    assign row_issue    = active_q && !marker_phase_q && layer_usable && (room || !group_first);
    assign layer_end    = active_q && !marker_phase_q && (!layer_usable || (row_issue && last_row));
    assign marker_issue = active_q && marker_phase_q && !marker_sent_q && room;
    assign reserve      = (row_issue && group_first) || marker_issue;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
        end else if (start) begin
            active_q <= 1'b1;
        end else if (done) begin
            active_q <= 1'b0;
        end
    end

    clock_gate u_gate_walk (
        .clk     (clk),
        .enable  (start || layer_end || row_issue || marker_issue),
        .scan_en (scan_en),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (start) begin
            layer_q        <= 2'd0;
            row_q          <= 7'd0;
            marker_phase_q <= 1'b0;
            marker_sent_q  <= 1'b0;
        end else if (layer_end) begin
            layer_q        <= layer_q + 2'd1;
            row_q          <= 7'd0;
            marker_phase_q <= layer_q == 2'd3;
        end else if (row_issue) begin
            row_q <= row_q + 7'd1;
        end else begin
            marker_sent_q <= 1'b1;
        end
    end

    assign mem_read     = row_issue;
    assign mem_read_row = layer_row_base[layer_q] + row_q;
    assign active       = active_q;

    // ========================================================================
    // Row tags: stage 3 meets the registered read data, stage 4 the leaked row
    // ========================================================================

    logic [3:0]      tag_valid_q;
    logic [3:0]      tag_marker_q;
    logic [3:0][1:0] tag_layer_q;
    logic [3:0][6:0] tag_row_q;
    logic [3:0][1:0] tag_slot_q;
    logic [3:0]      tag_last_q;
    logic [3:0][4:0] tag_group_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_valid_q <= '0;
        end else begin
            tag_valid_q <= {tag_valid_q[2:0], row_issue || marker_issue};
        end
    end

    always_ff @(posedge clk) begin
        tag_marker_q <= {tag_marker_q[2:0], marker_issue};
        tag_layer_q  <= {tag_layer_q[2:0], layer_q};
        tag_row_q    <= {tag_row_q[2:0], mem_read_row};
        tag_slot_q   <= {tag_slot_q[2:0], row_q[1:0]};
        tag_last_q   <= {tag_last_q[2:0], last_row || row_q[1:0] == 2'd3};
        tag_group_q  <= {tag_group_q[2:0], row_q[6:2]};
    end

    // ========================================================================
    // Leak
    // ========================================================================

    logic [3:0]   leak_q;
    logic [14:0]  threshold_q;
    logic [3:0]   shift_q;
    logic         leaked_clk;
    logic [127:0] leaked;
    logic [127:0] leaked_q;

    // Layer settings are picked a stage ahead of their use
    always_ff @(posedge clk) begin
        leak_q      <= layer_leak[tag_layer_q[1]];
        threshold_q <= layer_threshold[tag_layer_q[2]];
        shift_q     <= layer_shift[tag_layer_q[2]];
    end

    for (genvar n = 0; n < 8; n++) begin : g_leak
        logic signed [15:0] level;

        assign level              = $signed(mem_row[16*n +: 16]);
        assign leaked[16*n +: 16] = level - (level >>> leak_q);
    end

    clock_gate u_gate_leaked (
        .clk     (clk),
        .enable  (tag_valid_q[2]),
        .scan_en (scan_en),
        .gclk    (leaked_clk)
    );

    always_ff @(posedge leaked_clk) begin
        leaked_q <= leaked;
    end

    // ========================================================================
    // Fire and reset by subtraction
    // ========================================================================

    logic [7:0]  fired;
    logic [63:0] values;

    // One subtraction gives both the fire decision and the new level
    for (genvar n = 0; n < 8; n++) begin : g_neuron
        logic signed [15:0] level;
        logic signed [15:0] scaled;
        logic [16:0]        margin;
        logic               fire;
        logic [7:0]         value;

        assign level  = $signed(leaked_q[16*n +: 16]);
        assign scaled = level >>> shift_q;
        assign margin = 17'(level) - 17'(threshold_q);
        assign fire   = !margin[16];

        // Spike value clamped to 1 .. 127
        assign value = !fire ? 8'd0 : scaled[15:7] != '0 ? 8'd127 : scaled[6:0] == '0 ? 8'd1 : {1'b0, scaled[6:0]};

        assign fired[n]                   = fire;
        assign values[8*n +: 8]           = value;
        assign mem_write_data[16*n +: 16] = fire ? margin[15:0] : level;
    end

    assign mem_write     = tag_valid_q[3] && !tag_marker_q[3];
    assign mem_write_row = tag_row_q[3];

    // ========================================================================
    // Spike row register
    // ========================================================================

    logic        spike_clk;
    logic        spike_valid_q;
    logic        spike_marker_q;
    logic        spike_last_q;
    logic [1:0]  spike_slot_q;
    logic [15:0] spike_label_q;
    logic [7:0]  spike_fired_q;
    logic [63:0] spike_values_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            spike_valid_q <= 1'b0;
        end else begin
            spike_valid_q <= tag_valid_q[3];
        end
    end

    clock_gate u_gate_spike (
        .clk     (clk),
        .enable  (tag_valid_q[3]),
        .scan_en (scan_en),
        .gclk    (spike_clk)
    );

    always_ff @(posedge spike_clk) begin
        spike_marker_q <= tag_marker_q[3];
        spike_last_q   <= tag_last_q[3];
        spike_slot_q   <= tag_slot_q[3];
        spike_label_q  <= layer_label[tag_layer_q[3]] + 16'(tag_group_q[3]);
        spike_fired_q  <= fired;
        spike_values_q <= values;
    end

    assign spike_valid  = spike_valid_q;
    assign spike_marker = spike_marker_q;
    assign spike_last   = spike_last_q;
    assign spike_slot   = spike_slot_q;
    assign spike_label  = spike_label_q;
    assign spike_fired  = spike_fired_q;
    assign spike_values = spike_values_q;
    assign done         = spike_valid_q && spike_marker_q;

endmodule
