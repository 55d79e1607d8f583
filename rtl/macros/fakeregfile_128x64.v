// Two-port 128x64 register file model

module fakeregfile_128x64 (
    output reg  [63:0]  rdata_out,
    input  wire [6:0]   raddr_in,
    input  wire         ren_in,
    input  wire         rclk,
    input  wire [6:0]   waddr_in,
    input  wire [63:0]  wdata_in,
    input  wire [63:0]  wmask_in,
    input  wire         wen_in,
    input  wire         wclk
);

    reg [63:0] mem [0:128-1];

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Registered read; a read of the word being written returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
