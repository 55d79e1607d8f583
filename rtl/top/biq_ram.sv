// Snoop queue memory

module biq_ram (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        mbist_select,
    input  logic        mbist_write,
    input  logic        mbist_read,
    input  logic [6:0]  mbist_address,
    input  logic [63:0] mbist_write_data
);

    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        macro_read_enable;
    logic [6:0]  macro_read_address;

    // Hand the ports to the test engine
    assign macro_write_enable  = mbist_select ? mbist_write      : write_enable;
    assign macro_write_address = mbist_select ? mbist_address    : write_address;
    assign macro_write_data    = mbist_select ? mbist_write_data : write_data;
    assign macro_read_enable   = mbist_select ? mbist_read       : read_enable;
    assign macro_read_address  = mbist_select ? mbist_address    : read_address;

    fakeregfile_128x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (macro_read_address),
        .ren_in    (macro_read_enable),
        .rclk      (clk),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (macro_write_enable),
        .wclk      (clk)
    );

endmodule
