// Entry banks, two single-port macros per group, shared by the loader and the fetch
module entry_ram (
    input  logic             clk,

    input  logic [1:0]       write_enable,
    input  logic [1:0]       write_bank,
    input  logic [1:0][7:0]  write_address,
    input  logic [1:0][63:0] write_data,

    input  logic [1:0]       read_enable,
    input  logic [1:0]       read_bank,
    input  logic [1:0][7:0]  read_address,
    output logic [1:0][63:0] read_data
);

    // Port select per bank. The loader and the fetch of a group always use opposite banks.
    logic [1:0][1:0]       bank_write;
    logic [1:0][1:0]       bank_enable;
    logic [1:0][1:0][7:0]  bank_address;
    logic [1:0][1:0][63:0] bank_data;
    logic [1:0]            read_bank_q;

    for (genvar g = 0; g < 2; g++) begin : gen_group
        for (genvar b = 0; b < 2; b++) begin : gen_bank
            assign bank_write[g][b] = write_enable[g] & (write_bank[g] == 1'(b));
            assign bank_enable[g][b] = bank_write[g][b] | (read_enable[g] & (read_bank[g] == 1'(b)));
            assign bank_address[g][b] = bank_write[g][b] ? write_address[g] : read_address[g];
        end

        always_ff @(posedge clk) begin
            if (read_enable[g]) begin
                read_bank_q[g] <= read_bank[g];
            end
        end

        assign read_data[g] = read_bank_q[g] ? bank_data[g][1] : bank_data[g][0];
    end

    // Macros
    fakeram_256x64 u_bank_g0_b0 (
        .clk     (clk),
        .ce_in   (bank_enable[0][0]),
        .we_in   (bank_write[0][0]),
        .addr_in (bank_address[0][0]),
        .wd_in   (write_data[0]),
        .rd_out  (bank_data[0][0])
    );

    fakeram_256x64 u_bank_g0_b1 (
        .clk     (clk),
        .ce_in   (bank_enable[0][1]),
        .we_in   (bank_write[0][1]),
        .addr_in (bank_address[0][1]),
        .wd_in   (write_data[0]),
        .rd_out  (bank_data[0][1])
    );

    fakeram_256x64 u_bank_g1_b0 (
        .clk     (clk),
        .ce_in   (bank_enable[1][0]),
        .we_in   (bank_write[1][0]),
        .addr_in (bank_address[1][0]),
        .wd_in   (write_data[1]),
        .rd_out  (bank_data[1][0])
    );

    fakeram_256x64 u_bank_g1_b1 (
        .clk     (clk),
        .ce_in   (bank_enable[1][1]),
        .we_in   (bank_write[1][1]),
        .addr_in (bank_address[1][1]),
        .wd_in   (write_data[1]),
        .rd_out  (bank_data[1][1])
    );

endmodule
