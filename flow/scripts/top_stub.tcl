# ============================================================================
# top_stub.tcl
# Writes the flow stand-in for snn_array
# ============================================================================

# The stand-in lets the top's floorplan and placement run before the RTL
# lands. Usage: tclsh top_stub.tcl FILE

set path [lindex $argv 0]
file mkdir [file dirname $path]

set text {
// ============================================================================
// snn_array_stub.sv
// Flow stand-in for snn_array, written by flow/scripts/top_stub.tcl
// ============================================================================

module stub_merge_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_valid,
    input  logic         in_marker,
    input  logic [303:0] in_data,
    output logic         out_valid,
    output logic         out_marker,
    output logic [303:0] out_data,
    input  logic         out_take,
    output logic         credit
);
    logic [1:0]   count;
    logic         second_marker;
    logic [303:0] second_data;

    assign out_valid = count != 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            count  <= 2'd0;
            credit <= 1'b0;
        end else begin
            count  <= count + in_valid - out_take;
            credit <= out_take;
        end
        if (out_take) begin
            out_marker <= (count == 2'd1) ? in_marker : second_marker;
            out_data   <= (count == 2'd1) ? in_data : second_data;
        end else if (count == 2'd0) begin
            out_marker <= in_marker;
            out_data   <= in_data;
        end
        if (in_valid & ((count == 2'd1 & ~out_take) | (count == 2'd2 & out_take))) begin
            second_marker <= in_marker;
            second_data   <= in_data;
        end
    end
endmodule

module stub_merge_node (
    input  logic         clk,
    input  logic         rst,
    input  logic         a_valid,
    input  logic         a_marker,
    input  logic [303:0] a_data,
    output logic         a_take,
    input  logic         b_valid,
    input  logic         b_marker,
    input  logic [303:0] b_data,
    output logic         b_take,
    output logic         out_valid,
    output logic         out_marker,
    output logic [303:0] out_data,
    input  logic         out_take
);
    logic turn;
    logic free, both_markers, a_ready, b_ready, pick_a, pick_b;

    assign free         = ~out_valid;
    assign both_markers = a_valid & a_marker & b_valid & b_marker;
    assign a_ready      = a_valid & ~a_marker;
    assign b_ready      = b_valid & ~b_marker;
    assign pick_a       = a_ready & (~b_ready | ~turn);
    assign pick_b       = b_ready & ~pick_a;
    assign a_take       = free & (pick_a | both_markers);
    assign b_take       = free & (pick_b | both_markers);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            turn      <= 1'b0;
        end else if (free) begin
            out_valid <= pick_a | pick_b | both_markers;
            if (pick_a | pick_b) turn <= pick_a;
        end else if (out_take) begin
            out_valid <= 1'b0;
        end
        if (free) begin
            out_marker <= both_markers;
            out_data   <= pick_b ? b_data : a_data;
        end
    end
endmodule

module stub_event_spine (
    input  logic         clk,
    input  logic         rst,
    input  logic         in_valid,
    input  logic         in_marker,
    input  logic [7:0]   in_mask,
    input  logic [303:0] in_data,
    output logic [7:0]   core_valid,
    output logic [7:0]   core_marker,
    output logic [303:0] core_data [8]
);
    logic         trunk_valid, trunk_marker;
    logic [7:0]   trunk_mask;
    logic [303:0] trunk_data;
    logic         pair_valid  [2];
    logic         pair_marker [2];
    logic [3:0]   pair_mask   [2];
    logic [303:0] pair_data   [2];
    logic         row_marker  [4];
    logic [303:0] row_data    [4];

    always_ff @(posedge clk) begin
        if (rst) trunk_valid <= 1'b0;
        else     trunk_valid <= in_valid;
        trunk_marker <= in_marker;
        trunk_mask   <= in_mask;
        trunk_data   <= in_data;
    end

    for (genvar p = 0; p < 2; p++) begin : g_pair
        always_ff @(posedge clk) begin
            if (rst) pair_valid[p] <= 1'b0;
            else     pair_valid[p] <= trunk_valid & (|trunk_mask[4*p +: 4]);
            pair_marker[p] <= trunk_marker;
            pair_mask[p]   <= trunk_mask[4*p +: 4];
            pair_data[p]   <= trunk_data;
        end
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
        always_ff @(posedge clk) begin
            if (rst) core_valid[2*r +: 2] <= 2'b00;
            else     core_valid[2*r +: 2] <= {2{pair_valid[r/2]}} & pair_mask[r/2][2*(r%2) +: 2];
            row_marker[r] <= pair_marker[r/2];
            row_data[r]   <= pair_data[r/2];
        end
        assign core_marker[2*r +: 2] = {2{row_marker[r]}};
        assign core_data[2*r]        = row_data[r];
        assign core_data[2*r+1]      = row_data[r];
    end
endmodule

module snn_array (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aclk,
    input  logic         aresetn,
    input  logic         evt_in_valid,
    output logic         evt_in_ready,
    input  logic [303:0] evt_in_data,
    output logic         spk_out_valid,
    input  logic         spk_out_ready,
    output logic [303:0] spk_out_data,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [19:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [19:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic       reset_in;
    logic [1:0] reset_pipe;
    logic       rst;
    logic [7:0] core_rst_n;
    logic       axi_rst;

    always_ff @(posedge clk) begin
        reset_in   <= rst_n;
        reset_pipe <= {reset_pipe[0], reset_in};
        rst        <= ~reset_pipe[1];
        core_rst_n <= {8{reset_pipe[1]}};
    end

    always_ff @(posedge aclk) axi_rst <= ~aresetn;

    // ------------------------------------------------------------------------
    // Ingress and label lookup
    // ------------------------------------------------------------------------
    logic         in_valid, in_marker;
    logic [303:0] in_data;
    logic         look_valid, look_marker;
    logic [7:0]   look_mask;
    logic [303:0] look_data;
    logic         look_go;
    logic [23:0]  table_q [16];
    logic [23:0]  entry;
    logic [2:0]   credit [8];
    logic [7:0]   credit_have;
    logic [31:0]  drop_count;

    assign evt_in_ready = ~in_valid;
    assign entry        = table_q[in_data[3:0]];

    for (genvar i = 0; i < 8; i++) begin : g_have
        assign credit_have[i] = credit[i] != 3'd0;
    end
    assign look_go = look_valid & (&(credit_have | ~look_mask)) & (|look_mask);

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid   <= 1'b0;
            look_valid <= 1'b0;
            drop_count <= '0;
        end else begin
            if (evt_in_valid & evt_in_ready) in_valid <= 1'b1;
            else if (~look_valid | look_go)  in_valid <= 1'b0;
            if (~look_valid | look_go) look_valid <= in_valid;
            if (look_valid & ~(|look_mask)) drop_count <= drop_count + 32'd1;
        end
        if (evt_in_valid & evt_in_ready) begin
            in_data   <= evt_in_data;
            in_marker <= &evt_in_data[15:0];
        end
        if (~look_valid | look_go) begin
            look_marker <= in_marker;
            look_mask   <= in_marker ? 8'hFF : entry[23:16];
            look_data   <= {in_data[303:16], in_data[15:0] ^ entry[15:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------
    logic [7:0]   evt_valid, evt_marker, evt_credit;
    logic [303:0] evt_data [8];
    logic [7:0]   credit_row, credit_pair, credit_trunk;

    stub_event_spine u_spine (
        .clk, .rst,
        .in_valid(look_go), .in_marker(look_marker), .in_mask(look_mask), .in_data(look_data),
        .core_valid(evt_valid), .core_marker(evt_marker), .core_data(evt_data)
    );

    always_ff @(posedge clk) begin
        credit_row   <= evt_credit;
        credit_pair  <= credit_row;
        credit_trunk <= credit_pair;
    end

    for (genvar i = 0; i < 8; i++) begin : g_credit
        always_ff @(posedge clk) begin
            if (rst) credit[i] <= 3'd4;
            else     credit[i] <= credit[i] + credit_trunk[i] - (look_go & look_mask[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------
    logic        write_req, write_ack, read_req, read_ack;
    logic [19:0] write_addr, read_addr;
    logic [31:0] write_data, read_data;
    logic [3:0]  write_strb;
    logic        cfg_busy, cfg_is_write;
    logic [2:0]  cfg_valid_pipe;
    logic        cfg_write_pipe [3];
    logic [16:0] cfg_addr_pipe  [3];
    logic [31:0] cfg_wdata_pipe [3];
    logic [3:0]  cfg_wstrb_pipe [3];
    logic [7:0]  cfg_req;
    logic [7:0]  cfg_ack, cfg_err;
    logic [31:0] cfg_rdata [8];
    logic [2:0]  ack_pipe;
    logic [2:0]  err_pipe;
    logic [31:0] rdata_pipe [3];
    logic        any_ack, any_err;
    logic [31:0] any_rdata;

    always_comb begin
        any_ack   = 1'b0;
        any_err   = 1'b0;
        any_rdata = '0;
        for (int i = 0; i < 8; i++) begin
            any_ack   = any_ack | cfg_ack[i];
            any_err   = any_err | cfg_err[i];
            any_rdata = any_rdata | cfg_rdata[i];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_busy       <= 1'b0;
            cfg_valid_pipe <= '0;
            ack_pipe       <= '0;
            write_ack      <= 1'b0;
            read_ack       <= 1'b0;
        end else begin
            cfg_valid_pipe <= {cfg_valid_pipe[1:0], 1'b0};
            ack_pipe       <= {ack_pipe[1:0], any_ack};
            if (~cfg_busy & write_req & ~write_ack) begin
                cfg_busy       <= 1'b1;
                cfg_is_write   <= 1'b1;
                cfg_valid_pipe <= {cfg_valid_pipe[1:0], 1'b1};
            end else if (~cfg_busy & read_req & ~read_ack) begin
                cfg_busy       <= 1'b1;
                cfg_is_write   <= 1'b0;
                cfg_valid_pipe <= {cfg_valid_pipe[1:0], 1'b1};
            end else if (cfg_busy & ack_pipe[2]) begin
                cfg_busy <= 1'b0;
                if (cfg_is_write) write_ack <= 1'b1;
                else              read_ack  <= 1'b1;
            end
            if (~write_req) write_ack <= 1'b0;
            if (~read_req)  read_ack  <= 1'b0;
        end
        cfg_write_pipe[0] <= ~cfg_busy & write_req & ~write_ack;
        cfg_addr_pipe[0]  <= (~cfg_busy & write_req & ~write_ack) ? write_addr[18:2] : read_addr[18:2];
        cfg_wdata_pipe[0] <= write_data;
        cfg_wstrb_pipe[0] <= write_strb;
        for (int s = 1; s < 3; s++) begin
            cfg_write_pipe[s] <= cfg_write_pipe[s-1];
            cfg_addr_pipe[s]  <= cfg_addr_pipe[s-1];
            cfg_wdata_pipe[s] <= cfg_wdata_pipe[s-1];
            cfg_wstrb_pipe[s] <= cfg_wstrb_pipe[s-1];
        end
        for (int i = 0; i < 8; i++) begin
            cfg_req[i] <= cfg_valid_pipe[1] & (cfg_addr_pipe[1][16:14] == i[2:0]);
        end
        err_pipe      <= {err_pipe[1:0], any_err};
        rdata_pipe[0] <= any_rdata;
        rdata_pipe[1] <= rdata_pipe[0];
        rdata_pipe[2] <= rdata_pipe[1];
        if (cfg_busy & ack_pipe[2] & ~cfg_is_write) read_data <= rdata_pipe[2];
        if (~cfg_busy & write_req & ~write_ack & ~write_addr[19]) table_q[write_addr[5:2]] <= write_data[23:0];
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite slave
    // ------------------------------------------------------------------------
    always_ff @(posedge aclk) begin
        if (axi_rst) begin
            write_req     <= 1'b0;
            read_req      <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
        end else begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            if (~write_req & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid & ~s_axi_awready) begin
                write_req     <= 1'b1;
                s_axi_awready <= 1'b1;
                s_axi_wready  <= 1'b1;
            end else if (write_req & write_ack) begin
                write_req    <= 1'b0;
                s_axi_bvalid <= 1'b1;
            end else if (s_axi_bvalid & s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
            if (~read_req & ~s_axi_rvalid & s_axi_arvalid & ~s_axi_arready) begin
                read_req      <= 1'b1;
                s_axi_arready <= 1'b1;
            end else if (read_req & read_ack) begin
                read_req     <= 1'b0;
                s_axi_rvalid <= 1'b1;
            end else if (s_axi_rvalid & s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
        if (~write_req & s_axi_awvalid & s_axi_wvalid) begin
            write_addr <= s_axi_awaddr;
            write_data <= s_axi_wdata;
            write_strb <= s_axi_wstrb;
        end
        if (~read_req & s_axi_arvalid) read_addr <= s_axi_araddr;
        if (write_req & write_ack) s_axi_bresp <= {err_pipe[2], 1'b0};
        if (read_req & read_ack) begin
            s_axi_rresp <= {err_pipe[2], 1'b0};
            s_axi_rdata <= read_addr[19] ? read_data : drop_count;
        end
    end

    // ------------------------------------------------------------------------
    // Cores
    // ------------------------------------------------------------------------
    logic [7:0]   spk_valid, spk_marker, spk_credit;
    logic [303:0] spk_data [8];

@CORES@

    // ------------------------------------------------------------------------
    // Spike merge
    // ------------------------------------------------------------------------
    logic [7:0]   buffer_valid, buffer_marker, buffer_take;
    logic [303:0] buffer_data [8];
    logic [3:0]   row_valid, row_marker, row_take;
    logic [303:0] row_data [4];
    logic [1:0]   pair_valid, pair_marker, pair_take;
    logic [303:0] pair_data [2];
    logic         root_valid, root_marker, root_take;
    logic [303:0] root_data;

    for (genvar i = 0; i < 8; i++) begin : g_buffer
        stub_merge_buffer u_buffer (
            .clk, .rst,
            .in_valid(spk_valid[i]), .in_marker(spk_marker[i]), .in_data(spk_data[i]),
            .out_valid(buffer_valid[i]), .out_marker(buffer_marker[i]), .out_data(buffer_data[i]),
            .out_take(buffer_take[i]), .credit(spk_credit[i])
        );
    end

    for (genvar r = 0; r < 4; r++) begin : g_row_node
        stub_merge_node u_node (
            .clk, .rst,
            .a_valid(buffer_valid[2*r]), .a_marker(buffer_marker[2*r]), .a_data(buffer_data[2*r]),
            .a_take(buffer_take[2*r]),
            .b_valid(buffer_valid[2*r+1]), .b_marker(buffer_marker[2*r+1]), .b_data(buffer_data[2*r+1]),
            .b_take(buffer_take[2*r+1]),
            .out_valid(row_valid[r]), .out_marker(row_marker[r]), .out_data(row_data[r]),
            .out_take(row_take[r])
        );
    end

    for (genvar p = 0; p < 2; p++) begin : g_pair_node
        stub_merge_node u_node (
            .clk, .rst,
            .a_valid(row_valid[2*p]), .a_marker(row_marker[2*p]), .a_data(row_data[2*p]),
            .a_take(row_take[2*p]),
            .b_valid(row_valid[2*p+1]), .b_marker(row_marker[2*p+1]), .b_data(row_data[2*p+1]),
            .b_take(row_take[2*p+1]),
            .out_valid(pair_valid[p]), .out_marker(pair_marker[p]), .out_data(pair_data[p]),
            .out_take(pair_take[p])
        );
    end

    stub_merge_node u_root (
        .clk, .rst,
        .a_valid(pair_valid[0]), .a_marker(pair_marker[0]), .a_data(pair_data[0]), .a_take(pair_take[0]),
        .b_valid(pair_valid[1]), .b_marker(pair_marker[1]), .b_data(pair_data[1]), .b_take(pair_take[1]),
        .out_valid(root_valid), .out_marker(root_marker), .out_data(root_data), .out_take(root_take)
    );

    assign root_take = root_valid & (~spk_out_valid | spk_out_ready);

    always_ff @(posedge clk) begin
        if (rst) spk_out_valid <= 1'b0;
        else if (~spk_out_valid | spk_out_ready) spk_out_valid <= root_valid;
        if (root_take) spk_out_data <= root_marker ? {288'd0, 16'hFFFF} : root_data;
    end
endmodule
}

# One instance a core, named as the floorplan finds them
set core {
    snn_core u_core_@I@ (
        .clk,
        .rst_n(core_rst_n[@I@]),
        .evt_valid(evt_valid[@I@]),
        .evt_marker(evt_marker[@I@]),
        .evt_data(evt_data[@I@]),
        .evt_credit(evt_credit[@I@]),
        .spk_valid(spk_valid[@I@]),
        .spk_marker(spk_marker[@I@]),
        .spk_data(spk_data[@I@]),
        .spk_credit(spk_credit[@I@]),
        .cfg_req(cfg_req[@I@]),
        .cfg_write(cfg_write_pipe[2]),
        .cfg_addr(cfg_addr_pipe[2][13:0]),
        .cfg_wdata(cfg_wdata_pipe[2]),
        .cfg_wstrb(cfg_wstrb_pipe[2]),
        .cfg_ack(cfg_ack[@I@]),
        .cfg_err(cfg_err[@I@]),
        .cfg_rdata(cfg_rdata[@I@]),
        .scan_en,
        .scan_in(scan_in[@J@:@K@]),
        .scan_out()
    );
}
set cores {}
for {set i 0} {$i < 8} {incr i} {
    lappend cores [string map [list @I@ $i @J@ [expr {2 * $i + 1}] @K@ [expr {2 * $i}]] [string trim $core "\n"]]
}
set text [string map [list @CORES@ [join $cores "\n\n"]] $text]

set file [open $path w]
puts -nonewline $file [string trimleft $text "\n"]
close $file
