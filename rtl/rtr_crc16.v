// Link word CRC-16

module rtr_crc16 (
    input  wire [148:0] data,
    output wire [15:0]  crc
);

    localparam [15:0] POLY = 16'h1021;
    localparam [15:0] SEED = 16'hFFFF;

    // One shift of the register with a zero input bit
    function [15:0] shift_zero;
        input [15:0] value;
        begin
            shift_zero = {value[14:0], 1'b0} ^ (value[15] ? POLY : 16'h0000);
        end
    endfunction

    // Select the data bits that feed one CRC bit. A one at data[i] leaves
    // POLY in the register and is then shifted i more times.
    function [148:0] column_mask;
        input [3:0] crc_bit;
        integer i;
        reg [15:0] column;
        begin
            column = POLY;
            for (i = 0; i < 149; i = i + 1) begin
                column_mask[i] = column[crc_bit];
                column = shift_zero(column);
            end
        end
    endfunction

    // Shift the seed through all 149 positions
    function [15:0] seed_term;
        input integer length;
        integer i;
        reg [15:0] value;
        begin
            value = SEED;
            for (i = 0; i < length; i = i + 1) begin
                value = shift_zero(value);
            end
            seed_term = value;
        end
    endfunction

    localparam [15:0] SEED_TERM = seed_term(149);

    // Build each CRC bit as one balanced XOR tree
    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : tree
            localparam [3:0]   INDEX = b;
            localparam [148:0] MASK  = column_mask(INDEX);
            assign crc[b] = (^(data & MASK)) ^ SEED_TERM[b];
        end
    endgenerate

endmodule
