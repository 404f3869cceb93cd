// A synchronizer of STAGES flops, 2 or 3, in the receiving clock's domain. Release 1.5 takes three
// stages where the receiving domain's synchronizers keep too short an MTBF with two (the plan,
// section Release 1.5: synchronizer MTBF). No stage is clock-gated.
module rbc_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [WIDTH-1:0] stage1;
reg [WIDTH-1:0] stage2;
reg [WIDTH-1:0] stage3;

// with STAGES = 2 the third stage has no load and synthesis removes it
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= {WIDTH{1'b0}};
        stage2 <= {WIDTH{1'b0}};
        stage3 <= {WIDTH{1'b0}};
    end else begin
        stage1 <= d;
        stage2 <= stage1;
        stage3 <= stage2;
    end
end

assign q = (STAGES == 3) ? stage3 : stage2;

endmodule
