// One lane's 64-to-1 select of a window row, registered inside the slices
module gather (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  enable,
    input  logic [63:0][31:0]     window,
    input  logic [3:0][5:0]       index,
    output logic [31:0]           activation
);

    logic        gated_clk;
    logic [31:0] selected;
    logic [31:0] activation_q;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // We decode each band's index copy into one select line per position and AND-OR the
    // column of every bit. This maps to about half the cells of a mux tree, and each select
    // line runs over its own position across the eight slices of the band.
    for (genvar band = 0; band < 4; band++) begin : gen_band
        logic [63:0] position_select;

        always_comb begin
            for (int position = 0; position < 64; position++) begin
                position_select[position] = (index[band] == 6'(position));
            end
        end

        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
            logic [63:0] column;

            for (genvar position = 0; position < 64; position++) begin : gen_position
                assign column[position] = window[position][8*band+bit_index];
            end

            assign selected[8*band+bit_index] = |(column & position_select);
        end
    end

    always_ff @(posedge gated_clk) begin
        activation_q <= selected;
    end

    assign activation = activation_q;

endmodule
