module rbc_secded64_dec (
    input  [63:0] code,
    output [56:0] data,
    output        single,
    // verilator lint_off SYMRSVDWORD
    output        double
    // verilator lint_on SYMRSVDWORD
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

wire [56:0] received_data = code[56:0];
wire [5:0]  received_check = code[62:57];
wire [5:0]  syndrome;
wire        odd_parity = ^code;

genvar bit_index;
generate
    // syndrome
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_syndrome
        localparam [56:0] COVER = check_cover(bit_index);
        assign syndrome[bit_index] = received_check[bit_index] ^ (^(received_data & COVER));
    end

    // correction
    for (bit_index = 0; bit_index < 57; bit_index = bit_index + 1) begin : g_correct
        localparam [5:0] POSITION = data_position(bit_index);
        assign data[bit_index] = received_data[bit_index] ^ (odd_parity & (syndrome == POSITION));
    end
endgenerate

assign single = odd_parity;
assign double = ~odd_parity & (|syndrome);

endmodule
