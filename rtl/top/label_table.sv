// ============================================================================
// label_table.sv
// Ternary label table with lowest-index priority
// ============================================================================

module label_table (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [15:0] lookup_label,
    output logic        lookup_hit,
    output logic [15:0] lookup_next,
    output logic [15:0] lookup_care,
    output logic [7:0]  lookup_mask,
    output logic        lookup_routed,
    input  logic        lookup_free_next,
    output logic        lookup_hold,
    output logic        lookup_borrowed,

    input  logic        write_enable,
    input  logic [5:0]  write_entry,
    input  logic        write_route,
    input  logic [31:0] write_data,

    input  logic        read_request,
    input  logic [5:0]  read_entry,
    output logic        read_done,
    output logic [15:0] read_match,
    output logic [15:0] read_care,
    output logic [15:0] read_next,
    output logic [7:0]  read_mask,
    output logic        read_valid
);

    logic [15:0] entry_match  [64];
    logic [15:0] entry_care   [64];
    logic [15:0] entry_next   [64];
    logic [7:0]  entry_mask   [64];
    logic        entry_valid  [64];
    logic        entry_routed [64];

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------
    // Reset reaches the entries through the shared write bus. Every gate
    // opens during reset and the bus then carries zero, so the 3,712 entry
    // bits need no reset logic of their own.
    logic [31:0] store_data;
    logic        store_routed;

    assign store_data   = reset ? 32'd0 : write_data;
    assign store_routed = |store_data[23:16];

    for (genvar e = 0; e < 64; e++) begin : g_entry
        logic        select;
        logic        match_gclk;
        logic        route_gclk;
        logic [15:0] match;
        logic [15:0] care;
        logic [15:0] next;
        logic [7:0]  mask;
        logic        valid;
        logic        routed;

        assign select = write_enable & (write_entry == 6'(e));

        clock_gate u_match_gate (
            .clk     (clk),
            .enable  ((select & ~write_route) | reset),
            .scan_en (scan_en),
            .gclk    (match_gclk)
        );

        clock_gate u_route_gate (
            .clk     (clk),
            .enable  ((select & write_route) | reset),
            .scan_en (scan_en),
            .gclk    (route_gclk)
        );

        always_ff @(posedge match_gclk) begin
            match <= store_data[15:0];
            care  <= store_data[31:16];
        end

        always_ff @(posedge route_gclk) begin
            next   <= store_data[15:0];
            mask   <= store_data[23:16];
            valid  <= store_data[31];
            routed <= store_routed;
        end

        assign entry_match[e]  = match;
        assign entry_care[e]   = care;
        assign entry_next[e]   = next;
        assign entry_mask[e]   = mask;
        assign entry_valid[e]  = valid;
        assign entry_routed[e] = routed;
    end

    // ------------------------------------------------------------------------
    // Register read request
    // ------------------------------------------------------------------------
    // A register read borrows the lookup tree for one cycle, with the leaf of
    // the requested entry forced to hit and every other leaf to miss. It
    // takes a cycle in which S0 is empty or held by S1, so a packet is never
    // delayed by a read. While a read waits, S0 takes no packet from the
    // port or the skid entry, so such a cycle comes within two cycles.
    // read_mode is a register, because it steers every leaf of the lookup
    // tree.
    logic       read_pending;
    logic       read_mode;
    logic       index_gclk;
    logic [5:0] read_entry_q;

    assign lookup_hold     = read_pending;
    assign lookup_borrowed = read_mode;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_mode    <= 1'b0;
            read_done    <= 1'b0;
        end else begin
            read_pending <= read_request | (read_pending & ~read_mode);
            read_mode    <= read_pending & ~read_mode & lookup_free_next;
            read_done    <= read_mode;
        end
    end

    clock_gate u_index_gate (
        .clk     (clk),
        .enable  (read_request),
        .scan_en (scan_en),
        .gclk    (index_gclk)
    );

    always_ff @(posedge index_gclk) begin
        read_entry_q <= read_entry;
    end

    // ------------------------------------------------------------------------
    // Lookup tree
    // ------------------------------------------------------------------------
    // Priority mux tree in heap order, with children 2n and 2n+1 under node n
    // and the leaves at nodes 64 to 127. The lower child wins, and each node
    // is steered by its own hit, so no priority encoder sits in the path.
    localparam int FIELDS = 58;

    logic [127:1]      node_hit;
    logic [FIELDS-1:0] node_entry [1:127];

    for (genvar e = 0; e < 64; e++) begin : g_leaf
        logic compare_hit;

        assign compare_hit        = entry_valid[e] & ~|((lookup_label ^ entry_match[e]) & entry_care[e]);
        assign node_hit[64 + e]   = read_mode ? (read_entry_q == 6'(e)) : compare_hit;
        assign node_entry[64 + e] = {entry_routed[e], entry_valid[e], entry_match[e],
                                     entry_mask[e], entry_care[e], entry_next[e]};
    end

    for (genvar n = 1; n < 64; n++) begin : g_node
        assign node_hit[n]   = node_hit[2 * n] | node_hit[2 * n + 1];
        assign node_entry[n] = node_hit[2 * n] ? node_entry[2 * n] : node_entry[2 * n + 1];
    end

    assign lookup_hit    = node_hit[1];
    assign lookup_next   = node_entry[1][15:0];
    assign lookup_care   = node_entry[1][31:16];
    assign lookup_mask   = node_entry[1][39:32];

    // A nonempty mask is stored as a flag of its own at the write, so the
    // keep decision does not wait for an OR over the selected mask.
    assign lookup_routed = node_hit[1] & node_entry[1][57];

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------
    logic read_gclk;

    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_mode),
        .scan_en (scan_en),
        .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
        read_next  <= node_entry[1][15:0];
        read_care  <= node_entry[1][31:16];
        read_mask  <= node_entry[1][39:32];
        read_match <= node_entry[1][55:40];
        read_valid <= node_entry[1][56];
    end

endmodule
