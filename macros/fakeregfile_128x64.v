// Simulation model of the ASAP7 fakeregfile_128x64, with the pins of its LEF view
module fakeregfile_128x64 (
    rclk,
    wclk,
    raddr_in,
    ren_in,
    rdata_out,
    waddr_in,
    wen_in,
    wdata_in,
    wmask_in
);

    input             rclk;
    input             wclk;
    input      [6:0]  raddr_in;
    input             ren_in;
    output reg [63:0] rdata_out;
    input      [6:0]  waddr_in;
    input             wen_in;
    input      [63:0] wdata_in;
    input      [63:0] wmask_in;

    reg [63:0] mem [0:127];

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
