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

// every stage left without its clear
always @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
    stage3 <= stage2;
end

wire released = (STAGES == 3) ? stage3 : stage2;

sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
);

endmodule
