// ============================================================================
// array_regs.sv
// Top registers, label-table access and configuration master
// ============================================================================

module array_regs (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    output logic        core_in_reset,

    // Write handshake from the AXI4-Lite slave
    input  logic        write_request,
    input  logic [19:2] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    output logic        write_answer,
    output logic        write_error,

    // Read handshake from the AXI4-Lite slave
    input  logic        read_request,
    input  logic [19:2] read_address,
    output logic        read_answer,
    output logic        read_error,
    output logic [31:0] read_data,

    // Label table
    output logic        table_write,
    output logic [5:0]  table_write_entry,
    output logic        table_write_route,
    output logic [31:0] table_write_data,
    output logic        table_read,
    output logic [5:0]  table_read_entry,
    input  logic        table_read_done,
    input  logic [15:0] table_match,
    input  logic [15:0] table_care,
    input  logic [15:0] table_next,
    input  logic [7:0]  table_mask,
    input  logic        table_valid,

    // Events and status
    input  logic        drop_event,
    input  logic        step_event,
    input  logic        ingress_busy,
    input  logic        merge_busy,

    // Configuration bus
    output logic        cfg_req,
    output logic [2:0]  cfg_core,
    output logic        cfg_write,
    output logic [13:0] cfg_addr,
    output logic [31:0] cfg_wdata,
    output logic [3:0]  cfg_wstrb,
    input  logic        cfg_ack,
    input  logic        cfg_err,
    input  logic [31:0] cfg_rdata
);

    localparam logic [31:0] ID_VALUE = {16'h534E, 8'd8, 8'd4};

    assign core_in_reset = reset;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------
    // Each channel keeps its own copy of the request, because a request that
    // the AXI side abandons still runs to completion here.
    logic        write_pending;
    logic        write_core;
    logic        write_issued;
    logic        write_abandoned;
    logic        write_take;
    logic        write_done;
    logic        write_done_error;
    logic [19:2] write_address_q;
    logic [31:0] write_data_q;
    logic [3:0]  write_strobe_q;
    logic        write_gclk;

    logic        read_pending;
    logic        read_core;
    logic        read_issued;
    logic        read_abandoned;
    logic        read_take;
    logic        read_done;
    logic        read_done_error;
    logic [31:0] read_done_data;
    logic [19:2] read_address_q;
    logic        read_gclk;

    assign write_take = write_request & ~write_pending & ~write_answer;
    assign read_take  = read_request & ~read_pending & ~read_answer;

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_take),
        .scan_en (scan_en),
        .gclk    (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
        write_address_q <= write_address;
        write_data_q    <= write_data;
        write_strobe_q  <= write_strobe;
    end

    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_take),
        .scan_en (scan_en),
        .gclk    (read_gclk)
    );

    always_ff @(posedge read_gclk) begin
        read_address_q <= read_address;
    end

    // ------------------------------------------------------------------------
    // Top register unit
    // ------------------------------------------------------------------------
    // One access at a time. A table access first has the table read the
    // addressed entry into its read register, which takes two cycles or
    // more while packets arrive. The answer and any table write are formed
    // in the cycle after that. The write channel wins a tie.
    logic        top_fetch;
    logic        top_active;
    logic        top_for_read;
    logic        top_table;
    logic        write_top_wait;
    logic        read_top_wait;
    logic        top_start;
    logic        fetch_done;
    logic [19:3] start_address;
    logic        start_table;

    assign write_top_wait   = write_pending & ~write_core;
    assign read_top_wait    = read_pending & ~read_core;
    assign top_start        = ~top_fetch & ~top_active & (write_top_wait | read_top_wait);
    assign start_address    = write_top_wait ? write_address_q[19:3] : read_address_q[19:3];
    assign start_table      = start_address[19:9] == 11'h008;
    assign table_read       = top_start & start_table;
    assign table_read_entry = start_address[8:3];
    assign fetch_done       = ~top_table | table_read_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            top_fetch    <= 1'b0;
            top_active   <= 1'b0;
            top_for_read <= 1'b0;
            top_table    <= 1'b0;
        end else begin
            top_fetch  <= top_start | (top_fetch & ~fetch_done);
            top_active <= top_fetch & fetch_done;
            if (top_start) begin
                top_for_read <= ~write_top_wait;
                top_table    <= start_table;
            end
        end
    end

    // address decode
    logic [19:2] top_address;
    logic        is_id;
    logic        is_status;
    logic        is_drop;
    logic        is_errors;
    logic        is_steps;
    logic        is_table;
    logic        is_route;
    logic        is_known;

    assign top_address = top_for_read ? read_address_q : write_address_q;
    assign is_id       = top_address == 18'd0;
    assign is_status   = top_address == 18'd1;
    assign is_drop     = top_address == 18'd2;
    assign is_errors   = top_address == 18'd3;
    assign is_steps    = top_address == 18'd4;
    assign is_table    = top_address[19:9] == 11'h008;
    assign is_route    = top_address[2];
    assign is_known    = is_id | is_status | is_drop | is_errors | is_steps | is_table;

    // read value
    logic [31:0] drop_count;
    logic [31:0] error_count;
    logic [31:0] step_count;
    logic [31:0] status_word;
    logic [31:0] match_word;
    logic [31:0] route_word;
    logic [31:0] top_read_value;
    logic        core_busy;
    logic [1:0]  busy_seen;

    assign status_word    = {29'd0, busy_seen, core_busy};
    assign match_word     = {table_care, table_match};
    assign route_word     = {table_valid, 7'd0, table_mask, table_next};
    assign top_read_value = ({32{is_id}} & ID_VALUE)
                          | ({32{is_status}} & status_word)
                          | ({32{is_drop}} & drop_count)
                          | ({32{is_errors}} & error_count)
                          | ({32{is_steps}} & step_count)
                          | ({32{is_table & ~is_route}} & match_word)
                          | ({32{is_table & is_route}} & route_word);

    // table write merge and check
    logic [31:0] byte_mask;
    logic [31:0] merged_word;
    logic [31:0] table_word;
    logic [15:0] new_care;
    logic [15:0] new_next;
    logic        new_valid;
    logic        refused;
    logic        top_write_now;
    logic        top_read_now;
    logic        table_load;
    logic        table_gclk;

    assign byte_mask     = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}},
                            {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};
    assign merged_word   = ((is_route ? route_word : match_word) & ~byte_mask)
                         | (write_data_q & byte_mask);
    assign table_word    = is_route ? {merged_word[31], 7'd0, merged_word[23:0]} : merged_word;
    assign new_care      = is_route ? table_care : merged_word[31:16];
    assign new_next      = is_route ? merged_word[15:0] : table_next;
    assign new_valid     = is_route ? merged_word[31] : table_valid;
    assign refused       = new_valid & (&(new_next | ~new_care));
    assign top_write_now = top_active & ~top_for_read;
    assign top_read_now  = top_active & top_for_read;
    assign table_load    = top_write_now & is_table & ~refused;

    clock_gate u_table_gate (
        .clk     (clk),
        .enable  (table_load),
        .scan_en (scan_en),
        .gclk    (table_gclk)
    );

    always_ff @(posedge table_gclk) begin
        table_write_entry <= top_address[8:3];
        table_write_route <= is_route;
        table_write_data  <= table_word;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            table_write <= 1'b0;
        end else begin
            table_write <= table_load;
        end
    end

    // ------------------------------------------------------------------------
    // Core access unit
    // ------------------------------------------------------------------------
    // One access is outstanding. The older of a waiting write and read goes
    // first and the write wins a tie. Age follows the rise of the request
    // levels, so a core request still held behind an abandoned access on its
    // own channel keeps a younger access on the other channel waiting.
    // An abandoned access was taken before its aresetn and a live held
    // request rose after it, so the abandoned access goes ahead whatever
    // read_first says. A held request that a second aresetn withdraws leaves
    // read_first as it set it. This is harmless, because every request that
    // is compared afterwards rises later and sets it again.
    logic        core_for_read;
    logic        read_first;
    logic        write_request_seen;
    logic        read_request_seen;
    logic        write_rise;
    logic        read_rise;
    logic        write_core_held;
    logic        read_core_held;
    logic        write_core_wait;
    logic        read_core_wait;
    logic        write_ahead;
    logic        read_ahead;
    logic        grant_write;
    logic        grant_read;
    logic        core_done;
    logic [18:2] core_address;

    assign write_rise      = write_request & ~write_request_seen;
    assign read_rise       = read_request & ~read_request_seen;
    assign write_core_held = write_request & write_request_seen & ~write_answer
                           & (~write_pending | write_abandoned) & write_address[19];
    assign read_core_held  = read_request & read_request_seen & ~read_answer
                           & (~read_pending | read_abandoned) & read_address[19];
    assign write_core_wait = write_pending & write_core & ~write_issued;
    assign read_core_wait  = read_pending & read_core & ~read_issued;
    assign write_ahead     = ~read_first & (write_core_wait | (write_core_held & ~read_abandoned));
    assign read_ahead      = read_first & (read_core_wait | (read_core_held & ~write_abandoned));
    assign grant_read      = ~core_busy & read_core_wait & ~write_ahead;
    assign grant_write     = ~core_busy & write_core_wait & ~read_ahead;
    assign core_done       = core_busy & cfg_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_request_seen <= 1'b0;
            read_request_seen  <= 1'b0;
            core_busy          <= 1'b0;
            core_for_read      <= 1'b0;
            read_first         <= 1'b0;
            cfg_req            <= 1'b0;
        end else begin
            write_request_seen <= write_request;
            read_request_seen  <= read_request;
            cfg_req            <= grant_write | grant_read;
            if (grant_write | grant_read) begin
                core_busy     <= 1'b1;
                core_for_read <= grant_read;
            end else if (core_done) begin
                core_busy <= 1'b0;
            end
            if (read_rise & read_address[19]) begin
                read_first <= 1'b0;
            end else if (write_rise & write_address[19]) begin
                read_first <= 1'b1;
            end
        end
    end

    // The request fields stay in the channel registers until the answer, so
    // the first spine stage can take them with the request pulse.
    assign core_address = core_for_read ? read_address_q[18:2] : write_address_q[18:2];
    assign cfg_core     = core_address[18:16];
    assign cfg_addr     = core_address[15:2];
    assign cfg_write    = ~core_for_read;
    assign cfg_wdata    = write_data_q;
    assign cfg_wstrb    = write_strobe_q;

    // ------------------------------------------------------------------------
    // Channel state and answers
    // ------------------------------------------------------------------------
    // A request level that falls before its answer marks the access
    // abandoned. It still completes, its answer is dropped, and the channel
    // takes nothing new until then.
    assign write_done       = top_write_now | (core_done & ~core_for_read);
    assign write_done_error = top_write_now ? (~is_known | (is_table & refused)) : cfg_err;
    assign read_done        = top_read_now | (core_done & core_for_read);
    assign read_done_error  = top_read_now ? ~is_known : cfg_err;
    assign read_done_data   = top_read_now ? top_read_value : cfg_rdata;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending   <= 1'b0;
            write_core      <= 1'b0;
            write_issued    <= 1'b0;
            write_abandoned <= 1'b0;
            write_answer    <= 1'b0;
            write_error     <= 1'b0;
        end else begin
            if (write_take) begin
                write_pending   <= 1'b1;
                write_core      <= write_address[19];
                write_abandoned <= 1'b0;
            end else if (write_done) begin
                write_pending <= 1'b0;
            end else if (write_pending & ~write_request) begin
                write_abandoned <= 1'b1;
            end
            if (grant_write) begin
                write_issued <= 1'b1;
            end else if (write_done) begin
                write_issued <= 1'b0;
            end
            if (write_done) begin
                write_answer <= write_request & ~write_abandoned;
                write_error  <= write_done_error;
            end else if (~write_request) begin
                write_answer <= 1'b0;
            end
        end
    end

    logic read_data_gclk;

    clock_gate u_read_data_gate (
        .clk     (clk),
        .enable  (read_done),
        .scan_en (scan_en),
        .gclk    (read_data_gclk)
    );

    always_ff @(posedge read_data_gclk) begin
        read_data <= read_done_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending   <= 1'b0;
            read_core      <= 1'b0;
            read_issued    <= 1'b0;
            read_abandoned <= 1'b0;
            read_answer    <= 1'b0;
            read_error     <= 1'b0;
        end else begin
            if (read_take) begin
                read_pending   <= 1'b1;
                read_core      <= read_address[19];
                read_abandoned <= 1'b0;
            end else if (read_done) begin
                read_pending <= 1'b0;
            end else if (read_pending & ~read_request) begin
                read_abandoned <= 1'b1;
            end
            if (grant_read) begin
                read_issued <= 1'b1;
            end else if (read_done) begin
                read_issued <= 1'b0;
            end
            if (read_done) begin
                read_answer <= read_request & ~read_abandoned;
                read_error  <= read_done_error;
            end else if (~read_request) begin
                read_answer <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters and status
    // ------------------------------------------------------------------------
    // Every event is registered here before it counts. A clear and an event
    // in the same cycle leave the count of that event.
    logic        drop_seen;
    logic        step_seen;
    logic [1:0]  error_events;
    logic [1:0]  error_seen;
    logic        drop_clear;
    logic        error_clear;
    logic        step_clear;
    logic        drop_gclk;
    logic        error_gclk;
    logic        step_gclk;
    logic [32:0] error_sum;

    assign error_events = {1'b0, write_done & write_request & ~write_abandoned & write_done_error}
                        + {1'b0, read_done & read_request & ~read_abandoned & read_done_error};
    assign drop_clear   = top_write_now & is_drop;
    assign error_clear  = top_write_now & is_errors;
    assign step_clear   = top_write_now & is_steps;
    assign error_sum    = {1'b0, error_count} + 33'(error_seen);

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_seen  <= 1'b0;
            step_seen  <= 1'b0;
            error_seen <= 2'b00;
            busy_seen  <= 2'b00;
        end else begin
            drop_seen  <= drop_event;
            step_seen  <= step_event;
            error_seen <= error_events;
            busy_seen  <= {merge_busy, ingress_busy};
        end
    end

    clock_gate u_drop_gate (
        .clk     (clk),
        .enable  (drop_seen | drop_clear | reset),
        .scan_en (scan_en),
        .gclk    (drop_gclk)
    );

    always_ff @(posedge drop_gclk) begin
        if (reset) begin
            drop_count <= 32'd0;
        end else if (drop_clear) begin
            drop_count <= 32'(drop_seen);
        end else if (~&drop_count) begin
            drop_count <= drop_count + 32'd1;
        end
    end

    clock_gate u_error_gate (
        .clk     (clk),
        .enable  ((|error_seen) | error_clear | reset),
        .scan_en (scan_en),
        .gclk    (error_gclk)
    );

    always_ff @(posedge error_gclk) begin
        if (reset) begin
            error_count <= 32'd0;
        end else if (error_clear) begin
            error_count <= 32'(error_seen);
        end else if (error_sum[32]) begin
            error_count <= 32'hFFFF_FFFF;
        end else begin
            error_count <= error_sum[31:0];
        end
    end

    clock_gate u_step_gate (
        .clk     (clk),
        .enable  (step_seen | step_clear | reset),
        .scan_en (scan_en),
        .gclk    (step_gclk)
    );

    always_ff @(posedge step_gclk) begin
        if (reset) begin
            step_count <= 32'd0;
        end else if (step_clear) begin
            step_count <= 32'(step_seen);
        end else begin
            step_count <= step_count + 32'd1;
        end
    end

endmodule
