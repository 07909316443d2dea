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

    logic        row_in;
    logic        label_clk;
    logic [15:0] label_q;
    logic [3:0]  slice_clk;
    logic [3:0][7:0]  fired_q;
    logic [3:0][63:0] values_q;

    assign row_in = spike_valid && !spike_marker;

    clock_gate u_gate_label (
        .clk     (clk),
        .enable  (row_in && spike_slot == 2'd0),
        .scan_en (scan_en),
        .gclk    (label_clk)
    );

    always_ff @(posedge label_clk) begin
        label_q <= spike_label;
    end

    // The first row of a group clears the other slices
    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic [7:0]  slice_fired_q;
        logic [63:0] slice_values_q;
        logic        slice_hit;

        assign slice_hit = spike_slot == 2'(s);

        clock_gate u_gate_slice (
            .clk     (clk),
            .enable  (row_in && (slice_hit || spike_slot == 2'd0)),
            .scan_en (scan_en),
            .gclk    (slice_clk[s])
        );

        always_ff @(posedge slice_clk[s]) begin
            slice_fired_q  <= slice_hit ? spike_fired : 8'd0;
            slice_values_q <= slice_hit ? spike_values : 64'd0;
        end

        assign fired_q[s]  = slice_fired_q;
        assign values_q[s] = slice_values_q;
    end

    // Group fire flag, so that an empty group is known with its last row
    logic group_fired;
    logic group_fired_q;

    assign group_fired = spike_fired != '0 || (spike_slot != 2'd0 && group_fired_q);

    always_ff @(posedge clk) begin
        if (row_in) begin
            group_fired_q <= group_fired;
        end
    end

    // Push one cycle after the group's last row
    logic         packet_done_q;
    logic         marker_done_q;
    logic         push;
    logic         discard;
    logic [304:0] push_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            packet_done_q <= 1'b0;
            marker_done_q <= 1'b0;
        end else begin
            packet_done_q <= row_in && spike_last && group_fired;
            marker_done_q <= spike_valid && spike_marker;
        end
    end

    assign push      = packet_done_q || marker_done_q;
    assign discard   = row_in && spike_last && !group_fired;
    assign push_word = marker_done_q ? {1'b1, 288'd0, 16'hFFFF} : {1'b0, values_q, fired_q, label_q};

    // ========================================================================
    // Two-entry output FIFO
    // ========================================================================

    logic         write_ptr_q;
    logic         read_ptr_q;
    logic [1:0]   count_q;
    logic         send;
    logic [304:0] entry [2];

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic         entry_clk;
        logic [304:0] word_q;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (push && write_ptr_q == 1'(k)),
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
            write_ptr_q <= write_ptr_q ^ push;
            read_ptr_q  <= read_ptr_q ^ send;
            count_q     <= count_q + 2'(push) - 2'(send);
        end
    end

    // ========================================================================
    // Credits and FIFO space
    // ========================================================================

    logic       credit_in_q;
    logic [1:0] credits_q;
    logic [1:0] reserved_q;

    always_ff @(posedge clk) begin
        credit_in_q <= spk_credit;
    end

    assign send = count_q != '0 && credits_q != '0;

    // A group holds its place from its first read until its packet leaves
    // or is found empty
    always_ff @(posedge clk) begin
        if (reset) begin
            credits_q  <= 2'd2;
            reserved_q <= '0;
        end else begin
            credits_q  <= credits_q - 2'(send) + 2'(credit_in_q);
            reserved_q <= reserved_q + 2'(reserve) - 2'(send) - 2'(discard);
        end
    end

    // A place freed in this cycle is offered at once. An empty group is then
    // released eight cycles after its first read, which lets the sweep take
    // a group every four cycles with two places.
    assign room = reserved_q < 2'd2 || send || discard;

    // ========================================================================
    // Output register
    // ========================================================================

    logic         output_clk;
    logic         spk_valid_q;
    logic         spk_marker_q;
    logic [303:0] spk_data_q;

    always_ff @(posedge clk) begin
        if (output_reset) begin
            spk_valid_q <= 1'b0;
        end else begin
            spk_valid_q <= send;
        end
    end

    clock_gate u_gate_output (
        .clk     (clk),
        .enable  (send),
        .scan_en (scan_en),
        .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
        spk_marker_q <= entry[read_ptr_q][304];
        spk_data_q   <= entry[read_ptr_q][303:0];
    end

    assign spk_valid  = spk_valid_q;
    assign spk_marker = spk_marker_q;
    assign spk_data   = spk_data_q;

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(push && count_q == 2'd2))
            else $error("spike_packer: push into a full output FIFO");
            assert (!(credit_in_q && credits_q == 2'd2 && !send))
            else $error("spike_packer: more than two output credits");
        end
    end

endmodule
