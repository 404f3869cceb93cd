module rbc_secded72_dec (
    input  [71:0] code,
    output [63:0] data,
    output        single,
    // verilator lint_off SYMRSVDWORD
    output        double
    // verilator lint_on SYMRSVDWORD
);

function [6:0] data_position;
    input integer index;
    integer position;
    integer count;
    begin
        data_position = 7'd0;
        count = 0;
        for (position = 1; position < 128; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index)
                    data_position = position[6:0];
                count = count + 1;
            end
        end
    end
endfunction

function [63:0] check_cover;
    input [2:0] check_index;
    integer index;
    reg [6:0] position;
    begin
        for (index = 0; index < 64; index = index + 1) begin
            position = data_position(index);
            check_cover[index] = position[check_index];
        end
    end
endfunction

wire [63:0] received_data = code[63:0];
wire [6:0]  received_check = code[70:64];
wire [6:0]  syndrome;
wire        odd_parity = ^code;

genvar bit_index;
generate
    // syndrome
    for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_syndrome
        localparam [63:0] COVER = check_cover(bit_index);
        assign syndrome[bit_index] = received_check[bit_index] ^ (^(received_data & COVER));
    end

    // correction
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : g_correct
        localparam [6:0] POSITION = data_position(bit_index);
        assign data[bit_index] = received_data[bit_index] ^ (odd_parity & (syndrome == POSITION));
    end
endgenerate

assign single = odd_parity;
assign double = ~odd_parity & (|syndrome);

endmodule
