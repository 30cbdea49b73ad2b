// Each group's bank pointer toggles at every block's first activation beat, which closes the lists
// of the block just loaded, and that bank stays busy until the group's last quad of the block has
// left the issue stage. The window takes a block's first activation beat only when no bank is busy,
// and the block's reads start on the second edge after its 16th beat moves. We also count the tiles
// whose done marker has not left yet, because codebook and shape beats must wait for them.
module tile_sequencer (
    input  logic       clk,
    input  logic       reset_n,

    input  logic [7:0] channels_minus_one,
    input  logic [7:0] blocks_minus_one,

    input  logic       block_close,
    input  logic       block_loaded,
    output logic       window_open,
    output logic       tile_last_block,
    output logic       tiles_idle,

    output logic [1:0] load_bank,
    output logic [1:0] compute_bank,
    output logic       block_start,
    output logic       compute_first_block,
    output logic       compute_last_block,

    input  logic [1:0] issue_valid,
    input  logic [1:0] issue_block_end,
    input  logic [1:0] issue_hold,
    input  logic       marker_left
);

    // Group 1 has no lists when C = 1
    logic [1:0] group_has_lists;

    assign group_has_lists[0] = 1'b1;
    assign group_has_lists[1] = channels_minus_one != 8'd0;

    // Bank pointers and busy bits
    logic [1:0][1:0] busy;

    for (genvar g = 0; g < 2; g++) begin : gen_group
        logic block_done;

        assign block_done = issue_valid[g] & issue_block_end[g] & ~issue_hold[g];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                load_bank[g] <= 1'b0;
                busy[g] <= 2'b00;
            end else begin
                if (block_close) begin
                    load_bank[g] <= ~load_bank[g];
                end
                if (block_done) begin
                    busy[g][compute_bank[g]] <= 1'b0;
                end
                if (block_close & group_has_lists[g]) begin
                    busy[g][load_bank[g]] <= 1'b1;
                end
            end
        end
    end

    assign compute_bank = ~load_bank;
    assign window_open = busy == 4'd0;

    // Block and tile counts
    logic [7:0] block_count;
    logic [3:0] tiles_pending;
    logic       tile_end;

    assign tile_last_block = block_count == blocks_minus_one;
    assign tile_end = block_loaded & tile_last_block;
    assign tiles_idle = tiles_pending == 4'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            block_count <= 8'd0;
            tiles_pending <= 4'd0;
            block_start <= 1'b0;
            compute_first_block <= 1'b0;
            compute_last_block <= 1'b0;
        end else begin
            block_start <= block_loaded;
            if (block_loaded) begin
                block_count <= tile_last_block ? 8'd0 : block_count + 8'd1;
                compute_first_block <= block_count == 8'd0;
                compute_last_block <= tile_last_block;
            end
            tiles_pending <= tiles_pending + {3'd0, tile_end} - {3'd0, marker_left};
        end
    end

endmodule
