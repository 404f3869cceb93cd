module rbc_journal (
    input             clk,
    input             rst_n,

    input             stage,
    input      [31:0] stage_first,
    input      [31:0] stage_last,
    input      [23:0] stage_start,
    input      [23:0] stage_end,
    output            stage_full,

    input             fetch,
    input      [8:0]  fetch_index,
    output reg        fetch_done,

    input             commit,
    output            commit_ready,
    output reg        retire,
    output reg        retire_skip,
    output reg [23:0] retire_start,
    output reg [23:0] retire_end,
    output reg [31:0] retire_last,

    input             register_read,
    input      [8:0]  register_index,
    output reg        register_done,
    output reg [56:0] read_word0,
    output reg [56:0] read_word1,
    output reg [1:0]  word_corrected,
    output reg [1:0]  word_double,
    output            journal_fault,

    input             inject_arm,
    input      [5:0]  inject_first,
    input      [5:0]  inject_second,
    input             inject_two,
    input             inject_bank,
    output            inject_written,

    input      [9:0]  checkpoint_interval,
    input      [23:0] ring_mask,
    input      [23:0] write_beat,
    input             rewind,
    input             replay_start,
    input             first_header,
    input      [31:0] first_seq,

    output reg [31:0] checkpoint_seq,
    output reg [23:0] checkpoint_beat,
    output reg [8:0]  checkpoint_index,
    output reg [8:0]  append_index,
    output reg [8:0]  stage_index,
    output     [9:0]  since_checkpoint,

    output            fetch_mapped,
    input             map_write_a,
    input             map_write_b,
    input      [19:0] map_wdata,
    output reg [3:0]  map_valid,
    output reg [35:0] map_index,
    output reg        suspect_valid,
    output reg [8:0]  suspect_index,
    output            map_added,
    output            map_overflow,

    input             scan_en
);

localparam IDLE = 3'd0;
localparam ENCODE = 3'd1;
localparam ISSUED = 3'd2;
localparam READING = 3'd3;
localparam DECODE = 3'd4;

localparam FOR_COMMIT = 2'd0;
localparam FOR_FETCH = 2'd1;
localparam FOR_REGISTER = 2'd2;

reg [2:0]  state;
reg [1:0]  read_purpose;

// closed extents wait here for a free record; each entry is written on its own gated clock
// under the array's name, which the sign-off configuration uses
/* verilator lint_off MULTIDRIVEN */
reg [111:0] stage_entry [0:3];
/* verilator lint_on MULTIDRIVEN */
reg [1:0]   stage_head;
reg [2:0]   stage_count;

reg        commit_pending;
reg        fetch_pending;
reg [8:0]  fetch_pending_index;
reg        register_pending;
reg [8:0]  replay_remaining;
reg        checkpoint_made;
reg        base_known;

reg [56:0] record0;
reg [56:0] record1;
reg [8:0]  record_index;
reg        record_append;

reg        memory_enable;
reg        memory_write;
reg [8:0]  memory_address;
reg [63:0] memory_wdata0;
reg [63:0] memory_wdata1;
reg [63:0] capture0;
reg [63:0] capture1;

wire [63:0] memory_rdata0;
wire [63:0] memory_rdata1;
wire [63:0] codeword0;
wire [63:0] codeword1;
wire [56:0] decoded0;
wire [56:0] decoded1;
wire        single0;
wire        single1;
wire        double0;
wire        double1;
wire        read_double = double0 || double1;
// set by a rewind and kept until the journal is idle again, so that it marks a read that was in
// flight at the rewind, or started in its cycle, until the cycle after its decode
reg         read_stale;

reg [8:0]  read_index;
reg [8:0]  records_limit;
reg [8:0]  records_since;
integer    entry;

function mapped;
    input [8:0]  index;
    input [3:0]  valid;
    input [35:0] entries;
    integer      i;
    begin
        mapped = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            if (valid[i] && (entries[9*i +: 9] == index))
                mapped = 1'b1;
    end
endfunction

// pointers pass over mapped indices, one a cycle
wire stage_mapped = mapped(stage_index, map_valid, map_index);
wire append_mapped = mapped(append_index, map_valid, map_index);
assign fetch_mapped = mapped(fetch_index, map_valid, map_index);

// records in use run from the one after the checkpoint to the staging point
wire [8:0] records_held = stage_index - checkpoint_index - 9'd1;
wire [8:0] committed_held = append_index - checkpoint_index - 9'd1;

assign since_checkpoint = {1'b0, records_since};
// two closes can follow the last beat that the write path lets through
assign stage_full = (stage_count >= 3'd2);
assign commit_ready = (state == IDLE) && !commit_pending;

// checkpoint rules, on the ring use before this commit
wire [31:0] record_last = decoded1[31:0];
wire [23:0] record_end = decoded1[55:32];
wire [9:0]  since_next = {1'b0, committed_held} + 10'd1;
wire [23:0] ring_used = (write_beat - checkpoint_beat) & ring_mask;
// commits, not indices, count towards the interval, since a mapped index holds no record
wire        interval_hit = ({1'b0, records_since} + 10'd1 >= checkpoint_interval);
wire        space_hit = (ring_used >= ring_mask - 24'd511);
wire        records_hit = (since_next >= {1'b0, records_limit});
wire        checkpoint = interval_hit || space_hit || records_hit;

wire start_commit = (state == IDLE) && commit_pending && !append_mapped;
// a record waits while the journal is full, until a checkpoint frees the ring
wire stage_waiting = (stage_count != 3'd0) && (records_held < 9'd511);
wire start_stage = (state == IDLE) && !commit_pending && stage_waiting && !stage_mapped;
wire start_fetch = (state == IDLE) && !commit_pending && !stage_waiting && fetch_pending;
// no register read starts in a rewind cycle, whose abort would drop it with its request
wire start_register = (state == IDLE) && !commit_pending && !stage_waiting && !fetch_pending &&
                      register_pending && !rewind;
wire [111:0] stage_next = stage_entry[stage_head];
wire start_read = start_commit || start_fetch || start_register;
wire commit_decode = (state == DECODE) && (read_purpose == FOR_COMMIT);

// error injection, into the next record that a commit writes
wire [63:0] first_mask = 64'd1 << inject_first;
wire [63:0] second_mask = inject_two ? (64'd1 << inject_second) : 64'd0;
wire        inject_now = (state == ENCODE) && record_append && inject_arm;
wire [63:0] inject_mask = inject_now ? (first_mask | second_mask) : 64'd0;

assign inject_written = inject_now && !rewind;

// a fetch or a commit read met a double error in the last cycle; recovery takes it as a
// dram fault, so that no field of the word addresses the dram or goes to flash
assign journal_fault = (word_double != 2'd0) && !register_done && !read_stale;

// a read decoded after a rewind that came while it was in flight is discarded: a fetch is not
// reported done and its double error starts no recovery, though it is counted as any other
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        read_stale <= 1'b0;
    else
        read_stale <= rewind || (read_stale && (state != IDLE));
end

// requests

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage_count <= 3'd0;
        stage_head <= 2'd0;
        commit_pending <= 1'b0;
        fetch_pending <= 1'b0;
        register_pending <= 1'b0;
    end else begin
        if (rewind) begin
            stage_count <= 3'd0;
        end else begin
            stage_count <= stage_count + {2'd0, stage} - {2'd0, start_stage};
            if (start_stage)
                stage_head <= stage_head + 2'd1;
        end

        if (commit)
            commit_pending <= 1'b1;
        else if (start_commit)
            commit_pending <= 1'b0;

        if (rewind || replay_start) begin
            fetch_pending <= 1'b0;
        end else if (fetch) begin
            fetch_pending <= 1'b1;
        end else if (start_fetch) begin
            fetch_pending <= 1'b0;
        end

        if (register_read)
            register_pending <= 1'b1;
        else if (start_register)
            register_pending <= 1'b0;
    end
end

// staging entries, each on its own gated clock

wire [1:0] stage_tail = stage_head + stage_count[1:0];
wire [3:0] entry_clock;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : g_entry
        // gates open in reset, so that the registers behind them take their reset values also in a
        // simulation that starts in reset, where no clock or reset edge would reach a closed gate
        rbc_clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || (!rewind && stage && (stage_tail == g))),
            .test_enable (scan_en),
            .gclk        (entry_clock[g])
        );

        always @(posedge entry_clock[g] or negedge rst_n) begin
            if (!rst_n)
                stage_entry[g] <= 112'd0;
            else
                stage_entry[g] <= {stage_last, stage_end, stage_first, stage_start};
        end
    end
endgenerate

wire fetch_index_clock;

rbc_clock_gate u_gate_fetch_index (
    .clk         (clk),
    .enable      (!rst_n || (!rewind && !replay_start && fetch)),
    .test_enable (scan_en),
    .gclk        (fetch_index_clock)
);

always @(posedge fetch_index_clock or negedge rst_n) begin
    if (!rst_n)
        fetch_pending_index <= 9'd0;
    else
        fetch_pending_index <= fetch_index;
end

// operations, one at a time

wire operation_abort = rewind && ((state == ENCODE) || (read_purpose == FOR_COMMIT));
wire decode_step = !operation_abort && (state >= DECODE);
wire commit_step = decode_step && (read_purpose == FOR_COMMIT);
wire record_load = (!operation_abort && (state == IDLE) && start_stage) || commit_step;
wire stage_step = rewind || start_stage || (stage_mapped && (stage_index != checkpoint_index));

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        read_purpose <= FOR_COMMIT;
        checkpoint_seq <= 32'd0;
        checkpoint_beat <= 24'd0;
        checkpoint_index <= 9'd511;
        append_index <= 9'd0;
        replay_remaining <= 9'd0;
        checkpoint_made <= 1'b0;
        base_known <= 1'b0;
        fetch_done <= 1'b0;
        register_done <= 1'b0;
        word_corrected <= 2'd0;
        word_double <= 2'd0;
        retire <= 1'b0;
    end else begin
        fetch_done <= 1'b0;
        register_done <= 1'b0;
        retire <= 1'b0;
        word_corrected <= 2'd0;
        word_double <= 2'd0;

        if (first_header && !checkpoint_made && !base_known) begin
            checkpoint_seq <= first_seq - 32'd1;
            base_known <= 1'b1;
        end

        // records after the checkpoint are kept for a replay and dropped after a dram fault
        if (rewind) begin
            append_index <= checkpoint_index + 9'd1;
            replay_remaining <= 9'd0;
        end else if (replay_start) begin
            // a replay cut short leaves the journal end as far as the records replayed plus those still to replay
            append_index <= checkpoint_index + 9'd1;
            replay_remaining <= records_since + replay_remaining;
        end else if (commit_decode && !read_double) begin
            append_index <= append_index + 9'd1;
            if (replay_remaining != 9'd0)
                replay_remaining <= replay_remaining - 9'd1;
            if (checkpoint) begin
                checkpoint_seq <= record_last;
                checkpoint_beat <= record_end;
                checkpoint_index <= append_index;
                checkpoint_made <= 1'b1;
            end
        end else if (append_mapped && (append_index != stage_index)) begin
            append_index <= append_index + 9'd1;
        end

        // a commit or a record write in progress at a dram fault is dropped, because its
        // record is beyond the checkpoint; reads for the register port still finish
        if (operation_abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start_stage) begin
                        state <= ENCODE;
                    end else if (start_read) begin
                        state <= ISSUED;
                        if (start_commit)
                            read_purpose <= FOR_COMMIT;
                        else if (start_fetch)
                            read_purpose <= FOR_FETCH;
                        else
                            read_purpose <= FOR_REGISTER;
                    end
                end
                ENCODE: state <= IDLE;
                ISSUED: state <= READING;
                READING: state <= DECODE;
                default: begin
                    // a fetch that meets a double error is never reported done
                    fetch_done <= (read_purpose == FOR_FETCH) && !read_double && !read_stale;
                    register_done <= (read_purpose == FOR_REGISTER);
                    if (read_purpose == FOR_COMMIT) begin
                        // a commit that meets a double error writes no record, retires
                        // nothing and moves no checkpoint
                        state <= read_double ? IDLE : ENCODE;
                        word_double <= {1'b0, double0} + {1'b0, double1};
                        retire <= !read_double;
                    end else begin
                        state <= IDLE;
                        word_corrected <= {1'b0, single0} + {1'b0, single1};
                        word_double <= {1'b0, double0} + {1'b0, double1};
                    end
                end
            endcase
        end
    end
end

wire stage_index_clock;

rbc_clock_gate u_gate_stage_index (
    .clk         (clk),
    .enable      (!rst_n || stage_step),
    .test_enable (scan_en),
    .gclk        (stage_index_clock)
);

always @(posedge stage_index_clock or negedge rst_n) begin
    if (!rst_n)
        stage_index <= 9'd0;
    else if (rewind)
        stage_index <= checkpoint_index + 9'd1;
    else
        stage_index <= stage_index + 9'd1;
end

// record for the next write, from the staged extent or the commit read
wire record_clock;

rbc_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (!rst_n || record_load),
    .test_enable (scan_en),
    .gclk        (record_clock)
);

always @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
        record0 <= 57'd0;
        record1 <= 57'd0;
        record_index <= 9'd0;
        record_append <= 1'b0;
    end else if (state == IDLE) begin
        record0 <= {1'b0, stage_next[23:0], stage_next[55:24]};
        record1 <= {1'b0, stage_next[79:56], stage_next[111:80]};
        record_index <= stage_index;
        record_append <= 1'b0;
    end else begin
        record0 <= {checkpoint, decoded0[55:0]};
        record1 <= {1'b1, decoded1[55:0]};
        record_index <= append_index;
        record_append <= 1'b1;
    end
end

// decoded words

wire read_word_clock;

rbc_clock_gate u_gate_read_word (
    .clk         (clk),
    .enable      (!rst_n || decode_step),
    .test_enable (scan_en),
    .gclk        (read_word_clock)
);

always @(posedge read_word_clock or negedge rst_n) begin
    if (!rst_n) begin
        read_word0 <= 57'd0;
        read_word1 <= 57'd0;
    end else begin
        read_word0 <= decoded0;
        read_word1 <= decoded1;
    end
end

// extent retired by a commit

wire retire_clock;

rbc_clock_gate u_gate_retire (
    .clk         (clk),
    .enable      (!rst_n || commit_step),
    .test_enable (scan_en),
    .gclk        (retire_clock)
);

always @(posedge retire_clock or negedge rst_n) begin
    if (!rst_n) begin
        retire_skip <= 1'b0;
        retire_start <= 24'd0;
        retire_end <= 24'd0;
        retire_last <= 32'd0;
    end else begin
        retire_skip <= (replay_remaining != 9'd0);
        retire_start <= decoded0[55:32];
        retire_end <= record_end;
        retire_last <= record_last;
    end
end

// suspect and map

wire       read_suspect = suspect_valid && (read_index == suspect_index);
wire [2:0] map_count = {2'd0, map_valid[0]} + {2'd0, map_valid[1]} + {2'd0, map_valid[2]} + {2'd0, map_valid[3]};
wire [3:0] map_slot = ~map_valid & (map_valid + 4'd1);

assign map_added = journal_fault && read_suspect && (map_valid != 4'hf);
assign map_overflow = journal_fault && read_suspect && (map_valid == 4'hf);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        suspect_valid <= 1'b0;
        map_valid <= 4'd0;
        map_index <= 36'd0;
        records_limit <= 9'd511;
        records_since <= 9'd0;
    end else begin
        // fetch_done and retire mark a fetch or commit read that was decoded clean and kept
        if (journal_fault) begin
            if (!read_suspect) begin
                suspect_valid <= 1'b1;
            end else if (map_added) begin
                suspect_valid <= 1'b0;
            end
        end else if ((fetch_done || retire) && read_suspect) begin
            suspect_valid <= 1'b0;
        end

        for (entry = 0; entry < 4; entry = entry + 1)
            if (map_added && map_slot[entry]) begin
                map_valid[entry] <= 1'b1;
                map_index[9*entry +: 9] <= read_index;
            end
        if (map_write_a) begin
            map_valid[1:0] <= {map_wdata[19], map_wdata[9]};
            map_index[17:0] <= {map_wdata[18:10], map_wdata[8:0]};
        end
        if (map_write_b) begin
            map_valid[3:2] <= {map_wdata[19], map_wdata[9]};
            map_index[35:18] <= {map_wdata[18:10], map_wdata[8:0]};
        end

        records_limit <= 9'd511 - {6'd0, map_count};

        if (rewind || replay_start || (commit_decode && !read_double && checkpoint))
            records_since <= 9'd0;
        else if (commit_decode && !read_double)
            records_since <= records_since + 9'd1;
    end
end

wire read_index_clock;

rbc_clock_gate u_gate_read_index (
    .clk         (clk),
    .enable      (!rst_n || (start_commit || start_fetch)),
    .test_enable (scan_en),
    .gclk        (read_index_clock)
);

always @(posedge read_index_clock or negedge rst_n) begin
    if (!rst_n)
        read_index <= 9'd0;
    else if (start_commit)
        read_index <= append_index;
    else
        read_index <= fetch_pending_index;
end

wire suspect_clock;

rbc_clock_gate u_gate_suspect (
    .clk         (clk),
    .enable      (!rst_n || (journal_fault && !read_suspect)),
    .test_enable (scan_en),
    .gclk        (suspect_clock)
);

always @(posedge suspect_clock or negedge rst_n) begin
    if (!rst_n)
        suspect_index <= 9'd0;
    else
        suspect_index <= read_index;
end

// macro ports, shared by both banks

// a read started in a rewind cycle that drops it would never be decoded, so the banks stay off
wire read_dropped = rewind && (read_purpose == FOR_COMMIT);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
        memory_address <= 9'd0;
    end else begin
        memory_enable <= ((state == ENCODE) && !rewind) || (start_read && !read_dropped);
        memory_write <= (state == ENCODE);
        if (state == ENCODE) begin
            memory_address <= record_index;
        end else if (start_commit) begin
            memory_address <= append_index;
        end else if (start_fetch) begin
            memory_address <= fetch_pending_index;
        end else begin
            memory_address <= register_index;
        end
    end
end

wire wdata_clock;

rbc_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (!rst_n || (state == ENCODE)),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
);

always @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n) begin
        memory_wdata0 <= 64'd0;
        memory_wdata1 <= 64'd0;
    end else begin
        memory_wdata0 <= inject_bank ? codeword0 : (codeword0 ^ inject_mask);
        memory_wdata1 <= inject_bank ? (codeword1 ^ inject_mask) : codeword1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        capture0 <= 64'd0;
        capture1 <= 64'd0;
    end else begin
        capture0 <= memory_rdata0;
        capture1 <= memory_rdata1;
    end
end

rbc_secded64_enc u_encode0 (
    .data (record0),
    .code (codeword0)
);

rbc_secded64_enc u_encode1 (
    .data (record1),
    .code (codeword1)
);

rbc_secded64_dec u_decode0 (
    .code   (capture0),
    .data   (decoded0),
    .single (single0),
    .double (double0)
);

rbc_secded64_dec u_decode1 (
    .code   (capture1),
    .data   (decoded1),
    .single (single1),
    .double (double1)
);

rbc_sram_1p512x64 u_bank0 (
    .clk   (clk),
    .en    (memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata0),
    .rdata (memory_rdata0)
);

rbc_sram_1p512x64 u_bank1 (
    .clk   (clk),
    .en    (memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata1),
    .rdata (memory_rdata1)
);

endmodule
