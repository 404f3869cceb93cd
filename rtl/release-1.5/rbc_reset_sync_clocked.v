// A reset synchronizer for a reset from another domain whose flops feed registers on the receiving
// domain's own reset. Only the first stage is cleared by rst_n, so the output asserts STAGES - 1 edges
// after rst_n falls and releases STAGES edges after it rises, at edges of clk in both directions,
// and never between the edges at which those registers sample. local_rst_n is the receiving
// domain's own synchronized reset.
module rbc_reset_sync_clocked #(
    parameter STAGES = 3
) (
    input  clk,
    input  rst_n,
    input  local_rst_n,
    input  scan_mode,
    output rst_n_out
);

reg stage1;
reg stage2;
reg stage3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        stage1 <= 1'b0;
    else
        stage1 <= 1'b1;
end

// with STAGES = 2 the third stage has no load and synthesis removes it
always @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
        stage2 <= 1'b0;
        stage3 <= 1'b0;
    end else begin
        stage2 <= stage1;
        stage3 <= stage2;
    end
end

wire released = (STAGES == 3) ? stage3 : stage2;

// the scan bypass is a kit mux cell, as in rbc_reset_sync
sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
);

endmodule
