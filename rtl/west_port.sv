// The west port buffers incoming beats and hands each one to an entry loader, the window or the
// configuration logic. A beat lands in the head register, or in a skid register behind it while
// the head is stalled, so west_ready can come from a flop. Codebook and shape beats take effect
// only between tiles, and the error pulses of every unit collect in the sticky error bits.
module west_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reset_stage_n,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         west_valid,
    output logic         west_ready,
    input  logic [1:0]   west_type,
    input  logic [127:0] west_data,

    output logic [1:0]   entry_valid,
    input  logic [1:0]   entry_ready,
    output logic [127:0] beat_data,

    input  logic         window_open,
    input  logic         tile_last_block,
    input  logic         tiles_idle,
    output logic [15:0]  window_write_enable,
    output logic         block_close,
    output logic         block_loaded,

    input  logic         status_pending,
    output logic         status_request,

    input  logic [1:0]   malformed_length,
    input  logic [1:0]   list_count_error,
    input  logic [1:0]   bank_overflow,
    input  logic [1:0]   position_overflow,

    output logic [119:0] codebook,
    output logic [7:0]   channels_minus_one,
    output logic [7:0]   blocks_minus_one,
    output logic [1:0][7:0] list_total,
    output logic [5:0]   error_bits
);

    localparam logic [1:0] TYPE_ACTIVATION = 2'd0;
    localparam logic [1:0] TYPE_ENTRY_G0 = 2'd1;
    localparam logic [1:0] TYPE_ENTRY_G1 = 2'd2;
    localparam logic [1:0] TYPE_CONFIG = 2'd3;

    localparam logic [7:0] OPCODE_CODEBOOK = 8'd1;
    localparam logic [7:0] OPCODE_SHAPE = 8'd2;
    localparam logic [7:0] OPCODE_STATUS = 8'd3;

    // Head and skid registers
    logic         head_valid;
    logic [1:0]   head_type;
    logic [127:0] head_data;
    logic         skid_valid;
    logic [1:0]   skid_type;
    logic [127:0] skid_data;

    logic         push;
    logic         pop;
    logic         head_load;
    logic         head_valid_next;
    logic [1:0]   head_type_next;
    logic [7:0]   head_opcode_next;
    logic         skid_valid_next;
    logic         head_status_next;

    assign push = west_valid & west_ready;
    assign head_load = ~head_valid | pop;

    always_comb begin
        head_valid_next = head_valid;
        head_type_next = head_type;
        head_opcode_next = head_data[7:0];
        skid_valid_next = skid_valid;
        if (head_load) begin
            if (skid_valid) begin
                head_valid_next = 1'b1;
                head_type_next = skid_type;
                head_opcode_next = skid_data[7:0];
                skid_valid_next = push;
            end else begin
                head_valid_next = push;
                head_type_next = west_type;
                head_opcode_next = west_data[7:0];
            end
        end else if (push) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_type <= skid_valid ? skid_type : west_type;
            head_data <= skid_valid ? skid_data : west_data;
        end
        if (~skid_valid | head_load) begin
            skid_type <= west_type;
            skid_data <= west_data;
        end
    end

    // The buffer samples raw rst_n, so a beat that moves at the first reset edge is dropped there.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // A status request that must wait would let the next beat into the skid register, and an
    // activation beat stuck there would miss the fixed read schedule. We therefore close the port
    // while such a request is at the head.
    assign head_status_next = head_valid_next & (head_type_next == TYPE_CONFIG) & (head_opcode_next == OPCODE_STATUS);

    always_ff @(posedge clk) begin
        west_ready <= rst_n & reset_stage_n & reset_n & ~skid_valid_next & ~(head_status_next & (status_pending | status_request));
    end

    // Beat decode
    logic       head_activation;
    logic       head_config;
    logic [1:0] head_entry;
    logic [7:0] opcode;
    logic       config_setting;
    logic       config_status;
    logic       config_unknown;

    assign head_activation = head_valid & (head_type == TYPE_ACTIVATION);
    assign head_config = head_valid & (head_type == TYPE_CONFIG);
    assign head_entry[0] = head_valid & (head_type == TYPE_ENTRY_G0);
    assign head_entry[1] = head_valid & (head_type == TYPE_ENTRY_G1);
    assign opcode = head_data[7:0];
    assign config_setting = head_config & ((opcode == OPCODE_CODEBOOK) | (opcode == OPCODE_SHAPE));
    assign config_status = head_config & (opcode == OPCODE_STATUS);
    assign config_unknown = head_config & ~config_setting & ~config_status;

    // Dispatch
    logic [3:0] beat_index;
    logic       in_tile;
    logic       first_beat;
    logic       take_activation;
    logic       config_dropped;
    logic       config_write;

    assign first_beat = beat_index == 4'd0;
    assign take_activation = head_activation & (~first_beat | (window_open & entry_ready[0] & entry_ready[1]));
    assign entry_valid = head_entry & entry_ready;
    assign config_dropped = config_setting & in_tile;
    assign config_write = config_setting & ~in_tile & tiles_idle;
    assign status_request = config_status & ~status_pending;
    assign pop = take_activation | (|entry_valid) | config_dropped | config_write | status_request | config_unknown;

    assign beat_data = head_data;
    assign block_close = take_activation & first_beat;
    assign block_loaded = take_activation & (beat_index == 4'd15);
    assign window_write_enable = take_activation ? (16'd1 << beat_index) : 16'd0;

    // Tile boundary tracking
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_index <= 4'd0;
            in_tile <= 1'b0;
        end else begin
            if (take_activation) begin
                beat_index <= beat_index + 4'd1;
            end
            if (block_loaded & tile_last_block) begin
                in_tile <= 1'b0;
            end else if (take_activation | (|entry_valid)) begin
                in_tile <= 1'b1;
            end
        end
    end

    // Codebook and shape
    logic codebook_write;
    logic shape_write;
    logic codebook_clock;
    logic shape_clock;

    assign codebook_write = config_write & (opcode == OPCODE_CODEBOOK);
    assign shape_write = config_write & (opcode == OPCODE_SHAPE);

    clock_gate u_codebook_gate (
        .clk         (clk),
        .enable      (codebook_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (codebook_clock)
    );

    clock_gate u_shape_gate (
        .clk         (clk),
        .enable      (shape_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (shape_clock)
    );

    always_ff @(posedge codebook_clock) begin
        if (!reset_n) begin
            codebook <= '0;
        end else begin
            codebook <= head_data[127:8];
        end
    end

    // The list counts of the two groups are registered with the shape, because the fetch's
    // next-address logic compares against them in the same cycle as the bank address setup.
    always_ff @(posedge shape_clock) begin
        if (!reset_n) begin
            channels_minus_one <= 8'd0;
            blocks_minus_one <= 8'd0;
            list_total[0] <= 8'd1;
            list_total[1] <= 8'd0;
        end else begin
            channels_minus_one <= head_data[15:8];
            blocks_minus_one <= head_data[23:16];
            list_total[0] <= {1'b0, head_data[15:9]} + 8'd1;
            list_total[1] <= {1'b0, head_data[15:9]} + {7'd0, head_data[8]};
        end
    end

    // Sticky errors
    logic [5:0] error_set;

    assign error_set[0] = config_dropped;
    assign error_set[1] = config_unknown;
    assign error_set[2] = |malformed_length;
    assign error_set[3] = |list_count_error;
    assign error_set[4] = |bank_overflow;
    assign error_set[5] = |position_overflow;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            error_bits <= 6'd0;
        end else begin
            error_bits <= error_bits | error_set;
        end
    end

endmodule
