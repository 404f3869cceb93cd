module rbc_read_sched (
    input             clk,
    input             rst_n,

    input             end_written,
    input             end_aligned,
    input      [23:0] end_beat,
    input      [31:0] end_seq,

    input      [8:0]  extent_target,
    input      [15:0] extent_idle,
    input             read_hold,
    input      [23:0] ring_mask,

    output reg        stage,
    output reg [31:0] stage_first,
    output reg [31:0] stage_last,
    output reg [23:0] stage_start,
    output reg [23:0] stage_end,
    input             stage_full,
    input      [8:0]  stage_index,
    input      [8:0]  append_index,
    input      [8:0]  checkpoint_index,

    output reg        fetch,
    output reg [8:0]  fetch_index,
    input             fetch_mapped,
    input             fetch_done,
    input      [56:0] fetch_word0,
    input      [56:0] fetch_word1,

    output reg        dram_rd_req_valid,
    input             dram_rd_req_ready,
    output reg [23:0] dram_rd_req_addr,

    input             credit,
    output            reserve,
    output            reserve_last,
    output            request_accepted,

    input      [19:0] pages_done,
    output reg        commit,
    input             commit_ready,
    input             retire_ready,

    input             stop,
    input             flush,
    input             fault_pending,
    input             replay_start,
    input             clear,
    input      [23:0] rewind_beat,
    output reg [23:0] read_beat,

    input             scan_en
);

// open extent

reg [23:0] start_beat;
reg [31:0] open_first;
reg        open_used;
reg        candidate_valid;
reg [23:0] candidate_end;
reg [31:0] candidate_last;
reg [15:0] idle_timer;

wire [23:0] event_span = (end_beat - start_beat) & ring_mask;
wire        target_reached = (event_span >= {15'd0, extent_target});
wire        close_event = end_written && end_aligned && target_reached;
wire        close_idle = !end_written && candidate_valid && (idle_timer >= extent_idle) && !stage_full;
wire        close = close_event || close_idle;
wire [23:0] close_end = close_event ? end_beat : candidate_end;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        start_beat <= 24'd0;
        open_first <= 32'd0;
        open_used <= 1'b0;
        candidate_valid <= 1'b0;
        candidate_end <= 24'd0;
        candidate_last <= 32'd0;
        idle_timer <= 16'd0;
        stage <= 1'b0;
        stage_first <= 32'd0;
        stage_last <= 32'd0;
        stage_start <= 24'd0;
        stage_end <= 24'd0;
    end else if (clear) begin
        start_beat <= rewind_beat;
        open_used <= 1'b0;
        candidate_valid <= 1'b0;
        idle_timer <= 16'd0;
        stage <= 1'b0;
    end else begin
        if (end_written)
            idle_timer <= 16'd0;
        else if (idle_timer != 16'hffff)
            idle_timer <= idle_timer + 16'd1;

        stage <= close;
        if (close) begin
            stage_first <= (open_used || close_idle) ? open_first : end_seq;
            stage_last <= close_event ? end_seq : candidate_last;
            stage_start <= start_beat;
            stage_end <= close_end;
        end

        if (close) begin
            start_beat <= close_end;
            open_used <= 1'b0;
            candidate_valid <= 1'b0;
        end else if (end_written) begin
            if (!open_used)
                open_first <= end_seq;
            open_used <= 1'b1;
            candidate_valid <= end_aligned;
            candidate_end <= end_beat;
            candidate_last <= end_seq;
        end
    end
end

// Extents are read from their journal records, which follow the append point. A fetch takes about
// seven cycles from one start to the next, and an extent of fewer than four beats is read in less,
// so records are fetched ahead into a queue for as long as every record in it is short. A run of
// short extents then starts with its records waiting, and the record of the longer extent after
// the run is fetched while the run is read.

localparam QUEUE_DEPTH = 8;

reg        reading;
reg        fetching;
reg [23:0] read_next;
reg [23:0] read_stop;
reg [2:0]  queue_head;
reg [2:0]  queue_tail;
reg [3:0]  queue_count;
/* verilator lint_off MULTIDRIVEN */
reg [23:0] queue_start [0:QUEUE_DEPTH-1];
reg [23:0] queue_end [0:QUEUE_DEPTH-1];
/* verilator lint_on MULTIDRIVEN */

wire [8:0]  sent_extents = fetch_index - append_index;
wire [2:0]  queue_last = queue_tail - 3'd1;
wire [23:0] last_span = (queue_end[queue_last] - queue_start[queue_last]) & ring_mask;
wire        last_short = (last_span < 24'd4);
wire        queue_room = (queue_count == 4'd0) || (last_short && (queue_count < QUEUE_DEPTH));
wire        start_fetch = queue_room && !fetching && (fetch_index != stage_index) && !fetch_mapped &&
                          (sent_extents < 9'd16) && !flush && !clear && !replay_start;
wire        fetch_arrives = fetching && fetch_done;
wire        advance;
wire        queue_held = !clear && !replay_start && !flush;
wire        enqueue = queue_held && fetch_arrives;
wire        dequeue = queue_held && advance && (queue_count != 4'd0);

wire fetch_step = (clear || replay_start) ||
                  (!flush && ((fetching && fetch_done) || (fetch_mapped && !fetching && (fetch_index != stage_index))));
wire fetch_index_clock;

// gates open in reset, so that the registers behind them take their reset values also in a
// simulation that starts in reset, where no clock or reset edge would reach a closed gate
rbc_clock_gate u_gate_fetch_index (
    .clk         (clk),
    .enable      (!rst_n || fetch_step),
    .test_enable (scan_en),
    .gclk        (fetch_index_clock)
);

always @(posedge fetch_index_clock or negedge rst_n) begin
    if (!rst_n)
        fetch_index <= 9'd0;
    else if (clear || replay_start)
        fetch_index <= checkpoint_index + 9'd1;
    else
        fetch_index <= fetch_index + 9'd1;
end

// fetched extents, each entry on its own gated clock

wire [QUEUE_DEPTH-1:0] entry_clock;

genvar g;
generate
    for (g = 0; g < QUEUE_DEPTH; g = g + 1) begin : g_queue
        rbc_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (enqueue && (queue_tail == g))),
            .test_enable (scan_en),
            .gclk        (entry_clock[g])
        );

        always @(posedge entry_clock[g] or negedge rst_n) begin
            if (!rst_n) begin
                queue_start[g] <= 24'd0;
                queue_end[g] <= 24'd0;
            end else begin
                queue_start[g] <= fetch_word0[55:32];
                queue_end[g] <= fetch_word1[55:32];
            end
        end
    end
endgenerate

// request port: an offer stays until an edge with ready high takes it, and the take is
// known one cycle later through the ready register

reg ready_seen;
reg valid_seen;
reg request_pending;

wire accepted_now = valid_seen && ready_seen;
wire halted = stop || flush || read_hold;
wire can_issue = !dram_rd_req_valid && (!request_pending || accepted_now);
wire issue = can_issue && reading && credit && !halted;
wire reoffer = !dram_rd_req_valid && request_pending && !accepted_now && !halted;
wire offer_held = dram_rd_req_valid && !dram_rd_req_ready && !halted;
wire [23:0] read_following = (read_next + 24'd1) & ring_mask;
wire issue_last = (read_following == read_stop);

assign advance = !reading || (issue && issue_last);

assign reserve = issue;
assign reserve_last = issue_last;
assign request_accepted = accepted_now;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reading <= 1'b0;
        fetching <= 1'b0;
        queue_head <= 3'd0;
        queue_tail <= 3'd0;
        queue_count <= 4'd0;
        fetch <= 1'b0;
        read_next <= 24'd0;
        read_stop <= 24'd0;
    end else if (!queue_held) begin
        reading <= 1'b0;
        fetching <= 1'b0;
        queue_head <= 3'd0;
        queue_tail <= 3'd0;
        queue_count <= 4'd0;
        fetch <= 1'b0;
    end else begin
        fetch <= start_fetch;
        if (start_fetch)
            fetching <= 1'b1;
        if (fetch_arrives)
            fetching <= 1'b0;

        if (advance) begin
            reading <= (queue_count != 4'd0);
            read_next <= queue_start[queue_head];
            read_stop <= queue_end[queue_head];
        end else if (issue) begin
            read_next <= read_following;
        end

        if (enqueue)
            queue_tail <= queue_tail + 3'd1;
        if (dequeue)
            queue_head <= queue_head + 3'd1;
        queue_count <= queue_count + {3'd0, enqueue} - {3'd0, dequeue};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dram_rd_req_valid <= 1'b0;
        dram_rd_req_addr <= 24'd0;
        ready_seen <= 1'b0;
        valid_seen <= 1'b0;
        request_pending <= 1'b0;
        read_beat <= 24'd0;
    end else begin
        ready_seen <= dram_rd_req_ready;
        valid_seen <= dram_rd_req_valid;
        dram_rd_req_valid <= issue || reoffer || offer_held;
        if (flush || clear)
            request_pending <= 1'b0;
        else
            request_pending <= issue || (request_pending && !accepted_now);
        if (issue) begin
            dram_rd_req_addr <= read_next;
            read_beat <= read_following;
        end else if (clear) begin
            read_beat <= rewind_beat;
        end
    end
end

// pages are reported done in the order in which they were sent

reg [4:0] committed;

wire all_done = (pages_done[4:0] != committed) && (pages_done[9:5] != committed) &&
                (pages_done[14:10] != committed) && (pages_done[19:15] != committed);
// a page reported between a device interrupt and its recovery is not committed
wire commit_fire = !commit && all_done && (sent_extents != 9'd0) && commit_ready && retire_ready &&
                   !flush && !clear && !fault_pending;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        committed <= 5'd0;
        commit <= 1'b0;
    end else if (flush || clear) begin
        committed <= 5'd0;
        commit <= 1'b0;
    end else begin
        commit <= commit_fire;
        if (commit_fire)
            committed <= committed + 5'd1;
    end
end

endmodule
