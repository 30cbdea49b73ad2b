// State shared between the bench and the checkers that it binds into the design
package dabih_spe_tb_pkg;
    bit psum_checking = 1'b0;
    int psum_failures = 0;
    string psum_message = "";
endpackage

// Self-checking top-level testbench, run from the case files of model/make_cases.py
module dabih_spe_tb;

    localparam int ITEMS = 32768;
    localparam int WORDS = 32768;
    localparam int QUEUE = 256;
    localparam int STALL_LIMIT = 8000;
    localparam int QUIET_CYCLES = 64;
    localparam int INITIAL_RESET = 3;

    localparam logic [3:0] KIND_BEAT = 4'd0;
    localparam logic [3:0] KIND_IDLE = 4'd1;
    localparam logic [3:0] KIND_DRAIN = 4'd2;
    localparam logic [3:0] KIND_RESET = 4'd3;
    localparam logic [3:0] KIND_RESUME = 4'd4;
    localparam logic [3:0] KIND_EAST = 4'd5;
    localparam logic [3:0] KIND_END = 4'd15;

    // Ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic west_valid = 1'b0;
    logic west_ready;
    logic [1:0] west_type = 2'd0;
    logic [127:0] west_data = '0;
    logic east_valid;
    logic east_ready = 1'b0;
    logic east_type;
    logic [127:0] east_data;
    logic [7:0] scan_out;

    dabih_spe dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .west_valid (west_valid),
        .west_ready (west_ready),
        .west_type  (west_type),
        .west_data  (west_data),
        .east_valid (east_valid),
        .east_ready (east_ready),
        .east_type  (east_type),
        .east_data  (east_data),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    // Case files
    logic [159:0] items [ITEMS];
    logic [127:0] expected [WORDS];
    string test;
    real period_ns;
    real high_ns;

    int tile_table;
    int status_table;
    int east_latency;
    longint ideal_cycles;
    longint nonzero_ideal_cycles;
    bit measure;
    bit reset_cases;
    longint cycle_limit;

    // Run state
    longint edge_number = 0;
    bit started = 1'b0;
    bit failed = 1'b0;
    bit passed = 1'b0;
    longint closed_until = -1;
    longint last_progress = 0;
    int quiet = 0;

    // West driver
    int item_index = 0;
    bit offering = 1'b0;
    int idle_left = 0;
    bit stream_done = 1'b0;
    int reset_delay = -1;
    int reset_length = 1;
    int reset_left = INITIAL_RESET;
    int reset_repeats = 0;
    int reset_gap = 0;
    int resume_index = -1;
    bit reset_offer = 1'b0;
    bit jump_pending = 1'b0;
    logic next_rst_n = 1'b0;
    logic next_west_valid = 1'b0;

    // East ready pattern
    int east_mode = 0;
    int east_rate = 0;
    int east_burst = 1;
    int low_left = 0;
    logic [31:0] random_state = 32'h1;
    logic next_east_ready = 1'b1;

    // Expected east beats
    int tile_queue [QUEUE];
    longint tile_a_edge [QUEUE];
    int tile_head = 0;
    int tile_count = 0;
    int status_queue [QUEUE];
    logic [7:0] status_must [QUEUE];
    int status_head = 0;
    int status_count = 0;

    // Tile being received
    logic [127:0] got_sums [256];
    longint got_load [256];
    logic [255:0] got_groups = '0;
    logic [256:0] reachable = 257'd1;
    int got_count = 0;
    int parts_seen = 0;
    int last_winner = 1;
    logic [7:0] errors_seen = 8'd0;

    // East monitor
    bit held = 1'b0;
    logic held_type = 1'b0;
    logic [127:0] held_data = '0;
    bit previous_valid = 1'b0;
    bit previous_moved = 1'b0;
    longint offer_start = 0;

    // Figures and counts
    longint first_west_edge = -1;
    longint last_east_edge = -1;
    int latency_min = 1 << 30;
    int latency_max = -1;
    int latency_count = 0;
    int tiles_checked = 0;
    int tiles_lost = 0;
    int statuses_checked = 0;
    int resets_done = 0;

    // Reset cases seen
    logic previous_rst_n = 1'b0;
    longint release_edge = -1;
    int low_edges = 0;
    bit counting = 1'b0;
    int reset_edges = 0;
    int minimum_resets = 0;
    int busy_resets = 0;
    int west_dropped = 0;
    int east_left = 0;
    int first_cycle_offers = 0;
    int back_to_back = 0;
    bit [3:1] gaps_seen = '0;

    task automatic fail(input string reason);
        if (!failed && !passed) begin
            $display("BENCH FAIL test=%s edge %0d: %s", test, edge_number, reason);
            failed = 1'b1;
            $finish;
        end
    endtask

    function automatic logic [127:0] word(input int index);
        return expected[index];
    endfunction

    function automatic int record_of(input int tile);
        logic [127:0] entry = word(tile_table + tile);
        return int'(entry[31:0]);
    endfunction

    function automatic int channels_of(input int tile);
        logic [127:0] header = word(record_of(tile));
        return int'(header[8:0]);
    endfunction

    function automatic bit due();
        return tile_count != 0 || status_count != 0;
    endfunction

    // Setup and clock
    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
            fail("no +test= given");
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            fail("no +period_ns= given");
        end
        if ($value$plusargs("reset_cycles=%d", reset_left) && reset_left < 1) begin
            fail("+reset_cycles= must be at least 1");
        end
        $readmemh({"tests/cases/", test, ".west.hex"}, items);
        $readmemh({"tests/cases/", test, ".expect.hex"}, expected);

        tile_table = int'(expected[1][31:0]);
        status_table = int'(expected[1][63:32]);
        east_latency = int'(expected[1][71:64]);
        ideal_cycles = longint'(expected[0][63:32]);
        nonzero_ideal_cycles = longint'(expected[0][95:64]);
        measure = expected[0][96];
        reset_cases = expected[0][97];
        cycle_limit = longint'(expected[0][127:104]);
        if (tile_table != 2 || cycle_limit == 0) begin
            fail({"case files of ", test, " are missing or unreadable"});
        end

        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    always @(negedge clk) begin
        rst_n <= next_rst_n;
        west_valid <= next_west_valid;
        if (offering) begin
            west_type <= items[item_index][129:128];
            west_data <= items[item_index][127:0];
        end
        east_ready <= next_east_ready;
    end

    // Every rising edge
    always @(posedge clk) begin
        bit reset_edge;
        bit east_move;
        bit west_move;

        edge_number++;
        reset_edge = !rst_n;
        east_move = started && east_valid && east_ready;
        west_move = started && west_valid && west_ready;

        if (started && !failed) begin
            check_outputs();
        end
        if (started && east_valid && (!previous_valid || previous_moved)) begin
            offer_start = edge_number;
        end
        if (east_move && !failed) begin
            take_east();
        end
        if (west_move && !failed) begin
            take_west(reset_edge);
        end
        if (east_move || west_move) begin
            last_progress = edge_number;
        end

        if (started) begin
            track_offer(east_move, reset_edge);
        end
        if (reset_edge && !started) begin
            $display("test=%s: east_data %032h at the first edge, reset held for %0d edges",
                     test, east_data, reset_left);
        end
        count_reset_cases(reset_edge, east_move, west_move);
        if (reset_edge) begin
            if (started) begin
                apply_reset();
            end
            closed_until = edge_number + 3;
            started = 1'b1;
        end

        if (edge_number > cycle_limit) begin
            fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end
        if (edge_number - last_progress > STALL_LIMIT && (due() || !stream_done)) begin
            fail($sformatf("watchdog: no beat moved for %0d cycles, %0d tiles and %0d status packets due",
                           STALL_LIMIT, tile_count, status_count));
        end

        if (!failed) begin
            plan();
            finish_when_quiet();
        end
    end

    // Partial-sum memory reads
    // The rule is checked at the pins of every register-file macro by tests/psum_read, which binds
    // its checker into each instance. Sign-off's benches may reach only the ports, so this bench
    // holds just the checker's start and its report: with no checker bound, the count stays zero.
    // Checking starts once the first reset has released the ports, since a random start state
    // may read before that.
    always @(posedge clk) begin
        dabih_spe_tb_pkg::psum_checking <= dabih_spe_tb_pkg::psum_checking || (started && edge_number > closed_until);
        if (dabih_spe_tb_pkg::psum_failures != 0 && !failed) begin
            fail(dabih_spe_tb_pkg::psum_message);
        end
    end

    // Port rules
    task automatic check_outputs();
        if (!east_valid && east_type) begin
            fail("east_type high while east_valid is low");
        end
        if (edge_number <= closed_until) begin
            if (west_ready) begin
                fail("west_ready high during reset or before its release");
            end
            if (east_valid) begin
                fail("east_valid high during reset or before its release");
            end
        end
        if (held && !(east_valid && east_type == held_type && east_data == held_data)) begin
            fail("east beat changed or withdrawn before it moved");
        end
        if (east_valid && !due()) begin
            fail($sformatf("east_valid high with nothing due (type %0d, data %032h)", east_type, east_data));
        end
    endtask

    // A beat is loaded one edge before it is first seen, and must then be held
    task automatic track_offer(input bit east_move, input bit reset_edge);
        previous_valid = east_valid && !reset_edge;
        previous_moved = east_move;
        held = east_valid && !east_ready && !reset_edge;
        held_type = east_type;
        held_data = east_data;
    endtask

    // West beat taken
    task automatic take_west(input bit reset_edge);
        logic [159:0] item = items[item_index];
        logic [23:0] arg = item[159:136];

        if (!offering || item[135:132] != KIND_BEAT) begin
            fail("west beat moved that the bench did not offer");
        end
        if (first_west_edge < 0) begin
            first_west_edge = edge_number;
        end
        if (!reset_edge) begin
            if (arg[0]) begin
                if (tile_count == QUEUE) begin
                    fail("bench tile queue full");
                end
                tile_queue[(tile_head + tile_count) % QUEUE] = int'(arg[23:2]);
                tile_a_edge[(tile_head + tile_count) % QUEUE] = edge_number;
                tile_count++;
            end
            if (arg[1]) begin
                if (status_count == QUEUE) begin
                    fail("bench status queue full");
                end
                status_queue[(status_head + status_count) % QUEUE] = int'(arg[23:2]);
                status_must[(status_head + status_count) % QUEUE] = errors_seen;
                status_count++;
            end
        end
        offering = 1'b0;
        item_index++;
    endtask

    // East beat taken
    task automatic take_east();
        last_east_edge = edge_number;
        if (!east_type) begin
            take_sum();
        end else if (east_data[3:0] == 4'd1) begin
            take_status();
        end else if (east_data[3:0] == 4'd2) begin
            take_marker();
        end else begin
            fail($sformatf("packet of unknown kind %0d: %032h", east_data[3:0], east_data));
        end
    endtask

    task automatic take_sum();
        int record;
        int channels;
        logic [256:0] next;

        if (tile_count == 0) begin
            fail($sformatf("sum beat with no tile due: %032h", east_data));
            return;
        end
        record = record_of(tile_queue[tile_head]);
        channels = channels_of(tile_queue[tile_head]);
        if (got_count == channels) begin
            fail($sformatf("tile %0d: more than %0d sum beats before its marker", tile_queue[tile_head], channels));
            return;
        end

        // Each group's beats must come in ascending channel order
        next = '0;
        for (int group0 = 0; group0 <= got_count; group0++) begin
            if (reachable[group0]) begin
                int group1 = got_count - group0;
                if (2 * group0 < channels && east_data == word(record + 1 + 2 * group0)) begin
                    next[group0 + 1] = 1'b1;
                end
                if (2 * group1 + 1 < channels && east_data == word(record + 2 + 2 * group1)) begin
                    next[group0] = 1'b1;
                end
            end
        end
        if (next == '0) begin
            fail($sformatf("tile %0d: sum beat %0d (%032h) is not the next channel of either group",
                           tile_queue[tile_head], got_count, east_data));
            return;
        end
        reachable = next;
        got_sums[got_count] = east_data;
        got_load[got_count] = offer_start - 1;
        got_count++;
    endtask

    task automatic take_status();
        int index;
        logic [127:0] entry;
        logic [7:0] must;
        logic [7:0] errors;

        if (status_count == 0) begin
            fail($sformatf("status packet with no request due: %032h", east_data));
            return;
        end
        index = status_queue[status_head];
        must = status_must[status_head];
        entry = word(status_table + index);
        errors = east_data[15:8];
        if (east_data[7:4] != 4'd0 || east_data[127:32] != '0) begin
            fail($sformatf("status %0d: bits outside the fields are set: %032h", index, east_data));
        end
        if (east_data[23:16] != entry[7:0] || east_data[31:24] != entry[15:8]) begin
            fail($sformatf("status %0d: shape C-1 = %0d, B-1 = %0d, expected %0d and %0d",
                           index, east_data[23:16], east_data[31:24], entry[7:0], entry[15:8]));
        end
        if ((errors & must) != must || (errors & ~entry[23:16]) != 8'd0) begin
            fail($sformatf("status %0d: error bits %06b, expected at least %06b and at most %06b",
                           index, errors, must, entry[23:16]));
        end
        status_head = (status_head + 1) % QUEUE;
        status_count--;
        statuses_checked++;
    endtask

    task automatic take_marker();
        int tile;
        int channels;
        int parts;

        if (tile_count == 0) begin
            fail($sformatf("marker with no tile due: %032h", east_data));
            return;
        end
        tile = tile_queue[tile_head];
        channels = channels_of(tile);
        parts = (channels + 119) / 120;
        if (got_count != channels) begin
            fail($sformatf("tile %0d: marker after %0d of %0d sum beats", tile, got_count, channels));
            return;
        end
        if (int'(east_data[7:4]) != parts_seen) begin
            fail($sformatf("tile %0d: marker part %0d where part %0d is due", tile, east_data[7:4], parts_seen));
            return;
        end
        for (int i = 0; i < 120; i++) begin
            int beat = 120 * parts_seen + i;
            if (beat < channels) begin
                got_groups[beat] = east_data[8 + i];
            end else if (east_data[8 + i]) begin
                fail($sformatf("tile %0d: marker bit set past the last beat: %032h", tile, east_data));
                return;
            end
        end
        parts_seen++;
        if (parts_seen == parts) begin
            finish_tile();
        end
    endtask

    // All marker parts are in: assign beats to channels and compare
    task automatic finish_tile();
        int tile = tile_queue[tile_head];
        int record = record_of(tile);
        logic [127:0] header = word(record);
        int channels = int'(header[8:0]);
        int order = record + channels + 1 + (last_winner == 1 ? 0 : 2);
        int timing = record + channels + 5;
        logic [255:0] predicted = {word(order + 1), word(order)};
        logic [255:0] mask = channels == 256 ? '1 : (256'd1 << channels) - 256'd1;
        int rank [2] = '{0, 0};

        if ($countones(got_groups) != channels / 2) begin
            fail($sformatf("tile %0d: marker gives %0d beats to group 1, expected %0d",
                           tile, $countones(got_groups), channels / 2));
            return;
        end
        for (int beat = 0; beat < channels; beat++) begin
            int group = int'(got_groups[beat]);
            int channel = 2 * rank[group] + group;
            logic [127:0] sums = word(record + 1 + channel);
            rank[group]++;
            if (got_sums[beat] != sums) begin
                fail($sformatf("tile %0d channel %0d: sums %032h, expected %032h", tile, channel, got_sums[beat], sums));
                return;
            end

            // Sum beats must leave exactly as the read schedule says while east_ready is high
            if (header[9]) begin
                logic [127:0] slot = word(timing + channel);
                int read = last_winner == 1 ? int'(slot[15:0]) : int'(slot[47:32]);
                bit uncontended = last_winner == 1 ? slot[16] : slot[48];
                int latency = int'(got_load[beat] - tile_a_edge[tile_head]) - read;
                if (latency != east_latency) begin
                    fail($sformatf("tile %0d channel %0d: loaded %0d cycles after its read, expected %0d",
                                   tile, channel, latency, east_latency));
                    return;
                end
                if (uncontended) begin
                    latency_min = latency < latency_min ? latency : latency_min;
                    latency_max = latency > latency_max ? latency : latency_max;
                    latency_count++;
                end
            end
        end
        if (header[9] && ((got_groups ^ predicted) & mask) != '0) begin
            fail($sformatf("tile %0d: groups left in the order %0h, expected %0h", tile, got_groups & mask, predicted & mask));
            return;
        end

        last_winner = int'(got_groups[channels - 1]);
        errors_seen = header[23:16];
        tiles_checked++;
        tile_head = (tile_head + 1) % QUEUE;
        tile_count--;
        clear_tile();
    endtask

    task automatic clear_tile();
        got_count = 0;
        parts_seen = 0;
        got_groups = '0;
        reachable = 257'd1;
    endtask

    // Reset cases: first edge k of each reset, and release edge m
    task automatic count_reset_cases(input bit reset_edge, input bit east_move, input bit west_move);
        if (reset_edge && previous_rst_n && started) begin
            counting = 1'b1;
            reset_edges++;
            if (due() || got_count != 0 || offering) begin
                busy_resets++;
            end
            if (west_move) begin
                west_dropped++;
            end
            if (east_move) begin
                east_left++;
            end
            if (release_edge >= 0 && edge_number - release_edge <= 3) begin
                back_to_back++;
                gaps_seen[edge_number - release_edge] = 1'b1;
            end
        end
        if (!reset_edge && !previous_rst_n && counting) begin
            release_edge = edge_number;
            if (low_edges == 1) begin
                minimum_resets++;
            end
            if (west_valid) begin
                first_cycle_offers++;
            end
        end
        low_edges = reset_edge ? low_edges + 1 : 0;
        previous_rst_n = !reset_edge;
    endtask

    task automatic check_reset_cases();
        if (minimum_resets == 0 || busy_resets == 0 || west_dropped == 0 || east_left == 0
                || first_cycle_offers == 0 || gaps_seen != '1) begin
            fail("resets: the case no longer reaches every reset case above");
        end
    endtask

    // Reset edge: work in flight is lost
    task automatic apply_reset();
        if (tile_count != 0) begin
            tiles_lost += tile_count;
        end
        tile_count = 0;
        status_count = 0;
        clear_tile();
        last_winner = 1;
        errors_seen = 8'd0;
        if (jump_pending) begin
            if (resume_index >= 0) begin
                item_index = resume_index;
            end else begin
                while (items[item_index][135:132] != KIND_RESUME) begin
                    if (items[item_index][135:132] == KIND_END || item_index == ITEMS - 1) begin
                        fail("reset without a resume item after it");
                        return;
                    end
                    item_index++;
                end
                item_index++;
            end

            // Each further reset of a train starts the stream again after the same resume item,
            // since the model sees the whole train as one reset.
            resume_index = reset_repeats > 0 ? item_index : -1;
            offering = 1'b0;
            idle_left = 0;
            jump_pending = 1'b0;
            resets_done++;
        end
    endtask

    // Inputs for the next cycle
    task automatic plan();
        if (!rst_n && reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) begin
                next_rst_n = 1'b1;
                if (reset_repeats > 0) begin
                    reset_repeats--;
                    reset_delay = reset_gap;
                end
            end
        end

        plan_west();

        if (reset_delay == 0) begin
            next_rst_n = 1'b0;
            reset_left = reset_length;
            jump_pending = 1'b1;
            reset_delay = -1;
        end else if (reset_delay > 0) begin
            reset_delay--;
        end
        next_west_valid = offering && (next_rst_n || reset_offer);

        plan_east();
    endtask

    task automatic plan_west();
        if (offering) begin
            return;
        end
        if (idle_left > 0) begin
            idle_left--;
            return;
        end
        while (!stream_done) begin
            logic [159:0] item = items[item_index];
            logic [23:0] arg = item[159:136];
            case (item[135:132])
                KIND_BEAT: begin
                    offering = 1'b1;
                    return;
                end
                KIND_IDLE: begin
                    idle_left = int'(arg) - 1;
                    item_index++;
                    return;
                end
                KIND_DRAIN: begin
                    if (due()) begin
                        return;
                    end
                    item_index++;
                end
                KIND_RESET: begin
                    reset_delay = int'(arg[7:0]);
                    reset_length = int'(arg[15:8]);
                    reset_offer = arg[16];
                    reset_repeats = int'(arg[19:17]);
                    reset_gap = int'(arg[23:20]);
                    if (reset_length == 0 || (reset_repeats != 0 && reset_gap == 0)) begin
                        fail($sformatf("case item %0d: reset of length %0d, gap %0d", item_index, reset_length, reset_gap));
                        return;
                    end
                    item_index++;
                end
                KIND_RESUME: begin
                    if (jump_pending || reset_delay >= 0) begin
                        return;
                    end
                    item_index++;
                end
                KIND_EAST: begin
                    east_mode = int'(arg[3:0]);
                    east_rate = int'(arg[11:4]);
                    east_burst = int'(arg[19:12]);
                    random_state = item[31:0];
                    low_left = 0;
                    item_index++;
                end
                KIND_END: begin
                    stream_done = 1'b1;
                end
                default: begin
                    fail($sformatf("case item %0d has unknown kind %0d", item_index, item[135:132]));
                    return;
                end
            endcase
        end
    endtask

    task automatic plan_east();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        case (east_mode)
            0: next_east_ready = 1'b1;
            1: begin
                if (low_left > 0) begin
                    low_left--;
                    next_east_ready = 1'b0;
                end else if (int'(random_state[15:8]) < east_rate) begin
                    low_left = int'(random_state[23:16]) % east_burst;
                    next_east_ready = 1'b0;
                end else begin
                    next_east_ready = 1'b1;
                end
            end
            default: next_east_ready = random_state[9];
        endcase
    endtask

    // End of the run
    task automatic finish_when_quiet();
        if (!stream_done || due() || jump_pending || reset_delay >= 0 || !rst_n) begin
            quiet = 0;
            return;
        end
        quiet++;
        if (quiet < QUIET_CYCLES) begin
            return;
        end

        $display("test=%s: %0d tiles checked, %0d lost to reset, %0d status packets, %0d resets, %0d cycles",
                 test, tiles_checked, tiles_lost, statuses_checked, resets_done, edge_number);
        $display("test=%s: %0d resets after the first, %0d of one edge, %0d with work in flight, %0d back to back (gaps 3 to 1 seen: %03b)",
                 test, reset_edges, minimum_resets, busy_resets, back_to_back, gaps_seen);
        $display("test=%s: at their first edge %0d west beats dropped and %0d east beats left, %0d beats offered at release",
                 test, west_dropped, east_left, first_cycle_offers);
        if (reset_cases) begin
            check_reset_cases();
            if (failed) begin
                return;
            end
        end
        if (measure) begin
            longint cycles = last_east_edge - first_west_edge;
            if (latency_count == 0) begin
                fail("no uncontended channel was measured");
                return;
            end
            $display("FIGURE cycles %0d", cycles);
            $display("FIGURE ideal_cycles %0d", ideal_cycles);
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
            $display("throughput %.3f of the ideal, %.3f of the nonzero weights alone (%0d cycles), %0d channels timed",
                     real'(ideal_cycles) / real'(cycles), real'(nonzero_ideal_cycles) / real'(cycles),
                     nonzero_ideal_cycles, latency_count);
        end
        passed = 1'b1;
        $display("BENCH PASS");
        $finish;
    endtask

endmodule
