// ============================================================================
// layer_regs.sv
// Descriptors, packet match, configuration access and counters
// ============================================================================

module layer_regs #(
    parameter int LANES = 4
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           output_reset,
    input  logic                           scan_en,

    // Configuration port
    input  logic                           cfg_req,
    input  logic                           cfg_write,
    input  logic [13:0]                    cfg_addr,
    input  logic [31:0]                    cfg_wdata,
    input  logic [3:0]                     cfg_wstrb,
    output logic                           cfg_ack,
    output logic                           cfg_err,
    output logic [31:0]                    cfg_rdata,

    // FIFO head
    input  logic                           head_valid,
    input  logic                           head_marker,
    input  logic [303:0]                   head_data,
    output logic                           pop,

    // Next packet
    output logic                           next_valid,
    output logic                           next_marker,
    output logic [7:0]                     next_rows,
    output logic [8:0]                     next_weight_base,
    output logic [6:0]                     next_row_base,
    output logic [31:0]                    next_bitmap,
    output logic [255:0]                   next_values,
    input  logic                           next_take,
    input  logic                           sweep_done,

    // Datapath state
    input  logic                           update_busy,
    input  logic                           sweep_active,
    input  logic                           update_write,
    input  logic [2:0]                     update_lanes,

    // Descriptors
    output logic [3:0]                     layer_enable,
    output logic [3:0][6:0]                layer_row_base,
    output logic [3:0][7:0]                layer_rows,
    output logic [3:0][15:0]               layer_label,
    output logic [3:0][14:0]               layer_threshold,
    output logic [3:0][3:0]                layer_leak,
    output logic [3:0][3:0]                layer_shift,

    // Weight access
    output logic                           weight_issue,
    output logic                           weight_write,
    output logic [$clog2(LANES)-1:0]       weight_lane,
    output logic [8:0]                     weight_row,
    output logic [63:0]                    weight_data,
    input  logic [LANES-1:0][63:0]         weight_rows,

    // Membrane access
    output logic                           membrane_read,
    output logic                           membrane_write,
    output logic [6:0]                     membrane_row,
    output logic [127:0]                   membrane_data,
    input  logic [127:0]                   membrane_rows
);

    localparam int SLOTS = 32 / LANES;

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] PENDING = 3'd1;
    localparam logic [2:0] CHECK   = 3'd2;
    localparam logic [2:0] SETTLE  = 3'd3;
    localparam logic [2:0] WAIT_1  = 3'd4;
    localparam logic [2:0] WAIT_2  = 3'd5;
    localparam logic [2:0] FINISH  = 3'd6;
    localparam logic [2:0] WRITE   = 3'd7;

    function automatic logic [31:0] merge_word(
        input logic [31:0] old_word,
        input logic [31:0] new_word,
        input logic [3:0]  strobe
    );
        for (int b = 0; b < 4; b++) begin
            merge_word[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
        end
    endfunction

    // ========================================================================
    // Configuration request
    // ========================================================================

    logic        req_q;
    logic        write_q;
    logic [13:0] addr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;

    always_ff @(posedge clk) begin
        req_q   <= cfg_req;
        write_q <= cfg_write;
        addr_q  <= cfg_addr;
        wdata_q <= cfg_wdata;
        wstrb_q <= cfg_wstrb;
    end

    // Address decode
    logic port_descriptor;
    logic port_counter;
    logic port_membrane;
    logic port_weight;
    logic port_error;

    assign port_descriptor = addr_q[13:5] == '0 && addr_q[2:0] <= 3'd4;
    assign port_counter    = addr_q[13:2] == 12'h008;
    assign port_membrane   = addr_q[13:9] == 5'b00100;
    assign port_weight     = addr_q[13:12] == 2'b01;
    assign port_error      = !(port_descriptor || port_counter || port_membrane || port_weight);

    logic [2:0] state_q;
    logic       accept;
    logic       direct;
    logic       queue;

    assign accept = req_q && state_q == IDLE;
    assign direct = accept && (port_counter || port_error);
    assign queue  = accept && !direct;

    // Held request
    logic        held_clk;
    logic        held_write;
    logic [12:0] held_addr;
    logic [31:0] held_wdata;
    logic [3:0]  held_wstrb;

    clock_gate u_gate_held (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_write <= write_q;
        held_addr  <= addr_q[12:0];
        held_wdata <= wdata_q;
        held_wstrb <= wstrb_q;
    end

    logic held_weight;
    logic held_membrane;
    logic held_descriptor;

    assign held_weight     = held_addr[12];
    assign held_membrane   = !held_addr[12] && held_addr[11];
    assign held_descriptor = !held_addr[12] && !held_addr[11];

    // ========================================================================
    // Access sequence
    // ========================================================================

    logic datapath_idle;
    logic go;
    logic memory_go;
    logic check;
    logic finish;
    logic weight_store;

    assign datapath_idle = !next_valid && !update_busy && !sweep_active;
    assign go            = state_q == PENDING && datapath_idle;
    assign memory_go     = go && !held_descriptor;
    assign check         = state_q == CHECK;
    assign finish        = state_q == FINISH;
    assign weight_store  = finish && held_write && held_weight;

    // A descriptor access is checked one cycle and settles one more, so that
    // the match terms below see the new descriptor before the next pop
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE:    state_q <= queue ? PENDING : IDLE;
                PENDING: state_q <= !go ? PENDING : held_descriptor ? CHECK : WAIT_1;
                CHECK:   state_q <= SETTLE;
                WAIT_1:  state_q <= WAIT_2;
                WAIT_2:  state_q <= FINISH;
                FINISH:  state_q <= weight_store ? WRITE : IDLE;
                default: state_q <= IDLE;
            endcase
        end
    end

    // ========================================================================
    // Descriptors
    // ========================================================================

    logic [1:0]       descriptor_layer;
    logic [2:0]       descriptor_word;
    logic [31:0]      descriptor_value;
    // verilator lint_off UNUSEDSIGNAL
    // Bits that no descriptor field holds are merged but never stored
    logic [31:0]      descriptor_merged;
    // verilator lint_on UNUSEDSIGNAL
    logic             descriptor_store;
    logic             refused;
    logic [3:0][15:0] input_base;
    logic [3:0][6:0]  groups;
    logic [3:0][8:0]  weight_base;

    assign descriptor_layer = held_addr[4:3];
    assign descriptor_word  = held_addr[2:0];

    // Read value
    always_comb begin
        case (descriptor_word)
            3'd0:    descriptor_value = {layer_enable[descriptor_layer], 8'b0, groups[descriptor_layer],
                                         input_base[descriptor_layer]};
            3'd1:    descriptor_value = {23'b0, weight_base[descriptor_layer]};
            3'd2:    descriptor_value = {16'b0, layer_rows[descriptor_layer], 1'b0, layer_row_base[descriptor_layer]};
            3'd3:    descriptor_value = {16'b0, layer_label[descriptor_layer]};
            default: descriptor_value = {4'b0, layer_shift[descriptor_layer], 4'b0, layer_leak[descriptor_layer],
                                         1'b0, layer_threshold[descriptor_layer]};
        endcase
    end

    assign descriptor_merged = merge_word(descriptor_value, held_wdata, held_wstrb);

    // Output range check. The label rule, output_label + max(ceil(rows / 4), 1)
    // - 1 >= 16'hFFFF, reduces to ~output_label <= last packet offset.
    logic [7:0]  new_rows;
    logic [6:0]  new_row_base;
    logic [15:0] new_label;
    logic [5:0]  last_packet;
    logic [8:0]  row_end;
    logic        range_word;

    assign range_word   = descriptor_word == 3'd2 || descriptor_word == 3'd3;
    assign new_rows     = descriptor_word == 3'd2 ? descriptor_merged[15:8] : layer_rows[descriptor_layer];
    assign new_row_base = descriptor_word == 3'd2 ? descriptor_merged[6:0] : layer_row_base[descriptor_layer];
    assign new_label    = descriptor_word == 3'd3 ? descriptor_merged[15:0] : layer_label[descriptor_layer];
    assign last_packet  = new_rows == '0 ? 6'd0 : 6'((new_rows - 8'd1) >> 2);
    assign row_end      = 9'(new_row_base) + 9'(new_rows);

    assign refused = range_word && (new_rows > 8'd128 || row_end > 9'd128
                                    || (new_label[15:7] == '1 && ~new_label[6:0] <= 7'(last_packet)));

    logic refused_q;

    always_ff @(posedge clk) begin
        refused_q <= refused;
    end

    assign descriptor_store = check && held_write && !refused_q;

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic        store_input;
        logic        store_weight;
        logic        store_output;
        logic        store_label;
        logic        store_fire;
        logic        input_clk;
        logic        weight_clk;
        logic        output_clk;
        logic        label_clk;
        logic        fire_clk;
        logic        enable_q;
        logic [15:0] input_base_q;
        logic [6:0]  groups_q;
        logic [8:0]  weight_base_q;
        logic [6:0]  row_base_q;
        logic [7:0]  rows_q;
        logic [15:0] label_q;
        logic [14:0] threshold_q;
        logic [3:0]  leak_q;
        logic [3:0]  shift_q;

        assign store_input  = descriptor_store && descriptor_layer == 2'(layer) && descriptor_word == 3'd0;
        assign store_weight = descriptor_store && descriptor_layer == 2'(layer) && descriptor_word == 3'd1;
        assign store_output = descriptor_store && descriptor_layer == 2'(layer) && descriptor_word == 3'd2;
        assign store_label  = descriptor_store && descriptor_layer == 2'(layer) && descriptor_word == 3'd3;
        assign store_fire   = descriptor_store && descriptor_layer == 2'(layer) && descriptor_word == 3'd4;

        clock_gate u_gate_input (
            .clk     (clk),
            .enable  (store_input || reset),
            .scan_en (scan_en),
            .gclk    (input_clk)
        );

        clock_gate u_gate_weight (
            .clk     (clk),
            .enable  (store_weight || reset),
            .scan_en (scan_en),
            .gclk    (weight_clk)
        );

        clock_gate u_gate_output (
            .clk     (clk),
            .enable  (store_output || reset),
            .scan_en (scan_en),
            .gclk    (output_clk)
        );

        clock_gate u_gate_label (
            .clk     (clk),
            .enable  (store_label || reset),
            .scan_en (scan_en),
            .gclk    (label_clk)
        );

        clock_gate u_gate_fire (
            .clk     (clk),
            .enable  (store_fire || reset),
            .scan_en (scan_en),
            .gclk    (fire_clk)
        );

        always_ff @(posedge input_clk) begin
            if (reset) begin
                enable_q     <= 1'b0;
                groups_q     <= '0;
                input_base_q <= '0;
            end else begin
                enable_q     <= descriptor_merged[31];
                groups_q     <= descriptor_merged[22:16];
                input_base_q <= descriptor_merged[15:0];
            end
        end

        always_ff @(posedge weight_clk) begin
            if (reset) begin
                weight_base_q <= '0;
            end else begin
                weight_base_q <= descriptor_merged[8:0];
            end
        end

        always_ff @(posedge output_clk) begin
            if (reset) begin
                rows_q     <= '0;
                row_base_q <= '0;
            end else begin
                rows_q     <= descriptor_merged[15:8];
                row_base_q <= descriptor_merged[6:0];
            end
        end

        always_ff @(posedge label_clk) begin
            if (reset) begin
                label_q <= '0;
            end else begin
                label_q <= descriptor_merged[15:0];
            end
        end

        always_ff @(posedge fire_clk) begin
            if (reset) begin
                shift_q     <= '0;
                leak_q      <= '0;
                threshold_q <= '0;
            end else begin
                shift_q     <= descriptor_merged[27:24];
                leak_q      <= descriptor_merged[19:16];
                threshold_q <= descriptor_merged[14:0];
            end
        end

        assign layer_enable[layer]    = enable_q;
        assign input_base[layer]      = input_base_q;
        assign groups[layer]          = groups_q;
        assign weight_base[layer]     = weight_base_q;
        assign layer_row_base[layer]  = row_base_q;
        assign layer_rows[layer]      = rows_q;
        assign layer_label[layer]     = label_q;
        assign layer_threshold[layer] = threshold_q;
        assign layer_leak[layer]      = leak_q;
        assign layer_shift[layer]     = shift_q;
    end

    // ========================================================================
    // Packet match (stage D)
    // ========================================================================

    logic [15:0]      head_label;
    logic [31:0]      head_bitmap;
    logic [3:0]       hit;
    logic [3:0][8:0]  packet_base;
    logic [3:0]       has_rows;
    logic             match;
    logic             match_rows_valid;
    logic [7:0]       match_rows;
    logic [8:0]       match_base;
    logic [6:0]       match_row_base;
    logic             useful;
    logic             unmatched;

    assign head_label  = head_data[15:0];
    assign head_bitmap = head_data[47:16];

    // Terms that depend on descriptors alone are registered. The weight row
    // of a packet is origin + label * rows * SLOTS, which equals weight_base
    // + (label - input_base) * rows * SLOTS modulo 512.
    for (genvar layer = 0; layer < 4; layer++) begin : g_match
        logic [15:0] base;
        logic [16:0] input_end_q;
        logic [8:0]  origin_q;
        logic        has_rows_q;

        assign base = input_base[layer];

        always_ff @(posedge clk) begin
            input_end_q <= 17'(base) + 17'(groups[layer]);
            origin_q    <= weight_base[layer] - 9'(base[8:0] * 9'(layer_rows[layer]) * 9'(SLOTS));
            has_rows_q  <= layer_rows[layer] != '0;
        end

        assign hit[layer]         = layer_enable[layer] && head_label >= base && 17'(head_label) < input_end_q;
        assign packet_base[layer] = origin_q + 9'(head_label[8:0] * 9'(layer_rows[layer]) * 9'(SLOTS));
        assign has_rows[layer]    = has_rows_q;
    end

    // Lowest layer wins
    always_comb begin
        match            = 1'b0;
        match_rows_valid = 1'b0;
        match_rows       = '0;
        match_base       = '0;
        match_row_base   = '0;
        for (int layer = 3; layer >= 0; layer--) begin
            if (hit[layer]) begin
                match            = 1'b1;
                match_rows_valid = has_rows[layer];
                match_rows       = layer_rows[layer];
                match_base       = packet_base[layer];
                match_row_base   = layer_row_base[layer];
            end
        end
    end

    assign useful    = match_rows_valid && head_bitmap != '0;
    assign unmatched = pop && !head_marker && !match;

    // Next packet register
    logic         next_valid_q;
    logic         next_clk;
    logic         next_marker_q;
    logic [7:0]   next_rows_q;
    logic [8:0]   next_base_q;
    logic [6:0]   next_row_base_q;
    logic [31:0]  next_bitmap_q;
    logic [255:0] next_values_q;

    assign pop = head_valid && state_q == IDLE && (!next_valid_q || next_take || sweep_done);

    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid_q <= 1'b0;
        end else if (pop) begin
            next_valid_q <= head_marker || useful;
        end else if (next_take || sweep_done) begin
            next_valid_q <= 1'b0;
        end
    end

    clock_gate u_gate_next (
        .clk     (clk),
        .enable  (pop),
        .scan_en (scan_en),
        .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_marker_q   <= head_marker;
        next_rows_q     <= match_rows;
        next_base_q     <= match_base;
        next_row_base_q <= match_row_base;
        next_bitmap_q   <= head_bitmap;
        next_values_q   <= head_data[303:48];
    end

    assign next_valid       = next_valid_q;
    assign next_marker      = next_marker_q;
    assign next_rows        = next_rows_q;
    assign next_weight_base = next_base_q;
    assign next_row_base    = next_row_base_q;
    assign next_bitmap      = next_bitmap_q;
    assign next_values      = next_values_q;

    // ========================================================================
    // Counters
    // ========================================================================

    logic        clear_updates;
    logic        unmatched_q;
    logic        cycles_clk;
    logic        updates_clk;
    logic        last_clk;
    logic        markers_clk;
    logic        unmatched_clk;
    logic [15:0] cycles_low_q;
    logic [15:0] cycles_high_q;
    logic        cycles_carry_q;
    logic [12:0] updates_low_q;
    logic [15:0] updates_high_q;
    logic        updates_carry_q;
    logic [13:0] updates_sum;
    logic [31:0] updates_value;
    logic [31:0] last_q;
    logic [7:0]  markers_q;
    logic [7:0]  unmatched_count_q;

    assign clear_updates = direct && write_q && port_counter && addr_q[1:0] == 2'd1;

    // Cycle count, upper half one cycle behind on a registered carry
    always_ff @(posedge clk) begin
        if (reset) begin
            cycles_low_q   <= '0;
            cycles_carry_q <= 1'b0;
        end else begin
            cycles_low_q   <= cycles_low_q + 16'd1;
            cycles_carry_q <= cycles_low_q == 16'hFFFE;
        end
    end

    clock_gate u_gate_cycles (
        .clk     (clk),
        .enable  (cycles_carry_q || reset),
        .scan_en (scan_en),
        .gclk    (cycles_clk)
    );

    always_ff @(posedge cycles_clk) begin
        if (reset) begin
            cycles_high_q <= '0;
        end else begin
            cycles_high_q <= cycles_high_q + 16'd1;
        end
    end

    // Update count in units of eight, upper half on a registered carry that
    // a read adds back; a clear keeps the updates of its own cycle
    assign updates_sum   = 14'(clear_updates ? 13'd0 : updates_low_q) + 14'(update_write ? update_lanes : 3'd0);
    assign updates_value = {updates_high_q + 16'(updates_carry_q), updates_low_q, 3'b000};

    clock_gate u_gate_updates (
        .clk     (clk),
        .enable  (update_write || clear_updates || updates_carry_q || reset),
        .scan_en (scan_en),
        .gclk    (updates_clk)
    );

    always_ff @(posedge updates_clk) begin
        if (reset) begin
            updates_low_q   <= '0;
            updates_carry_q <= 1'b0;
            updates_high_q  <= '0;
        end else begin
            updates_low_q   <= updates_sum[12:0];
            updates_carry_q <= updates_sum[13];
            updates_high_q  <= clear_updates ? 16'd0 : updates_high_q + 16'(updates_carry_q);
        end
    end

    clock_gate u_gate_last (
        .clk     (clk),
        .enable  (update_write || reset),
        .scan_en (scan_en),
        .gclk    (last_clk)
    );

    always_ff @(posedge last_clk) begin
        if (reset) begin
            last_q <= '0;
        end else begin
            last_q <= {cycles_high_q, cycles_low_q};
        end
    end

    clock_gate u_gate_markers (
        .clk     (clk),
        .enable  (sweep_done || reset),
        .scan_en (scan_en),
        .gclk    (markers_clk)
    );

    always_ff @(posedge markers_clk) begin
        if (reset) begin
            markers_q <= '0;
        end else begin
            markers_q <= markers_q + 8'd1;
        end
    end

    // Unmatched packets, counted a cycle after the pop
    always_ff @(posedge clk) begin
        if (reset) begin
            unmatched_q <= 1'b0;
        end else begin
            unmatched_q <= unmatched;
        end
    end

    clock_gate u_gate_unmatched (
        .clk     (clk),
        .enable  ((unmatched_q && unmatched_count_q != 8'hFF) || reset),
        .scan_en (scan_en),
        .gclk    (unmatched_clk)
    );

    always_ff @(posedge unmatched_clk) begin
        if (reset) begin
            unmatched_count_q <= '0;
        end else begin
            unmatched_count_q <= unmatched_count_q + 8'd1;
        end
    end

    logic [1:0]  counter_select;
    logic [31:0] counter_value;

    assign counter_select = addr_q[1:0];

    always_comb begin
        case (counter_select)
            2'd0:    counter_value = {15'b0, !datapath_idle, unmatched_count_q, markers_q};
            2'd1:    counter_value = updates_value;
            2'd2:    counter_value = {cycles_high_q, cycles_low_q};
            default: counter_value = last_q;
        endcase
    end

    // ========================================================================
    // Memory access
    // ========================================================================

    logic [127:0] memory_row;
    logic [1:0]   memory_index;
    logic [31:0]  memory_word;
    logic [31:0]  word_merged;
    logic [127:0] memory_merged;

    assign weight_lane  = held_addr[10 +: $clog2(LANES)];
    assign weight_row   = held_addr[9:1];
    assign membrane_row = held_addr[8:2];

    assign memory_row   = held_membrane ? membrane_rows : {64'b0, weight_rows[weight_lane]};
    assign memory_index = held_membrane ? held_addr[1:0] : {1'b0, held_addr[0]};

    // Word select and merge on fixed slices. Yosys writes a variable
    // part-select here with a negative base, which Verilator reads as zero,
    // so the elaborated netlist would not simulate like the RTL.
    assign memory_word = memory_index == 2'd0 ? memory_row[31:0]
                       : memory_index == 2'd1 ? memory_row[63:32]
                       : memory_index == 2'd2 ? memory_row[95:64]
                       : memory_row[127:96];

    assign word_merged = merge_word(memory_word, held_wdata, held_wstrb);

    for (genvar w = 0; w < 4; w++) begin : g_word
        assign memory_merged[32*w +: 32] = memory_index == 2'(w) ? word_merged : memory_row[32*w +: 32];
    end

    // The weight word is registered ahead of its write, because it fans out to
    // all eight weight SRAMs
    logic        weight_data_clk;
    logic [63:0] weight_data_q;

    clock_gate u_gate_weight_data (
        .clk     (clk),
        .enable  (weight_store),
        .scan_en (scan_en),
        .gclk    (weight_data_clk)
    );

    always_ff @(posedge weight_data_clk) begin
        weight_data_q <= memory_merged[63:0];
    end

    assign weight_issue   = held_weight && (memory_go || state_q == WRITE);
    assign weight_write   = state_q == WRITE;
    assign weight_data    = weight_data_q;
    assign membrane_read  = held_membrane && memory_go;
    assign membrane_write = held_membrane && finish && held_write;
    assign membrane_data  = memory_merged;

    // ========================================================================
    // Answer
    // ========================================================================

    logic        answer;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        ack_q;
    logic        err_q;
    logic [31:0] rdata_q;

    assign answer       = direct || check || (finish && !weight_store) || state_q == WRITE;
    assign answer_error = (direct && port_error) || (check && held_write && refused_q);

    // Read data is zero outside an answer, because the array ORs the cores
    always_comb begin
        if (direct && !write_q && !port_error) begin
            answer_data = counter_value;
        end else if (check && !held_write) begin
            answer_data = descriptor_value;
        end else if (finish && !held_write) begin
            answer_data = memory_word;
        end else begin
            answer_data = '0;
        end
    end

    // An answer due at the edge that first samples rst_n low is dropped
    // whole, so that error and data stay zero without the acknowledge
    always_ff @(posedge clk) begin
        if (output_reset) begin
            ack_q   <= 1'b0;
            err_q   <= 1'b0;
            rdata_q <= '0;
        end else begin
            ack_q   <= answer;
            err_q   <= answer_error;
            rdata_q <= answer_data;
        end
    end

    assign cfg_ack   = ack_q;
    assign cfg_err   = err_q;
    assign cfg_rdata = rdata_q;

    // Checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(req_q && state_q != IDLE))
            else $error("layer_regs: request while another is outstanding");
        end
    end

endmodule
