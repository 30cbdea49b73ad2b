// Four signed 8x8 products of one lane, one per pixel
module mac_lane (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [31:0] activation,
    input  logic [7:0]  centroid,
    output logic [63:0] products
);

    // Centroid register
    logic               centroid_clock;
    logic signed [7:0]  centroid_q;

    clock_gate u_centroid_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (centroid_clock)
    );

    always_ff @(posedge centroid_clock) begin
        centroid_q <= centroid;
    end

    // Product registers
    logic product_enable_q;
    logic product_clock;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            product_enable_q <= 1'b0;
        end else begin
            product_enable_q <= enable;
        end
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable_q),
        .test_enable (scan_en),
        .gated_clk   (product_clock)
    );

    for (genvar p = 0; p < 4; p++) begin : gen_pixel
        logic signed [7:0]  pixel;
        logic signed [15:0] product_q;

        assign pixel = activation[8*p +: 8];

        always_ff @(posedge product_clock) begin
            product_q <= pixel * centroid_q;
        end

        assign products[16*p +: 16] = product_q;
    end

endmodule
