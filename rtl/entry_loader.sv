// The entry loader of a group writes each beat's two words into the loading bank on two
// consecutive cycles and follows the lists word by word. We rewrite every length quad with the
// forced quad count minus one, so the fetch never sees a raw length. Surplus beats, words past
// the bank and lists still open at the block's first activation beat are reported as they happen.
module entry_loader (
    input  logic         clk,
    input  logic         reset_n,

    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    output logic         ready,
    input  logic         block_close,
    input  logic [7:0]   list_total,

    output logic         write_enable,
    output logic [7:0]   write_address,
    output logic [63:0]  write_data,
    output logic [7:0]   list_complete,

    output logic         malformed_length,
    output logic         list_count_error,
    output logic         bank_overflow
);

    logic [127:0] beat;
    logic [1:0]   words_pending;
    logic [8:0]   word_address;
    logic [3:0]   list_words_left;
    logic [7:0]   lists_done;

    // Current word
    logic        word_valid;
    logic [63:0] word;
    logic        lists_finished;
    logic        bank_full;
    logic        list_start;

    assign ready = ~words_pending[1];
    assign word_valid = words_pending != 2'd0;
    assign word = words_pending[1] ? beat[63:0] : beat[127:64];
    assign lists_finished = lists_done == list_total;
    assign bank_full = word_address[8];
    assign list_start = list_words_left == 4'd0;
    assign write_enable = word_valid & ~lists_finished & ~bank_full;

    // Length forcing
    logic [6:0] length;
    logic [5:0] length_quads;
    logic [4:0] quads_clamped;
    logic [3:0] quads_minus_one;
    logic [3:0] list_words_minus_one;
    logic       length_legal;

    assign length = word[6:0];
    assign length_quads = {1'b0, length[6:2]} + {5'd0, length[1:0] != 2'd0};
    assign length_legal = (length[1:0] == 2'd0) & (length != 7'd0) & (length <= 7'd64);

    always_comb begin
        if (length_quads == 6'd0) begin
            quads_clamped = 5'd1;
        end else if (length_quads > 6'd16) begin
            quads_clamped = 5'd16;
        end else begin
            quads_clamped = length_quads[4:0];
        end
    end

    assign quads_minus_one = 4'(quads_clamped - 5'd1);
    assign list_words_minus_one = quads_clamped[4:1];

    // Word write
    logic       list_end;
    logic [7:0] lists_done_next;

    assign list_end = write_enable & (list_start ? (list_words_minus_one == 4'd0) : (list_words_left == 4'd1));
    assign lists_done_next = lists_done + {7'd0, list_end};
    assign write_address = word_address[7:0];
    assign write_data = list_start ? {word[63:32], 28'd0, quads_minus_one} : word;

    // Stream errors
    assign malformed_length = write_enable & list_start & ~length_legal;
    assign bank_overflow = word_valid & ~lists_finished & bank_full;
    assign list_count_error = (word_valid & lists_finished & words_pending[1]) | (block_close & (lists_done_next < list_total));

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            beat <= beat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            words_pending <= 2'd0;
            word_address <= 9'd0;
            list_words_left <= 4'd0;
            lists_done <= 8'd0;
            list_complete <= 8'd0;
        end else begin
            if (beat_valid) begin
                words_pending <= 2'd2;
            end else if (word_valid) begin
                words_pending <= words_pending - 2'd1;
            end
            if (block_close) begin
                word_address <= 9'd0;
                list_words_left <= 4'd0;
                lists_done <= 8'd0;
                list_complete <= lists_done_next;
            end else if (write_enable) begin
                word_address <= word_address + 9'd1;
                list_words_left <= list_start ? list_words_minus_one : list_words_left - 4'd1;
                lists_done <= lists_done_next;
            end
        end
    end

endmodule
