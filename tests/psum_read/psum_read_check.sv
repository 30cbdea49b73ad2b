// Partial-sum read check, bound into the design by tests/psum_read/run.sh only
// It reaches inside the design, which sign-off's benches may not, so the bench file does not hold it.
// The bench starts it and reports its failures through dabih_spe_tb_pkg.

// Partial-sum read rule at the pins of one register-file macro
// A group may read a channel's partial sum only after an earlier block of the same tile wrote it,
// so never in a tile's first block (interface specification, Computation). Each word is read once
// after each write, so a read clears the word's flag and a write sets it. Reset leaves the flags
// alone, because the pipeline goes on for two edges after a reset edge. Only the partial-sum
// memories are built from this macro.
module psum_read_check (
    input logic       rclk,
    input logic       ren_in,
    input logic [6:0] raddr_in,
    input logic       wen_in,
    input logic [6:0] waddr_in
);

    bit [127:0] written = '0;

    always @(posedge rclk) begin
        if (dabih_spe_tb_pkg::psum_checking) begin
            if (ren_in) begin
                if (!written[raddr_in]) begin
                    dabih_spe_tb_pkg::psum_failures++;
                    if (dabih_spe_tb_pkg::psum_failures == 1) begin
                        dabih_spe_tb_pkg::psum_message = $sformatf(
                            "%m reads partial-sum word %0d, which no earlier block of the tile wrote", raddr_in);
                    end
                end
                written[raddr_in] = 1'b0;
            end
            if (wen_in) begin
                written[waddr_in] = 1'b1;
            end
        end
    end

endmodule

bind fakeregfile_128x64 psum_read_check u_psum_read_check (
    .rclk     (rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .wen_in   (wen_in),
    .waddr_in (waddr_in)
);
