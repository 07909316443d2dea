// ============================================================================
// evt_fifo.sv
// Event input register and four-entry packet FIFO
// ============================================================================

module evt_fifo (
    input  logic         clk,
    input  logic         reset,
    input  logic         output_reset,
    input  logic         scan_en,

    // Event port
    input  logic         evt_valid,
    input  logic         evt_marker,
    input  logic [303:0] evt_data,
    output logic         evt_credit,

    // Head
    input  logic         pop,
    output logic         head_valid,
    output logic         head_marker,
    output logic [303:0] head_data
);

    // The head is a register of its own, so the descriptor match starts at a
    // flop; three more entries stand behind it
    localparam int SPARE = 3;

    logic         in_valid_q;
    logic         in_marker_q;
    logic [303:0] in_data_q;

    // Port register
    always_ff @(posedge clk) begin
        in_valid_q  <= evt_valid;
        in_marker_q <= evt_marker;
        in_data_q   <= evt_data;
    end

    // ========================================================================
    // Entries behind the head
    // ========================================================================

    logic         head_valid_q;
    logic [1:0]   write_ptr_q;
    logic [1:0]   read_ptr_q;
    logic [1:0]   count_q;
    logic         head_load;
    logic         bypass;
    logic         buffer_write;
    logic         buffer_read;
    logic [304:0] entry [SPARE];

    assign head_load    = pop || !head_valid_q;
    assign bypass       = head_load && count_q == '0;
    assign buffer_read  = head_load && count_q != '0;
    assign buffer_write = in_valid_q && !bypass;

    for (genvar k = 0; k < SPARE; k++) begin : g_entry
        logic         entry_clk;
        logic [304:0] word_q;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (buffer_write && write_ptr_q == 2'(k)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= {in_marker_q, in_data_q};
        end

        assign entry[k] = word_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            count_q     <= '0;
        end else begin
            if (buffer_write) begin
                write_ptr_q <= write_ptr_q == 2'(SPARE - 1) ? 2'd0 : write_ptr_q + 2'd1;
            end
            if (buffer_read) begin
                read_ptr_q <= read_ptr_q == 2'(SPARE - 1) ? 2'd0 : read_ptr_q + 2'd1;
            end
            count_q <= count_q + 2'(buffer_write) - 2'(buffer_read);
        end
    end

    // ========================================================================
    // Head and credit
    // ========================================================================

    logic         head_clk;
    logic [304:0] head_q;
    logic         credit_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_load ? count_q != '0 || in_valid_q : head_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (output_reset) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pop;
        end
    end

    clock_gate u_gate_head (
        .clk     (clk),
        .enable  (buffer_read || (bypass && in_valid_q)),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_q <= count_q != '0 ? entry[read_ptr_q] : {in_marker_q, in_data_q};
    end

    assign head_valid  = head_valid_q;
    assign head_marker = head_q[304];
    assign head_data   = head_q[303:0];
    assign evt_credit  = credit_q;

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(buffer_write && count_q == 2'(SPARE) && !buffer_read))
            else $error("evt_fifo: push into a full FIFO");
            assert (!(pop && !head_valid_q))
            else $error("evt_fifo: pop from an empty FIFO");
        end
    end

endmodule
