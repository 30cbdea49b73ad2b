// Partial-sum memories, two register-file macros per group, half h holding pixels 2h and 2h+1
module psum_ram (
    input  logic              clk,

    input  logic [1:0]        read_enable,
    input  logic [1:0][6:0]   read_address,
    output logic [1:0][127:0] read_data,

    input  logic [1:0]        write_enable,
    input  logic [1:0][6:0]   write_address,
    input  logic [1:0][127:0] write_data
);

    // A channel's sum is written in one block and read in the next, never at the same edge.
    fakeregfile_128x64 u_psum_g0_h0 (
        .rclk      (clk),
        .ren_in    (read_enable[0]),
        .raddr_in  (read_address[0]),
        .rdata_out (read_data[0][63:0]),
        .wclk      (clk),
        .wen_in    (write_enable[0]),
        .waddr_in  (write_address[0]),
        .wdata_in  (write_data[0][63:0]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_psum_g0_h1 (
        .rclk      (clk),
        .ren_in    (read_enable[0]),
        .raddr_in  (read_address[0]),
        .rdata_out (read_data[0][127:64]),
        .wclk      (clk),
        .wen_in    (write_enable[0]),
        .waddr_in  (write_address[0]),
        .wdata_in  (write_data[0][127:64]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_psum_g1_h0 (
        .rclk      (clk),
        .ren_in    (read_enable[1]),
        .raddr_in  (read_address[1]),
        .rdata_out (read_data[1][63:0]),
        .wclk      (clk),
        .wen_in    (write_enable[1]),
        .waddr_in  (write_address[1]),
        .wdata_in  (write_data[1][63:0]),
        .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_psum_g1_h1 (
        .rclk      (clk),
        .ren_in    (read_enable[1]),
        .raddr_in  (read_address[1]),
        .rdata_out (read_data[1][127:64]),
        .wclk      (clk),
        .wen_in    (write_enable[1]),
        .waddr_in  (write_address[1]),
        .wdata_in  (write_data[1][127:64]),
        .wmask_in  ({64{1'b1}})
    );

endmodule
