// The entry fetch of a group reads the compute bank once per issue cycle from the block start, so
// a word with two quads is read twice and a missing list takes one read that delivers a zero quad.
// The read after a list's first quad always goes to the next address, and only one cycle later does
// the length quad in the word register tell us whether it was the list's second quad or the next
// list's first. On an issue hold we read the held quad again and restore the state it was read with.
module entry_fetch (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        block_start,
    input  logic        bank,
    input  logic [7:0]  list_total,
    input  logic [7:0]  list_complete,
    input  logic        first_block,
    input  logic        last_block,

    output logic        read_enable,
    output logic        read_bank,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data,

    input  logic        issue_hold,

    output logic        fetch_valid,
    output logic [31:0] fetch_quad,
    output logic        fetch_first,
    output logic        fetch_last,
    output logic        fetch_block_end,
    output logic [6:0]  fetch_channel,
    output logic        fetch_first_block,
    output logic        fetch_last_block
);

    // Read stage, the read sampled by the bank at the last edge
    logic       read_valid_q;
    logic       read_provisional_q;
    logic       read_missing_q;
    logic [7:0] read_address_q;
    logic [6:0] read_channel_q;
    logic [3:0] read_index_q;

    // Word stage
    logic        word_valid_q;
    logic        word_first_q;
    logic        word_last_q;
    logic        word_missing_q;
    logic        word_final_channel_q;
    logic [7:0]  word_address_q;
    logic [6:0]  word_channel_q;
    logic [3:0]  word_index_q;
    logic [63:0] word_q;
    logic [3:0]  list_quads_q;

    // Issue stage copy for the replay
    logic       held_missing_q;
    logic [7:0] held_address_q;
    logic [6:0] held_channel_q;
    logic [3:0] held_index_q;

    // Quad count of the current list
    logic [3:0] quads_minus_one;

    assign quads_minus_one = (word_valid_q & word_first_q & ~word_missing_q) ? word_q[3:0] : list_quads_q;

    // Resolve the read stage
    logic [7:0] next_channel;
    logic       skip;
    logic       current_valid;
    logic       current_missing;
    logic [6:0] current_channel;
    logic [3:0] current_index;
    logic       current_first;
    logic       current_last;

    assign next_channel = {1'b0, read_channel_q} + 8'd1;
    assign skip = read_provisional_q & (quads_minus_one == 4'd0);
    assign current_valid = read_valid_q & ~(skip & (next_channel >= list_total));
    assign current_missing = read_missing_q | (skip & (next_channel >= list_complete));
    assign current_channel = skip ? next_channel[6:0] : read_channel_q;
    assign current_index = skip ? 4'd0 : read_index_q;
    assign current_first = current_missing | (current_index == 4'd0);
    assign current_last = current_missing | ((current_index != 4'd0) & (current_index == quads_minus_one));

    // Next read
    logic [7:0] following_channel;
    logic       next_valid;
    logic       next_provisional;
    logic       next_missing;
    logic [7:0] next_address;
    logic [6:0] next_read_channel;
    logic [3:0] next_index;

    assign following_channel = {1'b0, current_channel} + 8'd1;

    always_comb begin
        next_valid = 1'b0;
        next_provisional = 1'b0;
        next_missing = 1'b0;
        next_address = read_address_q;
        next_read_channel = current_channel;
        next_index = 4'd0;
        if (!current_valid) begin
            next_valid = block_start & (list_total != 8'd0);
            next_missing = list_complete == 8'd0;
            next_address = 8'd0;
            next_read_channel = 7'd0;
        end else if (current_last) begin
            next_valid = following_channel < list_total;
            next_missing = following_channel >= list_complete;
            next_address = read_address_q + 8'd1;
            next_read_channel = following_channel[6:0];
        end else if (current_index == 4'd0) begin
            next_valid = 1'b1;
            next_provisional = 1'b1;
            next_address = read_address_q + 8'd1;
            next_index = 4'd1;
        end else begin
            next_valid = 1'b1;
            next_address = read_address_q + {7'd0, ~current_index[0]};
            next_index = current_index + 4'd1;
        end
    end

    // Bank port
    // The bank is enabled in every cycle in which the fetch may read, not only for the reads that
    // resolve as valid, because that resolution is the longest path into the macro's ce_in. The
    // word register takes only the valid reads, so the extra reads are never used.
    assign read_enable = issue_hold | block_start | read_valid_q;
    assign read_bank = bank;
    assign read_address = issue_hold ? held_address_q : next_address;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid_q <= 1'b0;
            read_provisional_q <= 1'b0;
            read_missing_q <= 1'b0;
            read_address_q <= 8'd0;
            read_channel_q <= 7'd0;
            read_index_q <= 4'd0;
        end else if (issue_hold) begin
            read_valid_q <= 1'b1;
            read_provisional_q <= 1'b0;
            read_missing_q <= held_missing_q;
            read_address_q <= held_address_q;
            read_channel_q <= held_channel_q;
            read_index_q <= held_index_q;
        end else begin
            read_valid_q <= next_valid;
            read_provisional_q <= next_provisional;
            read_missing_q <= next_missing;
            read_address_q <= next_address;
            read_channel_q <= next_read_channel;
            read_index_q <= next_index;
        end
    end

    // Word register
    logic word_clock;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_valid_q & ~read_missing_q),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
        word_q <= read_data;
    end

    // The held quad is always a list's last, so its index restores the quad count.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_valid_q <= 1'b0;
            word_first_q <= 1'b0;
            word_last_q <= 1'b0;
            word_missing_q <= 1'b0;
            word_final_channel_q <= 1'b0;
            word_address_q <= 8'd0;
            word_channel_q <= 7'd0;
            word_index_q <= 4'd0;
            list_quads_q <= 4'd0;
        end else begin
            word_valid_q <= current_valid & ~issue_hold;
            word_first_q <= current_first;
            word_last_q <= current_last;
            word_missing_q <= current_missing;
            word_final_channel_q <= {1'b0, current_channel} == list_total - 8'd1;
            word_address_q <= read_address_q;
            word_channel_q <= current_channel;
            word_index_q <= current_index;
            list_quads_q <= issue_hold ? held_index_q : quads_minus_one;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_missing_q <= 1'b0;
            held_address_q <= 8'd0;
            held_channel_q <= 7'd0;
            held_index_q <= 4'd0;
        end else begin
            held_missing_q <= word_missing_q;
            held_address_q <= word_address_q;
            held_channel_q <= word_channel_q;
            held_index_q <= word_index_q;
        end
    end

    // Word stage outputs
    logic word_upper;

    assign word_upper = ~word_index_q[0];
    assign fetch_valid = word_valid_q;
    assign fetch_quad = word_missing_q ? 32'd0 : (word_upper ? word_q[63:32] : word_q[31:0]);
    assign fetch_first = word_first_q;
    assign fetch_last = word_missing_q | (word_first_q ? (word_q[3:0] == 4'd0) : word_last_q);
    assign fetch_block_end = fetch_last & word_final_channel_q;
    assign fetch_channel = word_channel_q;
    assign fetch_first_block = first_block;
    assign fetch_last_block = last_block;

endmodule
