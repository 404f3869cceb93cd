module rbc_recovery (
    input            clk,
    input            rst_n,

    input            dram_fault,
    output reg       dram_init_req,
    input            dram_init_done,

    input            double_error,
    input      [3:0] flash_fault,
    input      [3:0] flash_init_done,
    input            commit_busy,

    output reg       flash_init_req,
    output reg       flush,
    output reg       write_stop,
    output reg       read_stop,
    output reg       rewind,
    output reg       replay_start,
    output reg       release_slots,
    output           fault_pending,

    output reg       irq_dram,
    output reg       irq_flash,
    output reg       irq_done,
    output           dram_busy,
    output           flash_busy,
    output           recovering,
    output reg [3:0] faulted
);

localparam INIT_RAISE = 4'd0;
localparam INIT_DROP = 4'd1;
localparam RUN = 4'd2;
localparam DRAM_STOP = 4'd3;
localparam DRAM_RAISE = 4'd4;
localparam DRAM_DROP = 4'd5;
localparam FLASH_STOP = 4'd6;
localparam FLASH_RAISE = 4'd7;
localparam FLASH_DROP = 4'd8;
localparam FINISH = 4'd9;

reg [3:0] state;
reg       dram_fault_input;
reg       dram_fault_previous;
reg       dram_done_input;
reg [3:0] flash_fault_previous;
reg       pending_dram;
reg       pending_flash;
reg       replay_after;
reg       dram_request_previous;

wire       dram_rise = dram_fault_input && !dram_fault_previous;
wire       dram_event = dram_rise || double_error;
wire [3:0] flash_rise = flash_fault & ~flash_fault_previous;
wire       flash_event = (flash_rise != 4'd0);
wire       flash_all_done = (flash_init_done == 4'hf);
wire       flash_none_done = (flash_init_done == 4'h0);

assign dram_busy = dram_init_req || dram_done_input;
assign flash_busy = flash_init_req || !flash_none_done;
assign recovering = (state >= DRAM_STOP);
assign fault_pending = dram_event || flash_event || pending_dram || pending_flash;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dram_fault_input <= 1'b0;
        dram_fault_previous <= 1'b0;
        dram_done_input <= 1'b0;
        flash_fault_previous <= 4'd0;
        dram_request_previous <= 1'b0;
        release_slots <= 1'b0;
        irq_dram <= 1'b0;
        irq_flash <= 1'b0;
    end else begin
        dram_fault_input <= dram_fault;
        dram_fault_previous <= dram_fault_input;
        dram_done_input <= dram_init_done;
        flash_fault_previous <= flash_fault;

        dram_request_previous <= dram_init_req;

        // reads accepted before the request never come back after done
        release_slots <= dram_init_req && !dram_request_previous;
        irq_dram <= dram_event;
        irq_flash <= flash_event;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= INIT_RAISE;
        dram_init_req <= 1'b0;
        flash_init_req <= 1'b0;
        flush <= 1'b1;
        write_stop <= 1'b1;
        read_stop <= 1'b1;
        rewind <= 1'b0;
        replay_start <= 1'b0;
        irq_done <= 1'b0;
        pending_dram <= 1'b0;
        pending_flash <= 1'b0;
        replay_after <= 1'b0;
        faulted <= 4'd0;
    end else begin
        rewind <= 1'b0;
        replay_start <= 1'b0;
        irq_done <= 1'b0;
        faulted <= faulted | flash_rise;
        if (dram_event)
            pending_dram <= 1'b1;
        if (flash_event)
            pending_flash <= 1'b1;

        case (state)
            INIT_RAISE: begin
                dram_init_req <= 1'b1;
                flash_init_req <= 1'b1;
                if (dram_init_req && dram_done_input && flash_all_done) begin
                    dram_init_req <= 1'b0;
                    flash_init_req <= 1'b0;
                    state <= INIT_DROP;
                end
            end
            INIT_DROP: begin
                if (!dram_done_input && flash_none_done) begin
                    flush <= 1'b0;
                    write_stop <= 1'b0;
                    read_stop <= 1'b0;
                    state <= RUN;
                end
            end
            RUN: begin
                // a commit decided before the interrupt writes its record and registers first,
                // so that a rewind cannot come between its decision and its journal write
                if ((pending_dram || dram_event) && !commit_busy) begin
                    pending_dram <= 1'b0;
                    pending_flash <= 1'b0;
                    write_stop <= 1'b1;
                    read_stop <= 1'b1;
                    flush <= 1'b1;
                    rewind <= 1'b1;
                    replay_after <= 1'b0;
                    state <= DRAM_STOP;
                end else if ((pending_flash || flash_event) && !commit_busy) begin
                    pending_flash <= 1'b0;
                    read_stop <= 1'b1;
                    flush <= 1'b1;
                    replay_after <= 1'b1;
                    state <= FLASH_STOP;
                end
            end
            DRAM_STOP: begin
                dram_init_req <= 1'b1;
                flash_init_req <= 1'b1;
                state <= DRAM_RAISE;
            end
            DRAM_RAISE: begin
                if (dram_done_input && flash_all_done) begin
                    dram_init_req <= 1'b0;
                    flash_init_req <= 1'b0;
                    state <= DRAM_DROP;
                end
            end
            DRAM_DROP: begin
                if (!dram_done_input && flash_none_done)
                    state <= FINISH;
            end
            FLASH_STOP: begin
                flash_init_req <= 1'b1;
                state <= FLASH_RAISE;
            end
            FLASH_RAISE: begin
                if (flash_all_done) begin
                    flash_init_req <= 1'b0;
                    state <= FLASH_DROP;
                end
            end
            FLASH_DROP: begin
                if (flash_none_done)
                    state <= FINISH;
            end
            default: begin
                flush <= 1'b0;
                write_stop <= 1'b0;
                read_stop <= 1'b0;
                replay_start <= replay_after;
                irq_done <= 1'b1;
                faulted <= 4'd0;
                state <= RUN;
            end
        endcase
    end
end

endmodule
