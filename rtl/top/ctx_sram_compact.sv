// Context SRAM of the derivative pea_array_compact: the 256 x 128 word is held
// in two fakeram_256x64 halves, bits 63:0 in u_low and bits 127:64 in u_high.
// Both halves share the clock, address, chip enable and write enable, so a read
// returns the whole word in the same cycle as the single fakeram_256x128 of
// pea_array, and the ports are those of rtl/top/ctx_sram.sv. The halves are
// 42 um tall against 84 um, which lowers the north strip of the floorplan
// (doc/specification.rst, section "Derivative pea_array_compact").
module ctx_sram (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x64 u_low (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[63:0]),
        .rd_out  (read_data[63:0])
    );

    fakeram_256x64 u_high (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data[127:64]),
        .rd_out  (read_data[127:64])
    );

endmodule
