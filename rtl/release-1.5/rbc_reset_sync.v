module rbc_reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst_n_out
);

reg stage1;
reg stage2;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
    end
end

// the scan bypass is a kit mux cell because a mux built of gates can glitch on
// the clears that it drives when its select and an input change together
sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
);

endmodule
