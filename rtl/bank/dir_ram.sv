// Directory RAM wrapper

module dir_ram (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data,

    // MBIST access
    input  logic         mbist_select,
    input  logic         mbist_read,
    input  logic         mbist_write,
    input  logic [7:0]   mbist_address,
    input  logic [127:0] mbist_write_data
);

    logic         macro_enable;
    logic         macro_write;
    logic [7:0]   macro_address;
    logic [127:0] macro_data;

    // Hand the port to MBIST when selected
    assign macro_enable  = mbist_select ? mbist_read || mbist_write : chip_enable;
    assign macro_write   = mbist_select ? mbist_write : write_enable;
    assign macro_address = mbist_select ? mbist_address : address;
    assign macro_data    = mbist_select ? mbist_write_data : write_data;

    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule
