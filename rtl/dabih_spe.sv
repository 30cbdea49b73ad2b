// Dabih-SPE, sparse-weight decoder and INT8 MAC engine
module dabih_spe #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         west_valid,
    output logic         west_ready,
    input  logic [1:0]   west_type,
    input  logic [127:0] west_data,

    output logic         east_valid,
    input  logic         east_ready,
    output logic         east_type,
    output logic [127:0] east_data,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Reset pipeline
    logic reset_stage_n;
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_stage_n <= rst_n;
        reset_n <= reset_stage_n;
    end

    // Scan chains are stitched in the layout.
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;
    assign scan_out = 8'd0;

    // West port and configuration
    logic [1:0]   entry_valid;
    logic [1:0]   entry_ready;
    logic [127:0] beat_data;
    logic         window_open;
    logic         tile_last_block;
    logic         tiles_idle;
    logic [15:0]  window_write_enable;
    logic         block_close;
    logic         block_loaded;
    logic         status_pending;
    logic         status_request;
    logic [1:0]   malformed_length;
    logic [1:0]   list_count_error;
    logic [1:0]   bank_overflow;
    logic [1:0]   position_error;
    logic [119:0] codebook;
    logic [7:0]   channels_minus_one;
    logic [1:0][7:0] list_total;
    logic [7:0]   blocks_minus_one;
    logic [5:0]   error_bits;

    west_port u_west_port (
        .clk                 (clk),
        .rst_n               (rst_n),
        .reset_stage_n       (reset_stage_n),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .west_valid          (west_valid),
        .west_ready          (west_ready),
        .west_type           (west_type),
        .west_data           (west_data),
        .entry_valid         (entry_valid),
        .entry_ready         (entry_ready),
        .beat_data           (beat_data),
        .window_open         (window_open),
        .tile_last_block     (tile_last_block),
        .tiles_idle          (tiles_idle),
        .window_write_enable (window_write_enable),
        .block_close         (block_close),
        .block_loaded        (block_loaded),
        .status_pending      (status_pending),
        .status_request      (status_request),
        .malformed_length    (malformed_length),
        .list_count_error    (list_count_error),
        .bank_overflow       (bank_overflow),
        .position_overflow   (position_error),
        .codebook            (codebook),
        .channels_minus_one  (channels_minus_one),
        .blocks_minus_one    (blocks_minus_one),
        .list_total          (list_total),
        .error_bits          (error_bits)
    );


    // Block sequencing
    logic [1:0] load_bank;
    logic [1:0] compute_bank;
    logic       block_start;
    logic       compute_first_block;
    logic       compute_last_block;
    logic [1:0] issue_valid;
    logic [1:0] issue_last;
    logic [1:0] issue_block_end;
    logic [1:0] issue_last_block;
    logic [1:0] issue_hold;
    logic       marker_left;

    tile_sequencer u_tile_sequencer (
        .clk                 (clk),
        .reset_n             (reset_n),
        .channels_minus_one  (channels_minus_one),
        .blocks_minus_one    (blocks_minus_one),
        .block_close         (block_close),
        .block_loaded        (block_loaded),
        .window_open         (window_open),
        .tile_last_block     (tile_last_block),
        .tiles_idle          (tiles_idle),
        .load_bank           (load_bank),
        .compute_bank        (compute_bank),
        .block_start         (block_start),
        .compute_first_block (compute_first_block),
        .compute_last_block  (compute_last_block),
        .issue_valid         (issue_valid),
        .issue_block_end     (issue_block_end),
        .issue_hold          (issue_hold),
        .marker_left         (marker_left)
    );

    // Group pipelines
    logic [1:0]             bank_write_enable;
    logic [1:0][7:0]        bank_write_address;
    logic [1:0][63:0]       bank_write_data;
    logic [1:0]             bank_read_enable;
    logic [1:0]             bank_read_bank;
    logic [1:0][7:0]        bank_read_address;
    logic [1:0][63:0]       bank_read_data;
    logic [1:0]             index_valid;
    logic [1:0][LANES*24-1:0] lane_index;
    logic [1:0][LANES*8-1:0]  centroid;
    logic [2*LANES*32-1:0]  activation;
    logic [1:0][LANES*64-1:0] products;
    logic [1:0]             psum_read_enable;
    logic [1:0][6:0]        psum_read_address;
    logic [1:0][127:0]      psum_read_data;
    logic [1:0]             psum_write_enable;
    logic [1:0][6:0]        psum_write_address;
    logic [1:0][127:0]      psum_write_data;
    logic [1:0]             sum_valid;
    logic [1:0][127:0]      sum_data;

    for (genvar g = 0; g < 2; g++) begin : gen_group
        logic [7:0]  list_complete;
        logic        fetch_valid;
        logic [31:0] fetch_quad;
        logic        fetch_first;
        logic        fetch_last;
        logic        fetch_block_end;
        logic [6:0]  fetch_channel;
        logic        fetch_first_block;
        logic        fetch_last_block;
        logic        unused_issue_first_block;
        logic [6:0]  unused_issue_channel;
        logic        index_first;
        logic        index_last;
        logic        index_first_block;
        logic        index_last_block;
        logic [6:0]  index_channel;

        entry_loader u_entry_loader (
            .clk              (clk),
            .reset_n          (reset_n),
            .beat_valid       (entry_valid[g]),
            .beat_data        (beat_data),
            .ready            (entry_ready[g]),
            .block_close      (block_close),
            .list_total       (list_total[g]),
            .write_enable     (bank_write_enable[g]),
            .write_address    (bank_write_address[g]),
            .write_data       (bank_write_data[g]),
            .list_complete    (list_complete),
            .malformed_length (malformed_length[g]),
            .list_count_error (list_count_error[g]),
            .bank_overflow    (bank_overflow[g])
        );

        entry_fetch u_entry_fetch (
            .clk               (clk),
            .reset_n           (reset_n),
            .scan_en           (scan_en),
            .block_start       (block_start),
            .bank              (compute_bank[g]),
            .list_total        (list_total[g]),
            .list_complete     (list_complete),
            .first_block       (compute_first_block),
            .last_block        (compute_last_block),
            .read_enable       (bank_read_enable[g]),
            .read_bank         (bank_read_bank[g]),
            .read_address      (bank_read_address[g]),
            .read_data         (bank_read_data[g]),
            .issue_hold        (issue_hold[g]),
            .fetch_valid       (fetch_valid),
            .fetch_quad        (fetch_quad),
            .fetch_first       (fetch_first),
            .fetch_last        (fetch_last),
            .fetch_block_end   (fetch_block_end),
            .fetch_channel     (fetch_channel),
            .fetch_first_block (fetch_first_block),
            .fetch_last_block  (fetch_last_block)
        );

        run_length_expander #(
            .LANES (LANES)
        ) u_run_length_expander (
            .clk               (clk),
            .reset_n           (reset_n),
            .scan_en           (scan_en),
            .fetch_valid       (fetch_valid),
            .fetch_quad        (fetch_quad),
            .fetch_first       (fetch_first),
            .fetch_last        (fetch_last),
            .fetch_block_end   (fetch_block_end),
            .fetch_channel     (fetch_channel),
            .fetch_first_block (fetch_first_block),
            .fetch_last_block  (fetch_last_block),
            .codebook          (codebook),
            .issue_valid       (issue_valid[g]),
            .issue_last        (issue_last[g]),
            .issue_block_end   (issue_block_end[g]),
            .issue_first_block (unused_issue_first_block),
            .issue_last_block  (issue_last_block[g]),
            .issue_channel     (unused_issue_channel),
            .issue_hold        (issue_hold[g]),
            .index_valid       (index_valid[g]),
            .lane_index        (lane_index[g]),
            .centroid          (centroid[g]),
            .index_first       (index_first),
            .index_last        (index_last),
            .index_first_block (index_first_block),
            .index_last_block  (index_last_block),
            .index_channel     (index_channel),
            .position_error    (position_error[g])
        );

        for (genvar l = 0; l < LANES; l++) begin : gen_lane
            mac_lane u_mac_lane (
                .clk        (clk),
                .reset_n    (reset_n),
                .scan_en    (scan_en),
                .enable     (index_valid[g]),
                .activation (activation[(g*LANES+l)*32 +: 32]),
                .centroid   (centroid[g][l*8 +: 8]),
                .products   (products[g][l*64 +: 64])
            );
        end

        group_accumulator #(
            .LANES (LANES)
        ) u_group_accumulator (
            .clk                (clk),
            .reset_n            (reset_n),
            .scan_en            (scan_en),
            .index_valid        (index_valid[g]),
            .index_first        (index_first),
            .index_last         (index_last),
            .index_first_block  (index_first_block),
            .index_last_block   (index_last_block),
            .index_channel      (index_channel),
            .products           (products[g]),
            .psum_read_enable   (psum_read_enable[g]),
            .psum_read_address  (psum_read_address[g]),
            .psum_read_data     (psum_read_data[g]),
            .psum_write_enable  (psum_write_enable[g]),
            .psum_write_address (psum_write_address[g]),
            .psum_write_data    (psum_write_data[g]),
            .sum_valid          (sum_valid[g]),
            .sum_data           (sum_data[g])
        );
    end

    // Activation window and lane gathers
    window_regfile #(
        .LANES (LANES)
    ) u_window_regfile (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (window_write_enable),
        .write_data    (beat_data),
        .gather_enable (index_valid),
        .lane_index    (lane_index),
        .activation    (activation)
    );

    // Memories
    entry_ram u_entry_ram (
        .clk           (clk),
        .write_enable  (bank_write_enable),
        .write_bank    (load_bank),
        .write_address (bank_write_address),
        .write_data    (bank_write_data),
        .read_enable   (bank_read_enable),
        .read_bank     (bank_read_bank),
        .read_address  (bank_read_address),
        .read_data     (bank_read_data)
    );

    psum_ram u_psum_ram (
        .clk           (clk),
        .read_enable   (psum_read_enable),
        .read_address  (psum_read_address),
        .read_data     (psum_read_data),
        .write_enable  (psum_write_enable),
        .write_address (psum_write_address),
        .write_data    (psum_write_data)
    );

    // East port
    east_port u_east_port (
        .clk                (clk),
        .rst_n              (rst_n),
        .reset_stage_n      (reset_stage_n),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .east_valid         (east_valid),
        .east_ready         (east_ready),
        .east_type          (east_type),
        .east_data          (east_data),
        .issue_valid        (issue_valid),
        .issue_last         (issue_last),
        .issue_last_block   (issue_last_block),
        .issue_hold         (issue_hold),
        .sum_valid          (sum_valid),
        .sum_data           (sum_data),
        .status_request     (status_request),
        .status_pending     (status_pending),
        .error_bits         (error_bits),
        .channels_minus_one (channels_minus_one),
        .blocks_minus_one   (blocks_minus_one),
        .marker_left        (marker_left)
    );

endmodule
