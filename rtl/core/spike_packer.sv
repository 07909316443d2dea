// ============================================================================
// spike_packer.sv
// Spike packet assembly, output FIFO and credits
// ============================================================================

module spike_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic         output_reset,
    input  logic         scan_en,

    // Spike rows
    input  logic         spike_valid,
    input  logic         spike_marker,
    input  logic         spike_last,
    input  logic [1:0]   spike_slot,
    input  logic [15:0]  spike_label,
    input  logic [7:0]   spike_fired,
    input  logic [63:0]  spike_values,

    // FIFO space for the sweep
    input  logic         reserve,
    output logic         room,

    // Spike port
    output logic         spk_valid,
    output logic         spk_marker,
    output logic [303:0] spk_data,
    input  logic         spk_credit
);

    // ========================================================================
    // Packet assembly, four rows a packet
    // ========================================================================

    logic             row_in;
    logic             group_end;
    logic             label_clk;
    logic [15:0]      label_q;
    logic [3:0][7:0]  packet_fired;
    logic [3:0][63:0] packet_values;
    logic [15:0]      packet_label;

    assign row_in    = spike_valid && !spike_marker;
    assign group_end = row_in && spike_last;

    clock_gate u_gate_label (
        .clk     (clk),
        .enable  (row_in && spike_slot == 2'd0),
        .scan_en (scan_en),
        .gclk    (label_clk)
    );

    always_ff @(posedge label_clk) begin
        label_q <= spike_label;
    end

    // The packet leaves with its last row. Rows 0 to 2 wait in slices, the
    // last row comes from the input and the slots above it are zero.
    for (genvar s = 0; s < 3; s++) begin : g_slice
        logic        slice_clk;
        logic [7:0]  slice_fired_q;
        logic [63:0] slice_values_q;

        clock_gate u_gate_slice (
            .clk     (clk),
            .enable  (row_in && spike_slot == 2'(s)),
            .scan_en (scan_en),
            .gclk    (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            slice_fired_q  <= spike_fired;
            slice_values_q <= spike_values;
        end

        assign packet_fired[s]  = spike_slot == 2'(s) ? spike_fired : spike_slot > 2'(s) ? slice_fired_q : 8'd0;
        assign packet_values[s] = spike_slot == 2'(s) ? spike_values : spike_slot > 2'(s) ? slice_values_q : 64'd0;
    end

    assign packet_fired[3]  = spike_slot == 2'd3 ? spike_fired : 8'd0;
    assign packet_values[3] = spike_slot == 2'd3 ? spike_values : 64'd0;

    assign packet_label = spike_slot == 2'd0 ? spike_label : label_q;

    // Group fire flag
    logic group_fired;
    logic group_fired_q;

    assign group_fired = spike_fired != '0 || (spike_slot != 2'd0 && group_fired_q);

    always_ff @(posedge clk) begin
        if (row_in) begin
            group_fired_q <= group_fired;
        end
    end

    // Push or discard at the last row
    logic         push;
    logic         discard;
    logic [304:0] push_word;

    assign push      = (group_end && group_fired) || (spike_valid && spike_marker);
    assign discard   = group_end && !group_fired;
    assign push_word = spike_marker ? {1'b1, 288'd0, 16'hFFFF} : {1'b0, packet_values, packet_fired, packet_label};

    // ========================================================================
    // Two-entry output FIFO
    // ========================================================================

    // A packet that finds the FIFO empty and a credit at hand goes straight
    // to the output register
    logic         write_ptr_q;
    logic         read_ptr_q;
    logic [1:0]   count_q;
    logic [1:0]   credits_q;
    logic         bypass;
    logic         store;
    logic         send;
    logic         leave;
    logic [304:0] entry [2];

    assign bypass = push && count_q == '0 && credits_q != '0;
    assign store  = push && !bypass;
    assign send   = count_q != '0 && credits_q != '0;
    assign leave  = send || bypass;

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic         entry_clk;
        logic [304:0] word_q;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (store && write_ptr_q == 1'(k)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= push_word;
        end

        assign entry[k] = word_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr_q <= 1'b0;
            read_ptr_q  <= 1'b0;
            count_q     <= '0;
        end else begin
            write_ptr_q <= write_ptr_q ^ store;
            read_ptr_q  <= read_ptr_q ^ send;
            count_q     <= count_q + 2'(store) - 2'(send);
        end
    end

    // ========================================================================
    // Credits and FIFO space
    // ========================================================================

    logic       credit_in_q;
    logic [1:0] reserved_q;

    always_ff @(posedge clk) begin
        credit_in_q <= spk_credit;
    end

    // A group holds its place from its first read until its packet leaves
    // or is found empty
    always_ff @(posedge clk) begin
        if (reset) begin
            credits_q  <= 2'd2;
            reserved_q <= '0;
        end else begin
            credits_q  <= credits_q - 2'(leave) + 2'(credit_in_q);
            reserved_q <= reserved_q + 2'(reserve) - 2'(leave) - 2'(discard);
        end
    end

    // A place freed in this cycle is offered at once. A group then gives its
    // place back eight cycles after its first read, when it is empty or
    // leaves through the bypass, which lets the sweep take a group every four
    // cycles with two places.
    assign room = reserved_q < 2'd2 || leave || discard;

    // ========================================================================
    // Output register
    // ========================================================================

    logic         output_clk;
    logic         spk_valid_q;
    logic         spk_marker_q;
    logic [303:0] spk_data_q;
    logic [304:0] out_word;

    always_ff @(posedge clk) begin
        if (output_reset) begin
            spk_valid_q <= 1'b0;
        end else begin
            spk_valid_q <= leave;
        end
    end

    clock_gate u_gate_output (
        .clk     (clk),
        .enable  (leave),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    assign out_word = bypass ? push_word : entry[read_ptr_q];

    always_ff @(posedge output_clk) begin
        spk_marker_q <= out_word[304];
        spk_data_q   <= out_word[303:0];
    end

    assign spk_valid  = spk_valid_q;
    assign spk_marker = spk_marker_q;
    assign spk_data   = spk_data_q;

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(store && count_q == 2'd2))
            else $error("spike_packer: push into a full output FIFO");
            assert (!(credit_in_q && credits_q == 2'd2 && !leave))
            else $error("spike_packer: more than two output credits");
        end
    end

endmodule
