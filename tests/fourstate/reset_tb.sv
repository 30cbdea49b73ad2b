// Four-state reset bench for Icarus: control outputs must be known from the first reset edge on
`timescale 1ns/1ps

module reset_tb;

    localparam real PERIOD_NS = 0.941;
    localparam real HIGH_NS = 0.470;
    localparam int RESULT_TIMEOUT = 400;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         west_valid = 1'b0;
    logic         west_ready;
    logic [1:0]   west_type = 2'd0;
    logic [127:0] west_data = '0;
    logic         east_valid;
    logic         east_ready = 1'b1;
    logic         east_type;
    logic [127:0] east_data;
    logic [7:0]   scan_out;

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

    // Functional clock
    always begin
        #(PERIOD_NS - HIGH_NS) clk = 1'b1;
        #(HIGH_NS) clk = 1'b0;
    end

    int reset_cycles = 1;
    int idle_cycles = 300;
    int edge_number = 0;
    int checked_edges = 0;
    bit checking = 1'b0;

    // A netlist can carry X out of the data registers, which have no reset, where the RTL masks
    // it. In a netlist with scan, scan_out is the last register of a chain, which need not have
    // a reset either. +control_only therefore checks only the control outputs (west_ready,
    // east_valid and east_type), and leaves out east_data and scan_out.
    bit control_only = 1'b0;

    task automatic fail(input string reason);
        $display("FOURSTATE FAIL reset_cycles=%0d edge %0d: %s", reset_cycles, edge_number, reason);
        $fatal(1);
    endtask

    // Output checks
    // The outputs are sampled half a cycle after each edge, so that a netlist with zero-delay
    // cells gives the same result as the RTL.
    always @(negedge clk) begin
        if (checking) begin
            checked_edges++;
            if ($isunknown(west_ready)) fail("west_ready is unknown");
            if ($isunknown(east_valid)) fail("east_valid is unknown");
            if ($isunknown(east_type)) fail("east_type is unknown");
            if (!control_only && $isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
            if (!control_only && east_valid === 1'b1 && $isunknown(east_data)) begin
                fail($sformatf("east_data is %h while east_valid is high", east_data));
            end
            if (!rst_n && (west_ready !== 1'b0 || east_valid !== 1'b0)) fail("west_ready or east_valid high during reset");
        end
    end

    always @(posedge clk) begin
        edge_number++;
        if (!rst_n) begin
            checking <= 1'b1;
        end
        if (edge_number > reset_cycles + 2 * idle_cycles + RESULT_TIMEOUT + 200) begin
            fail("watchdog: the run did not finish");
        end
    end

    // East beats
    logic [127:0] east_beats [4];
    logic         east_types [4];
    int           east_count = 0;

    always @(posedge clk) begin
        if (checking && east_valid === 1'b1 && east_ready) begin
            if (east_count < 4) begin
                east_beats[east_count] = east_data;
                east_types[east_count] = east_type;
            end
            east_count++;
        end
    end

    // West driver
    task automatic send(input logic [1:0] beat_type, input logic [127:0] data);
        west_valid <= 1'b1;
        west_type <= beat_type;
        west_data <= data;
        do begin
            @(posedge clk);
        end while (west_ready !== 1'b1);
        @(negedge clk);
        west_valid <= 1'b0;
        west_type <= 2'd0;
        west_data <= '0;
    endtask

    task automatic wait_edges(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Test tile
    // Codes 1 and 2 are 3 and -2. Channel 0 has code 1 at position 0 and channel 1 code 2 at
    // position 5, each as a list of n = 4 in one word. Position k of pixel p holds k + 4p + 1.
    function automatic logic [127:0] activation_beat(input int beat);
        logic [127:0] data = '0;
        for (int i = 0; i < 4; i++) begin
            for (int p = 0; p < 4; p++) begin
                data[32 * i + 8 * p +: 8] = 8'(4 * beat + i + 4 * p + 1);
            end
        end
        return data;
    endfunction

    function automatic logic [127:0] sum_beat(input int centroid, input int position);
        logic [127:0] data = '0;
        for (int p = 0; p < 4; p++) begin
            data[32 * p +: 32] = 32'(centroid * (position + 4 * p + 1));
        end
        return data;
    endfunction

    task automatic send_tile();
        send(2'd3, {112'd0, 8'hFE, 8'h03, 8'h01});
        send(2'd3, {104'd0, 8'd0, 8'd1, 8'h02});
        send(2'd1, {64'd0, 32'h0000_0001, 32'd4});
        send(2'd2, {64'd0, 32'h0000_0052, 32'd4});
        for (int beat = 0; beat < 16; beat++) begin
            send(2'd0, activation_beat(beat));
        end
    endtask

    task automatic check_results();
        int waited = 0;
        while (east_count < 3 && waited < RESULT_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (east_count != 3) begin
            fail($sformatf("%0d east beats after the tile, expected 3", east_count));
        end
        if (control_only) begin
            return;
        end
        if (east_types[0] !== 1'b0 || east_beats[0] !== sum_beat(3, 0)) begin
            fail($sformatf("channel 0 sums %h, expected %h", east_beats[0], sum_beat(3, 0)));
        end
        if (east_types[1] !== 1'b0 || east_beats[1] !== sum_beat(-2, 5)) begin
            fail($sformatf("channel 1 sums %h, expected %h", east_beats[1], sum_beat(-2, 5)));
        end
        if (east_types[2] !== 1'b1 || east_beats[2] !== 128'h202) begin
            fail($sformatf("marker %h, expected 202", east_beats[2]));
        end
    endtask

    initial begin
        string scope = "";

        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        control_only = $test$plusargs("control_only");

        // Reset from an unknown start
        // rst_n is low from time 0, so it is sampled low at exactly reset_cycles edges.
        wait_edges(reset_cycles);
        rst_n <= 1'b1;

        // Idle inputs
        wait_edges(idle_cycles);

        // One legal tile
        send_tile();
        check_results();
        wait_edges(idle_cycles);
        if (east_count != 3) begin
            fail($sformatf("%0d east beats in all, expected 3", east_count));
        end
        if (checked_edges == 0) begin
            fail("rst_n was never sampled low");
        end

        if (control_only) begin
            scope = " (control outputs only)";
        end
        $display("FOURSTATE PASS reset_cycles=%0d%s: %0d edges checked, %0d east beats", reset_cycles, scope,
                 checked_edges, east_count);
        $finish;
    end

endmodule
