// Sums one group's lane products per pixel and accumulates them over a channel's quads.
// The first quad of a channel restarts the accumulator. After the last quad we add the
// partial sum read back from the macro, or zero in the first block of a tile, and either
// write the result back or, in the last block, offer it to the east port.
module group_accumulator #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    input  logic                  index_valid,
    input  logic                  index_first,
    input  logic                  index_last,
    input  logic                  index_first_block,
    input  logic                  index_last_block,
    input  logic [6:0]            index_channel,

    input  logic [LANES*64-1:0]   products,

    output logic                  psum_read_enable,
    output logic [6:0]            psum_read_address,
    input  logic [127:0]          psum_read_data,

    output logic                  psum_write_enable,
    output logic [6:0]            psum_write_address,
    output logic [127:0]          psum_write_data,

    output logic                  sum_valid,
    output logic [127:0]          sum_data
);

    localparam int LaneSumWidth = (LANES <= 4) ? 18 : 19;

    // Flags to the product stage
    logic        gather_valid_q;
    logic        product_valid_q;
    logic [10:0] gather_tag_q;
    logic [10:0] product_tag_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            gather_valid_q <= 1'b0;
            product_valid_q <= 1'b0;
        end else begin
            gather_valid_q <= index_valid;
            product_valid_q <= gather_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        gather_tag_q <= {index_first, index_last, index_first_block, index_last_block, index_channel};
        product_tag_q <= gather_tag_q;
    end

    // Stage flags
    logic       lane_sum_valid_q;
    logic       lane_sum_first_q;
    logic       lane_sum_last_q;
    logic       lane_sum_first_block_q;
    logic       lane_sum_last_block_q;
    logic [6:0] lane_sum_channel_q;
    logic       channel_done_q;
    logic       done_first_block_q;
    logic       done_last_block_q;
    logic [6:0] done_channel_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_sum_valid_q <= 1'b0;
            channel_done_q <= 1'b0;
            psum_write_enable <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            lane_sum_valid_q <= product_valid_q;
            channel_done_q <= lane_sum_valid_q & lane_sum_last_q;
            psum_write_enable <= channel_done_q & ~done_last_block_q;
            sum_valid <= channel_done_q & done_last_block_q;
        end
    end

    always_ff @(posedge clk) begin
        {lane_sum_first_q, lane_sum_last_q, lane_sum_first_block_q, lane_sum_last_block_q, lane_sum_channel_q} <= product_tag_q;
        done_first_block_q <= lane_sum_first_block_q;
        done_last_block_q <= lane_sum_last_block_q;
        done_channel_q <= lane_sum_channel_q;
        psum_write_address <= done_channel_q;
    end

    // Partial-sum read
    assign psum_read_enable = lane_sum_valid_q & lane_sum_last_q & ~lane_sum_first_block_q;
    assign psum_read_address = lane_sum_channel_q;

    // Stage clock gates
    logic lane_sum_clock;
    logic accumulator_clock;
    logic update_clock;

    clock_gate u_lane_sum_gate (
        .clk         (clk),
        .enable      (product_valid_q),
        .test_enable (scan_en),
        .gated_clk   (lane_sum_clock)
    );

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (lane_sum_valid_q),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clock)
    );

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (channel_done_q),
        .test_enable (scan_en),
        .gated_clk   (update_clock)
    );

    // Pixel datapaths
    for (genvar p = 0; p < 4; p++) begin : gen_pixel
        logic [15:0]             product;
        logic [LaneSumWidth-1:0] lane_total;
        logic [LaneSumWidth-1:0] lane_sum_q;
        logic [31:0]             accumulator_q;
        logic [31:0]             update_q;

        always_comb begin
            lane_total = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                product = products[lane*64+16*p +: 16];
                lane_total = lane_total + {{(LaneSumWidth-16){product[15]}}, product};
            end
        end

        always_ff @(posedge lane_sum_clock) begin
            lane_sum_q <= lane_total;
        end

        always_ff @(posedge accumulator_clock) begin
            accumulator_q <= (lane_sum_first_q ? 32'd0 : accumulator_q) + {{(32-LaneSumWidth){lane_sum_q[LaneSumWidth-1]}}, lane_sum_q};
        end

        always_ff @(posedge update_clock) begin
            update_q <= accumulator_q + (done_first_block_q ? 32'd0 : psum_read_data[32*p +: 32]);
        end

        assign psum_write_data[32*p +: 32] = update_q;
        assign sum_data[32*p +: 32] = update_q;
    end

endmodule
