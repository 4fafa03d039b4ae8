// Single-port SRAM, 256 x 128, on two 256 x 64 macros

module rtr_sram_256x128 (
    input  wire         clk,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    // low half, bits 63 to 0
    rtr_sram_256x64 low (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[63:0]),
        .read_data    (read_data[63:0])
    );

    // high half, bits 127 to 64
    rtr_sram_256x64 high (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[127:64]),
        .read_data    (read_data[127:64])
    );

endmodule
