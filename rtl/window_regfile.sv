// Activation window of 64 positions by four pixels, and the lane gathers that read it.
// A beat writes one row group of four positions behind its own clock gate. Each lane
// selects one position for all four pixels, with the index copy of each pixel band
// driving only that band's eight slices.
module window_regfile #(
    parameter int LANES = 4
) (
    input  logic                      clk,
    input  logic                      scan_en,

    input  logic [15:0]               write_enable,
    input  logic [127:0]              write_data,

    input  logic [1:0]                gather_enable,
    input  logic [2*LANES*4*6-1:0]    lane_index,
    output logic [2*LANES*32-1:0]     activation
);

    // Every row group writes its own four rows on its own gated clock, so the drivers of
    // window_q never overlap although Verilator sees several clocked blocks.
    /* verilator lint_off MULTIDRIVEN */
    logic [63:0][31:0] window_q;
    /* verilator lint_on MULTIDRIVEN */

    // Row groups
    for (genvar row = 0; row < 16; row++) begin : gen_row
        logic row_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable[row]),
            .test_enable (scan_en),
            .gated_clk   (row_clock)
        );

        always_ff @(posedge row_clock) begin
            window_q[4*row +: 4] <= write_data;
        end
    end

    // Lane gathers, group g lane l at k = g*LANES+l
    for (genvar k = 0; k < 2*LANES; k++) begin : gen_lane
        gather u_gather (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (gather_enable[k/LANES]),
            .window     (window_q),
            .index      (lane_index[k*24 +: 24]),
            .activation (activation[k*32 +: 32])
        );
    end

endmodule
