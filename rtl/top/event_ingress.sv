// ============================================================================
// event_ingress.sv
// Event input, label lookup stage and core credits
// ============================================================================

module event_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_south_next,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         evt_in_valid,
    output logic         evt_in_ready,
    input  logic [303:0] evt_in_data,

    output logic [15:0]  lookup_label,
    input  logic         lookup_hit,
    input  logic [15:0]  lookup_next,
    input  logic [15:0]  lookup_care,
    input  logic [7:0]   lookup_mask,
    input  logic         lookup_routed,
    output logic         lookup_free_next,
    input  logic         lookup_hold,
    input  logic         lookup_borrowed,

    input  logic [7:0]   credit_return,

    output logic         issue_valid,
    output logic         issue_marker,
    output logic [7:0]   issue_mask,
    output logic [303:0] issue_data,

    output logic         drop_event,
    output logic         busy
);

    logic         s0_valid;
    logic [303:0] s0_data;
    logic         s0_marker;
    logic         s0_load;
    logic         s0_move;

    logic         s1_valid;
    logic         s1_marker;
    logic [7:0]   s1_mask;
    logic [303:0] s1_data;
    logic [15:0]  s1_next;
    logic [15:0]  s1_care;
    logic         s1_go;

    logic [2:0]   credit_count     [8];
    logic [7:0]   credit_available;
    logic [7:0]   credit_available_next;
    logic         credit_ok;
    logic         credit_ok_next;

    // stage control
    assign credit_ok = &(~s1_mask | credit_available);
    assign s1_go     = s1_valid & credit_ok;
    assign s0_move   = ~s1_valid | s1_go;

    // ------------------------------------------------------------------------
    // S0 input register and skid entry
    // ------------------------------------------------------------------------
    // S0 takes the port's transfer whenever it can, and the skid entry takes
    // it in a cycle when S0 cannot. The port's valid only selects between
    // values made from the block's own state, so that it reaches each flop
    // through one multiplexer, and both clock gates are enabled from state.
    logic         s0_open;
    logic         s0_gclk;
    logic         s0_idle;
    logic         skid_valid;
    logic [303:0] skid_data;
    logic         skid_gclk;
    logic         skid_keep;
    logic         skid_catch;
    logic         port_to_s0;

    assign s0_open    = (~s0_valid | s0_move) & ~lookup_hold;
    assign skid_keep  = skid_valid & ~s0_open;
    assign skid_catch = evt_in_ready & ~s0_open;
    assign port_to_s0 = evt_in_ready & s0_open;
    assign s0_idle    = s0_open ? skid_valid : s0_valid & ~s0_move;
    assign s0_load    = s0_open & (skid_valid | evt_in_ready);

    clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_catch),
        .scan_en (scan_en),
        .gclk    (skid_gclk)
    );

    always_ff @(posedge skid_gclk) begin
        skid_data <= evt_in_data;
    end

    clock_gate u_s0_gate (
        .clk     (clk),
        .enable  (s0_load),
        .scan_en (scan_en),
        .gclk    (s0_gclk)
    );

    always_ff @(posedge s0_gclk) begin
        s0_data <= skid_valid ? skid_data : evt_in_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            s0_valid   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            s0_valid   <= evt_in_valid ? s0_idle | port_to_s0 : s0_idle;
            skid_valid <= evt_in_valid ? skid_keep | skid_catch : skid_keep;
        end
    end

    // The rst_n port clears evt_in_ready in the first cycle after it is
    // sampled low, and reset_south_next keeps it low until reset falls.
    always_ff @(posedge clk) begin
        if (!rst_n || reset_south_next) begin
            evt_in_ready <= 1'b0;
        end else begin
            evt_in_ready <= evt_in_valid ? ~(skid_keep | skid_catch) : ~skid_keep;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(evt_in_ready && skid_valid))
                else $error("evt_in_ready high with the skid entry full");
        end
    end

    // ------------------------------------------------------------------------
    // S1 lookup result
    // ------------------------------------------------------------------------
    // A marker takes every core and bypasses the table. A spike that misses
    // is counted as a drop, one that hits an empty mask vanishes uncounted.
    // The next label is merged on the way out of S1, to keep that step out
    // of the lookup stage.
    logic s1_gclk;
    logic s1_load;
    logic s0_keep;

    assign lookup_label = s0_data[15:0];
    assign s0_marker    = &s0_data[15:0];
    assign s1_load      = s0_valid & s0_move;
    assign s0_keep      = s0_marker | lookup_routed;

    clock_gate u_s1_gate (
        .clk     (clk),
        .enable  (s1_load),
        .scan_en (scan_en),
        .gclk    (s1_gclk)
    );

    always_ff @(posedge s1_gclk) begin
        s1_marker <= s0_marker;
        s1_mask   <= s0_marker ? 8'hFF : lookup_mask;
        s1_data   <= s0_data;
        s1_next   <= lookup_next;
        s1_care   <= lookup_care;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            s1_valid   <= 1'b0;
            drop_event <= 1'b0;
        end else begin
            if (s0_move) begin
                s1_valid <= s0_valid & s0_keep;
            end
            drop_event <= s1_load & ~s0_marker & ~lookup_hit;
        end
    end

    assign issue_valid  = s1_go;
    assign issue_marker = s1_marker;
    assign issue_mask   = s1_mask;
    assign issue_data   = {s1_data[303:16], (s1_next & s1_care) | (s1_data[15:0] & ~s1_care)};
    assign busy         = skid_valid | s0_valid | s1_valid;

    // ------------------------------------------------------------------------
    // Label table slot for register reads
    // ------------------------------------------------------------------------
    // The table is free in the next cycle when S0 will then be empty or held
    // behind a blocked S1. This holds while S0 takes nothing for a waiting
    // read, which is the only time the table uses it.
    assign credit_ok_next   = &(~s1_mask | credit_available_next);
    assign lookup_free_next = ~s0_valid | s0_move | ~credit_ok_next;

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(lookup_borrowed && s0_valid && s0_move))
                else $error("packet left S0 while a register read held the label table");
        end
    end

    // ------------------------------------------------------------------------
    // Input credits, one counter per core
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 8; i++) begin : g_credit
        logic       take;
        logic [2:0] count_next;

        assign take                     = s1_go & s1_mask[i];
        assign count_next               = credit_count[i] - 3'(take) + 3'(credit_return[i]);
        assign credit_available_next[i] = count_next != 3'd0;

        always_ff @(posedge clk) begin
            if (reset) begin
                credit_count[i]     <= 3'd4;
                credit_available[i] <= 1'b1;
            end else begin
                credit_count[i]     <= count_next;
                credit_available[i] <= credit_available_next[i];
            end
        end

        // The reset pipeline holds X until the port value has passed through
        // it, so the checks wait for reset to read as a known zero.
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(take && credit_count[i] == 3'd0))
                    else $error("core %0d credit taken at zero", i);
                assert (!(credit_return[i] && !take && credit_count[i] == 3'd4))
                    else $error("core %0d credit returned above 4", i);
            end
        end
    end

endmodule
