// Scan shift bench: plays a pattern file into scan_in and records scan_out every cycle
`timescale 1ns/1ps

module shift_tb;

    localparam real PERIOD_NS = 4.0;
    localparam int MAX_CYCLES = 1 << 16;

    logic         clk = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic         west_ready;
    logic         east_valid;
    logic         east_type;
    logic [127:0] east_data;

    // Functional reset held inactive, functional inputs idle
    dabih_spe dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .west_valid (1'b0),
        .west_ready (west_ready),
        .west_type  (2'd0),
        .west_data  (128'd0),
        .east_valid (east_valid),
        .east_ready (1'b1),
        .east_type  (east_type),
        .east_data  (east_data),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    logic [7:0] patterns [MAX_CYCLES];

    initial begin
        string pattern_file;
        string observed_file;
        int cycles;
        int observed;

        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "SCAN FAIL: +patterns, +observed and +cycles are required");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN FAIL: %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
        end
        $readmemb(pattern_file, patterns, 0, cycles - 1);
        observed = $fopen(observed_file, "w");
        if (observed == 0) begin
            $fatal(1, "SCAN FAIL: cannot write %s", observed_file);
        end

        // Shift
        // scan_out is sampled at the falling edge, before scan_in changes, so the sample of
        // cycle n shows the bit that entered at cycle n - length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            $fwrite(observed, "%b\n", scan_out);
            scan_in = patterns[cycle];
        end
        $fclose(observed);
        $display("SCAN SHIFT DONE: %0d cycles", cycles);
        $finish;
    end

endmodule
