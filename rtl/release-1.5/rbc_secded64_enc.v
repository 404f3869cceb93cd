module rbc_secded64_enc (
    input  [56:0] data,
    output [63:0] code
);

function [5:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
        data_position = 6'd0;
        count = 0;
        for (position = 1; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index)
                    data_position = position[5:0];
                count = count + 1;
            end
        end
    end
endfunction

function [56:0] check_cover;
    input [2:0] check_index;
    integer index;
    reg [5:0] position;
    begin
        for (index = 0; index < 57; index = index + 1) begin
            position = data_position(index);
            check_cover[index] = position[check_index];
        end
    end
endfunction

wire [5:0] check;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_check
        localparam [56:0] COVER = check_cover(bit_index);
        assign check[bit_index] = ^(data & COVER);
    end
endgenerate

assign code[56:0] = data;
assign code[62:57] = check;
assign code[63] = ^{check, data};

endmodule
