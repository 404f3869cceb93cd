// A reset synchronizer of STAGES flops, 2 or 3: asserts at once, releases on the STAGES-th clock
// edge after rst_n rises. Release 1.5 takes three stages where the receiving domain keeps too short
// an MTBF with two (the plan, section Release 1.5: synchronizer MTBF).
module rbc_reset_sync #(
    parameter STAGES = 2
) (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst_n_out
);

reg stage1;
reg stage2;
reg stage3;

// with STAGES = 2 the third stage has no load and synthesis removes it
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
        stage3 <= 1'b0;
    end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
        stage3 <= stage2;
    end
end

wire released = (STAGES == 3) ? stage3 : stage2;

// the scan bypass is a kit mux cell because a mux built of gates can glitch on
// the clears that it drives when its select and an input change together
sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
);

endmodule
