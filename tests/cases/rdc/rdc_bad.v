module rdc_clean (
    input        clk,
    input        rst_core_n,
    input        rst_link_n,
    input  [7:0] data,
    output [7:0] word
);

// the link reset reaches this core register only as a level through a synchronizer
wire      link_running;
reg [7:0] held;

rbc_sync u_link_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (rst_link_n),
    .q     (link_running)
);

always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
        held <= 8'd0;
    else
        held <= link_running ? data : 8'd0;
end

assign word = held;

endmodule

module rdc_bad (
    input        clk,
    input        rst_core_n,
    input        rst_link_n,
    input  [7:0] data,
    output [7:0] taken,
    output [7:0] flushed
);

wire      link_side_n = rst_core_n & rst_link_n;
reg [7:0] link_word;
reg [7:0] core_word;

always @(posedge clk or negedge link_side_n) begin
    if (!link_side_n)
        link_word <= 8'd0;
    else
        link_word <= data;
end

// the crossing: the link reset clears link_word between the edges at which core_word samples it
always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
        core_word <= 8'd0;
    else
        core_word <= link_word;
end

assign taken = core_word;

rdc_clean u_clean (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .data       (data),
    .word       (flushed)
);

endmodule
