// Turns each quad of run-length entries into one window position and one centroid per lane.
// The issue register holds the four codes and the prefix offsets of the quad, so the running
// index loop at the next edge is only the channel-start select and a 6-bit add. Every lane
// index is registered four times, one copy per pixel band, because each copy drives the
// selects of eight slices. We keep an overflow flag per channel to report a coded entry at
// position 64 or beyond, whose product still uses the wrapped position.
module run_length_expander #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    input  logic                  fetch_valid,
    input  logic [31:0]           fetch_quad,
    input  logic                  fetch_first,
    input  logic                  fetch_last,
    input  logic                  fetch_block_end,
    input  logic [6:0]            fetch_channel,
    input  logic                  fetch_first_block,
    input  logic                  fetch_last_block,
    input  logic [119:0]          codebook,

    output logic                  issue_valid,
    output logic                  issue_last,
    output logic                  issue_block_end,
    output logic                  issue_first_block,
    output logic                  issue_last_block,
    output logic [6:0]            issue_channel,
    input  logic                  issue_hold,

    output logic                  index_valid,
    output logic [LANES*4*6-1:0]  lane_index,
    output logic [LANES*8-1:0]    centroid,
    output logic                  index_first,
    output logic                  index_last,
    output logic                  index_first_block,
    output logic                  index_last_block,
    output logic [6:0]            index_channel,
    output logic                  position_error
);

    // A quad carries exactly four entries, one per lane.
    if (LANES != 4) begin : gen_lanes_unsupported
        run_length_expander_needs_four_lanes u_lanes_check ();
    end

    // Lane offsets within the quad
    logic [5:0]            run_sum;
    logic [LANES-1:0][5:0] fetch_offset;

    always_comb begin
        run_sum = 6'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            run_sum = run_sum + {2'b00, fetch_quad[8*lane+4 +: 4]};
            fetch_offset[lane] = run_sum + 6'(lane);
        end
    end

    // Issue register
    logic                  issue_clock;
    logic [LANES-1:0][3:0] issue_code_q;
    logic [LANES-1:0][5:0] issue_offset_q;
    logic                  issue_first_q;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= fetch_valid & ~issue_hold;
        end
    end

    always_ff @(posedge issue_clock) begin
        for (int lane = 0; lane < LANES; lane++) begin
            issue_code_q[lane] <= fetch_quad[8*lane +: 4];
        end
        issue_offset_q <= fetch_offset;
        issue_first_q <= fetch_first;
        issue_last <= fetch_last;
        issue_block_end <= fetch_block_end;
        issue_first_block <= fetch_first_block;
        issue_last_block <= fetch_last_block;
        issue_channel <= fetch_channel;
    end

    // Running index
    logic       advance;
    logic [5:0] base_q;
    logic       overflow_q;
    logic [5:0] start_base;
    logic       start_overflow;
    logic [6:0] next_base;

    assign advance = issue_valid & ~issue_hold;
    assign start_base = issue_first_q ? 6'd0 : base_q;
    assign start_overflow = issue_first_q ? 1'b0 : overflow_q;
    assign next_base = {1'b0, start_base} + {1'b0, issue_offset_q[LANES-1]} + 7'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            base_q <= 6'd0;
            overflow_q <= 1'b0;
        end else if (advance) begin
            base_q <= next_base[5:0];
            overflow_q <= start_overflow | next_base[6];
        end
    end

    // Lane positions and centroids
    logic [LANES-1:0][6:0] position;
    logic [LANES-1:0]      late_entry;
    logic [127:0]          centroid_table;
    logic [LANES-1:0][7:0] lane_centroid;

    assign centroid_table = {codebook, 8'd0};

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_position
        assign position[lane] = {1'b0, start_base} + {1'b0, issue_offset_q[lane]};
        assign late_entry[lane] = (start_overflow | position[lane][6]) & (issue_code_q[lane] != 4'd0);
        assign lane_centroid[lane] = centroid_table[8*issue_code_q[lane] +: 8];
    end

    // Index register
    logic index_clock;

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (index_clock)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            index_valid <= 1'b0;
            position_error <= 1'b0;
        end else begin
            index_valid <= advance;
            position_error <= advance & (|late_entry);
        end
    end

    // Each band copy is marked keep, or synthesis merges the four equal registers back into
    // one that drives the selects of the whole window.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        for (genvar band = 0; band < 4; band++) begin : gen_band
            logic [5:0] index_q;

            (* keep *)
            always_ff @(posedge index_clock) begin
                index_q <= position[lane][5:0];
            end

            assign lane_index[(lane*4+band)*6 +: 6] = index_q;
        end
    end

    always_ff @(posedge index_clock) begin
        centroid <= lane_centroid;
        index_first <= issue_first_q;
        index_last <= issue_last;
        index_first_block <= issue_first_block;
        index_last_block <= issue_last_block;
        index_channel <= issue_channel;
    end

endmodule
