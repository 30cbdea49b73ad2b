// A group asks for an east slot when the last quad of a channel in a tile's last block is in its
// issue stage. Every granted slot turns into exactly one beat at the queue seven edges after that
// issue register was loaded, so the arbiter counts free places against all slots in flight.
// Markers and status packets are formed when their slot reaches the queue, and the output
// register takes the incoming beat directly when the queue is empty.
module east_port (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           reset_stage_n,
    input  logic           reset_n,
    input  logic           scan_en,

    output logic           east_valid,
    input  logic           east_ready,
    output logic           east_type,
    output logic [127:0]   east_data,

    input  logic [1:0]     issue_valid,
    input  logic [1:0]     issue_last,
    input  logic [1:0]     issue_last_block,
    output logic [1:0]     issue_hold,

    input  logic [1:0]     sum_valid,
    input  logic [255:0]   sum_data,

    input  logic           status_request,
    output logic           status_pending,
    input  logic [5:0]     error_bits,
    input  logic [7:0]     channels_minus_one,
    input  logic [7:0]     blocks_minus_one,

    output logic           marker_left
);

    localparam int QUEUE_DEPTH = 8;
    localparam int SLOT_STAGES = 6;

    // Committed places: queue, output register and slots in flight
    logic [3:0] committed;
    logic       room;

    assign room = committed < 4'(QUEUE_DEPTH + 1);

    // Marker state
    logic [1:0] marker_parts_minus_one;
    logic       marker_waiting;
    logic [1:0] marker_parts_left;
    logic [1:0] marker_part;

    assign marker_parts_minus_one = (channels_minus_one < 8'd120) ? 2'd0 : ((channels_minus_one < 8'd240) ? 2'd1 : 2'd2);

    // First slot stage
    logic       slot_sum_q;
    logic       slot_group_q;
    logic [7:0] beat_count;
    logic       last_sum_in_slot;

    assign last_sum_in_slot = slot_sum_q & (beat_count == channels_minus_one);

    // Slot arbiter
    logic [1:0] request;
    logic [1:0] grant;
    logic       sums_allowed;
    logic       last_group;
    logic       marker_grant;
    logic       status_grant;
    logic       any_grant;

    assign request = issue_valid & issue_last & issue_last_block;
    assign sums_allowed = room & ~marker_waiting & ~last_sum_in_slot;
    assign grant[0] = sums_allowed & request[0] & (~request[1] | last_group);
    assign grant[1] = sums_allowed & request[1] & (~request[0] | ~last_group);
    assign issue_hold = request & ~grant;
    assign marker_grant = room & (marker_parts_left != 2'd0);
    assign status_grant = room & status_pending & (grant == 2'b00) & ~marker_grant;
    assign any_grant = (grant != 2'b00) | marker_grant | status_grant;

    // The reset value of last_group lets group 0 win the first tie.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_group <= 1'b1;
            status_pending <= 1'b0;
        end else begin
            if (grant != 2'b00) begin
                last_group <= grant[1];
            end
            status_pending <= (status_pending & ~status_grant) | status_request;
        end
    end

    // Packet slots in flight
    logic [SLOT_STAGES:1]      packet_slot;
    logic [SLOT_STAGES:1]      marker_slot;
    logic [SLOT_STAGES:1]      final_slot;
    logic [SLOT_STAGES:1][1:0] part_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_sum_q <= 1'b0;
            slot_group_q <= 1'b0;
            packet_slot <= '0;
            marker_slot <= '0;
            final_slot <= '0;
            part_slot <= '0;
        end else begin
            slot_sum_q <= grant != 2'b00;
            slot_group_q <= grant[1];
            packet_slot <= {packet_slot[SLOT_STAGES-1:1], marker_grant | status_grant};
            marker_slot <= {marker_slot[SLOT_STAGES-1:1], marker_grant};
            final_slot <= {final_slot[SLOT_STAGES-1:1], marker_parts_left == 2'd1};
            part_slot <= {part_slot[SLOT_STAGES-1:1], marker_part};
        end
    end

    // Done marker bookkeeping
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_count <= 8'd0;
            marker_waiting <= 1'b0;
            marker_parts_left <= 2'd0;
            marker_part <= 2'd0;
        end else begin
            if (slot_sum_q) begin
                beat_count <= last_sum_in_slot ? 8'd0 : beat_count + 8'd1;
            end
            if (last_sum_in_slot) begin
                marker_waiting <= 1'b1;
                marker_parts_left <= marker_parts_minus_one + 2'd1;
                marker_part <= 2'd0;
            end else if (marker_grant) begin
                marker_parts_left <= marker_parts_left - 2'd1;
                marker_part <= marker_part + 2'd1;
            end
            if (packet_slot[SLOT_STAGES] & marker_slot[SLOT_STAGES] & final_slot[SLOT_STAGES]) begin
                marker_waiting <= 1'b0;
            end
        end
    end

    // Source group of every sum beat of the tile, in grant order. Bits at or past C are masked
    // when a marker is formed instead of being cleared between tiles.
    logic [255:0] beat_group;

    always_ff @(posedge clk) begin
        if (slot_sum_q) begin
            beat_group[beat_count] <= slot_group_q;
        end
    end

    // Packet formation
    logic [255:0] beat_mask;
    logic [359:0] marker_source;
    logic [119:0] marker_bits;
    logic [1:0]   arriving_part;
    logic [127:0] packet;

    always_comb begin
        for (int beat = 0; beat < 256; beat++) begin
            beat_mask[beat] = beat <= int'(channels_minus_one);
        end
    end

    assign marker_source = {104'd0, beat_group & beat_mask};
    assign arriving_part = part_slot[SLOT_STAGES];
    assign marker_bits = marker_source[120*arriving_part +: 120];

    always_comb begin
        if (marker_slot[SLOT_STAGES]) begin
            packet = {marker_bits, 2'd0, arriving_part, 4'd2};
        end else begin
            packet = {96'd0, blocks_minus_one, channels_minus_one, 2'd0, error_bits, 4'd0, 4'd1};
        end
    end

    // Incoming beat
    logic         incoming_valid;
    logic         incoming_type;
    logic [127:0] incoming_data;

    assign incoming_valid = packet_slot[SLOT_STAGES] | sum_valid[0] | sum_valid[1];
    assign incoming_type = packet_slot[SLOT_STAGES];
    assign incoming_data = packet_slot[SLOT_STAGES] ? packet : (sum_valid[1] ? sum_data[255:128] : sum_data[127:0]);

    // Queue storage. The incoming beat is written at the write pointer in every case, so that the
    // entry clock gates never wait for east_ready, and the pointer moves only if the beat stays.
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] queue_count;
    logic [QUEUE_DEPTH-1:0]         entry_type;
    logic [QUEUE_DEPTH-1:0][127:0]  entry_data;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
        logic         entry_clock;
        logic         type_q;
        logic [127:0] data_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (incoming_valid & (write_pointer == 3'(entry))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            type_q <= incoming_type;
            data_q <= incoming_data;
        end

        assign entry_type[entry] = type_q;
        assign entry_data[entry] = data_q;
    end

    // Queue pointers and output register
    logic queue_empty;
    logic output_load;
    logic leave;
    logic bypass;
    logic queue_push;
    logic queue_pop;

    assign queue_empty = queue_count == 4'd0;
    assign output_load = rst_n & (~east_valid | east_ready);
    assign leave = east_valid & east_ready;
    assign bypass = queue_empty & output_load;
    assign queue_push = incoming_valid & ~bypass;
    assign queue_pop = output_load & ~queue_empty;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queue_count <= 4'd0;
            committed <= 4'd0;
        end else begin
            if (queue_push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
            committed <= committed + {3'd0, any_grant} - {3'd0, leave};
        end
    end

    // east_valid and east_type sample raw rst_n and stay low until the reset pipeline releases.
    logic port_open;

    assign port_open = rst_n & reset_stage_n & reset_n;

    always_ff @(posedge clk) begin
        if (!port_open) begin
            east_valid <= 1'b0;
            east_type <= 1'b0;
        end else if (output_load) begin
            east_valid <= incoming_valid | ~queue_empty;
            east_type <= queue_empty ? incoming_type & incoming_valid : entry_type[read_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            east_data <= queue_empty ? incoming_data : entry_data[read_pointer];
        end
    end

    // Final marker part leaving the port
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            marker_left <= 1'b0;
        end else begin
            marker_left <= leave & east_type & east_data[1] & (east_data[5:4] == marker_parts_minus_one);
        end
    end

endmodule
