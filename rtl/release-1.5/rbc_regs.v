module rbc_regs (
    input             clk_reg,
    input             rst_port_n,
    input             reg_req,
    output reg        reg_ack,
    input             reg_write,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output            reg_irq,

    input             clk_core,
    input             rst_core_n,
    input             rst_handshake_n,

    output            read_hold,
    output reg [9:0]  checkpoint_interval,
    output reg [8:0]  extent_target,
    output     [15:0] extent_idle,
    output     [15:0] pad_timeout,
    output reg [23:0] ring_mask,
    input             ring_empty,

    input      [1:0]  corrected,
    input             uncorrectable,
    input             seq_error,
    input             dropped,
    input             commit,
    input             irq_dram,
    input             irq_flash,
    input             irq_done,

    input             dram_busy,
    input             flash_busy,
    input             recovering,
    input             expected_known,
    input             ring_full,
    input      [3:0]  faulted,
    input      [31:0] oldest_seq,
    input      [31:0] expected_seq,
    input      [31:0] checkpoint_seq,
    input      [23:0] checkpoint_beat,
    input      [23:0] write_beat,
    input      [23:0] read_beat,
    input      [8:0]  descriptors_held,
    input      [9:0]  records_since,

    output reg        journal_read,
    output     [8:0]  journal_index,
    input             journal_done,
    input      [56:0] journal_word0,
    input      [56:0] journal_word1,
    input      [1:0]  journal_corrected,
    input      [1:0]  journal_double,

    output reg        inject_arm,
    output reg [5:0]  inject_first,
    output reg [5:0]  inject_second,
    output reg        inject_two,
    output reg        inject_bank,
    input             inject_written,

    output            map_write_a,
    output            map_write_b,
    output     [19:0] map_wdata,
    input      [3:0]  map_valid,
    input      [35:0] map_index,
    input             suspect_valid,
    input      [8:0]  suspect_index,
    input             irq_mapped,
    input             irq_map_full,

    input             scan_en
);

// register port side

localparam PORT_IDLE = 2'd0;
localparam PORT_WAIT = 2'd1;
localparam PORT_DONE = 2'd2;

reg [1:0]  port_state;
reg        request_input;
reg        write_input;
reg [11:0] address_input;
reg [31:0] wdata_input;
reg        hold_write;
reg [9:0]  hold_address;
reg [31:0] hold_wdata;
reg        request_toggle;
reg [31:0] rdata_hold;
reg        ack_toggle;
reg        core_running;

wire core_running_port;
wire ack_toggle_port;

always @(posedge clk_reg or negedge rst_port_n) begin
    if (!rst_port_n) begin
        port_state <= PORT_IDLE;
        request_input <= 1'b0;
        write_input <= 1'b0;
        address_input <= 12'd0;
        wdata_input <= 32'd0;
        request_toggle <= 1'b0;
        reg_ack <= 1'b0;
        reg_rdata <= 32'd0;
    end else begin
        request_input <= reg_req;
        write_input <= reg_write;
        address_input <= reg_addr;
        wdata_input <= reg_wdata;
        case (port_state)
            PORT_IDLE: begin
                if (request_input && core_running_port) begin
                    request_toggle <= !request_toggle;
                    port_state <= PORT_WAIT;
                end
            end
            PORT_WAIT: begin
                if (ack_toggle_port == request_toggle) begin
                    reg_rdata <= rdata_hold;
                    reg_ack <= 1'b1;
                    port_state <= PORT_DONE;
                end
            end
            default: begin
                if (!request_input) begin
                    reg_ack <= 1'b0;
                    port_state <= PORT_IDLE;
                end
            end
        endcase
    end
end

// The held access has no reset, because the core reads it only while the request toggle
// differs, and a port reset must not change it under a core edge.
always @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && request_input && core_running_port) begin
        hold_write <= write_input;
        hold_address <= address_input[11:2];
        hold_wdata <= wdata_input;
    end
end

rbc_sync u_core_running_sync (
    .clk   (clk_reg),
    .rst_n (rst_port_n),
    .d     (core_running),
    .q     (core_running_port)
);

rbc_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_port_n),
    .d     (ack_toggle),
    .q     (ack_toggle_port)
);

// core side of the handshake

reg  request_seen;
reg  journal_wait;
wire request_toggle_core;

rbc_sync #(
    .STAGES (3)
) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_handshake_n),
    .d     (request_toggle),
    .q     (request_toggle_core)
);

wire new_request = (request_toggle_core != request_seen) && !journal_wait;
wire do_write = new_request && hold_write;
wire journal_field = (hold_address >= 10'h017) && (hold_address <= 10'h01a);
wire do_read = new_request && !hold_write && !journal_field;
wire do_journal = new_request && !hold_write && journal_field;

reg [31:0] read_value;
reg [31:0] journal_value;

always @(posedge clk_core or negedge rst_handshake_n) begin
    if (!rst_handshake_n) begin
        core_running <= 1'b0;
        request_seen <= 1'b0;
        journal_wait <= 1'b0;
        journal_read <= 1'b0;
        ack_toggle <= 1'b0;
        rdata_hold <= 32'd0;
    end else begin
        core_running <= 1'b1;
        journal_read <= do_journal;
        if (do_write) begin
            request_seen <= request_toggle_core;
            ack_toggle <= request_toggle_core;
        end else if (do_read) begin
            request_seen <= request_toggle_core;
            ack_toggle <= request_toggle_core;
            rdata_hold <= read_value;
        end else if (do_journal) begin
            request_seen <= request_toggle_core;
            journal_wait <= 1'b1;
        end else if (journal_wait && journal_done) begin
            journal_wait <= 1'b0;
            ack_toggle <= request_seen;
            rdata_hold <= journal_value;
        end
    end
end

// register file

reg        control_hold;
reg [9:0]  interval_field;
reg [8:0]  target_field;
reg [15:0] idle_field;
reg [15:0] pad_field;
reg [4:0]  ring_field;
reg [8:0]  irq_status;
reg [8:0]  irq_enable;
reg [15:0] corrected_count;
reg [15:0] double_count;
reg [15:0] seq_error_count;
reg [15:0] dropped_count;
reg [15:0] journal_corrected_count;
reg [15:0] journal_double_count;
reg [8:0]  journal_field_index;
reg [31:0] commit_count;
reg        irq_level;

assign read_hold = control_hold;
assign extent_idle = idle_field;
assign pad_timeout = pad_field;
assign journal_index = journal_field_index;

wire write_control = do_write && (hold_address == 10'h001);
wire write_interval = do_write && (hold_address == 10'h002);
wire write_target = do_write && (hold_address == 10'h003);
wire write_idle = do_write && (hold_address == 10'h004);
wire write_pad = do_write && (hold_address == 10'h005);
wire write_ring = do_write && (hold_address == 10'h006) && ring_empty;
wire write_irq_status = do_write && (hold_address == 10'h008);
wire write_irq_enable = do_write && (hold_address == 10'h009);
wire write_corrected = do_write && (hold_address == 10'h00a);
wire write_double = do_write && (hold_address == 10'h00b);
wire write_seq_error = do_write && (hold_address == 10'h00c);
wire write_dropped = do_write && (hold_address == 10'h00d);
wire write_index = do_write && (hold_address == 10'h016);
wire write_journal_ecc = do_write && (hold_address == 10'h01b);
wire write_inject = do_write && (hold_address == 10'h01c);

// the map is written as ring_log2, only while the ring is empty
assign map_write_a = do_write && (hold_address == 10'h01d) && ring_empty;
assign map_write_b = do_write && (hold_address == 10'h01e) && ring_empty;
assign map_wdata = hold_wdata[19:0];

wire [8:0] irq_set = {irq_map_full, irq_mapped, (journal_double != 2'd0), dropped, (corrected != 2'd0), irq_done,
                      seq_error, irq_flash, irq_dram};

function [15:0] saturate_add;
    input [15:0] count;
    input [1:0]  amount;
    reg   [16:0] sum;
    begin
        sum = {1'b0, count} + {15'd0, amount};
        saturate_add = sum[16] ? 16'hffff : sum[15:0];
    end
endfunction

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        control_hold <= 1'b0;
        interval_field <= 10'd4;
        target_field <= 9'd256;
        idle_field <= 16'd64;
        pad_field <= 16'd32;
        ring_field <= 5'd24;
        irq_status <= 9'd0;
        irq_enable <= 9'd0;
        corrected_count <= 16'd0;
        double_count <= 16'd0;
        seq_error_count <= 16'd0;
        dropped_count <= 16'd0;
        journal_corrected_count <= 16'd0;
        journal_double_count <= 16'd0;
        journal_field_index <= 9'd0;
        inject_arm <= 1'b0;
        inject_first <= 6'd0;
        inject_second <= 6'd0;
        inject_two <= 1'b0;
        inject_bank <= 1'b0;
    end else begin
        if (write_control)
            control_hold <= hold_wdata[0];
        if (write_interval)
            interval_field <= hold_wdata[9:0];
        if (write_target)
            target_field <= hold_wdata[8:0];
        if (write_idle)
            idle_field <= hold_wdata[15:0];
        if (write_pad)
            pad_field <= hold_wdata[15:0];
        if (write_ring)
            ring_field <= hold_wdata[4:0];
        if (write_irq_enable)
            irq_enable <= hold_wdata[8:0];
        if (write_index)
            journal_field_index <= hold_wdata[8:0];

        // a status bit set in the cycle of its clearing write stays set
        if (write_irq_status)
            irq_status <= (irq_status & ~hold_wdata[8:0]) | irq_set;
        else
            irq_status <= irq_status | irq_set;

        // a clearing write wins over a count in the same cycle
        if (write_corrected)
            corrected_count <= 16'd0;
        else
            corrected_count <= saturate_add(corrected_count, corrected);
        if (write_double)
            double_count <= 16'd0;
        else
            double_count <= saturate_add(double_count, {1'b0, uncorrectable});
        if (write_seq_error)
            seq_error_count <= 16'd0;
        else
            seq_error_count <= saturate_add(seq_error_count, {1'b0, seq_error});
        if (write_dropped)
            dropped_count <= 16'd0;
        else
            dropped_count <= saturate_add(dropped_count, {1'b0, dropped});
        if (write_journal_ecc) begin
            journal_corrected_count <= 16'd0;
            journal_double_count <= 16'd0;
        end else begin
            journal_corrected_count <= saturate_add(journal_corrected_count, journal_corrected);
            journal_double_count <= saturate_add(journal_double_count, journal_double);
        end

        // a write in the cycle of the injected record wins and arms for the record after it
        if (write_inject) begin
            inject_arm <= hold_wdata[0];
            inject_first <= hold_wdata[13:8];
            inject_second <= hold_wdata[21:16];
            inject_two <= hold_wdata[24];
            inject_bank <= hold_wdata[28];
        end else if (inject_written) begin
            inject_arm <= 1'b0;
        end
    end
end

// commit counter on its own gated clock, opened in reset so that it takes its reset value in a
// simulation that starts in reset

wire commit_clock;

rbc_clock_gate u_gate_commit_count (
    .clk         (clk_core),
    .enable      (!rst_core_n || commit),
    .test_enable (scan_en),
    .gclk        (commit_clock)
);

always @(posedge commit_clock or negedge rst_core_n) begin
    if (!rst_core_n)
        commit_count <= 32'd0;
    else
        commit_count <= commit_count + 32'd1;
end

// effective configuration, registered for the users across the core

wire [4:0] ring_log2 = ((ring_field >= 5'd10) && (ring_field <= 5'd24)) ? ring_field : 5'd24;

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        checkpoint_interval <= 10'd4;
        extent_target <= 9'd256;
        ring_mask <= 24'hffffff;
        irq_level <= 1'b0;
    end else begin
        checkpoint_interval <= (interval_field == 10'd0) ? 10'd1 : interval_field;
        if (target_field == 9'd0)
            extent_target <= 9'd1;
        else if (target_field > 9'd256)
            extent_target <= 9'd256;
        else
            extent_target <= target_field;
        ring_mask <= ~(24'hffffff << ring_log2);
        irq_level <= ((irq_status & irq_enable) != 9'd0);
    end
end

rbc_sync u_irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_port_n),
    .d     (irq_level),
    .q     (reg_irq)
);

// read data

wire [31:0] status = {20'd0, faulted, 3'd0, ring_full, expected_known, recovering, flash_busy, dram_busy};
wire [2:0]  map_count = {2'd0, map_valid[0]} + {2'd0, map_valid[1]} + {2'd0, map_valid[2]} + {2'd0, map_valid[3]};

always @(*) begin
    case (hold_address)
        10'h000: read_value = 32'h52424301;
        10'h001: read_value = {31'd0, control_hold};
        10'h002: read_value = {22'd0, interval_field};
        10'h003: read_value = {23'd0, target_field};
        10'h004: read_value = {16'd0, idle_field};
        10'h005: read_value = {16'd0, pad_field};
        10'h006: read_value = {27'd0, ring_field};
        10'h007: read_value = status;
        10'h008: read_value = {23'd0, irq_status};
        10'h009: read_value = {23'd0, irq_enable};
        10'h00a: read_value = {16'd0, corrected_count};
        10'h00b: read_value = {16'd0, double_count};
        10'h00c: read_value = {16'd0, seq_error_count};
        10'h00d: read_value = {16'd0, dropped_count};
        10'h00e: read_value = oldest_seq;
        10'h00f: read_value = expected_seq;
        10'h010: read_value = checkpoint_seq;
        10'h011: read_value = {8'd0, checkpoint_beat};
        10'h012: read_value = {8'd0, write_beat};
        10'h013: read_value = {8'd0, read_beat};
        10'h014: read_value = {6'd0, records_since, 7'd0, descriptors_held};
        10'h015: read_value = commit_count;
        10'h016: read_value = {23'd0, journal_field_index};
        10'h01b: read_value = {journal_double_count, journal_corrected_count};
        10'h01c: read_value = {3'd0, inject_bank, 3'd0, inject_two, 2'd0, inject_second, 2'd0, inject_first, 7'd0,
                               inject_arm};
        10'h01d: read_value = {12'd0, map_valid[1], map_index[17:9], map_valid[0], map_index[8:0]};
        10'h01e: read_value = {12'd0, map_valid[3], map_index[35:27], map_valid[2], map_index[26:18]};
        10'h01f: read_value = {suspect_valid, 6'd0, suspect_index, 13'd0, map_count};
        10'h020: read_value = 32'h00010003;
        default: read_value = 32'd0;
    endcase
end

always @(*) begin
    case (hold_address[1:0])
        2'd3: journal_value = journal_word0[31:0];
        2'd0: journal_value = journal_word1[31:0];
        2'd1: journal_value = {journal_word0[56], 7'd0, journal_word0[55:32]};
        default: journal_value = {journal_word1[56], 7'd0, journal_word1[55:32]};
    endcase
end

endmodule
