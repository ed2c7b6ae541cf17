module pnc_reorder #(
    parameter OUTPUT_BANKS = 0
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         bist_mode,
    input         write_en,
    input         write_bank,
    input  [7:0]  write_addr,
    input  [31:0] write_data,
    input         read_en,
    input         read_bank,
    input  [7:0]  read_addr,
    output [31:0] read_data,
    input  [15:0] mbist_cmd,
    output [1:0]  mbist_fail,
    output [1:0]  observe
);

    // bank of each read, for the data three cycles later
    reg [2:0] data_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_bank <= 3'd0;
        end else begin
            data_bank <= {data_bank[1:0], read_bank};
        end
    end

    // banks
    // The two instances of this module keep the macro names of the memory
    // table, so each has its own branch.
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;

    generate
        if (OUTPUT_BANKS) begin : output_memories
            pnc_sram_2p_256x32 u_outro0 (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .bist_mode(bist_mode),
                .write_en(write_en & ~write_bank),
                .write_addr(write_addr),
                .write_data(write_data),
                .read_en(read_en & ~read_bank),
                .read_addr(read_addr),
                .read_data(bank0_data),
                .mbist_cmd(mbist_cmd),
                .mbist_fail(mbist_fail[0]),
                .observe(observe[0])
            );

            pnc_sram_2p_256x32 u_outro1 (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .bist_mode(bist_mode),
                .write_en(write_en & write_bank),
                .write_addr(write_addr),
                .write_data(write_data),
                .read_en(read_en & read_bank),
                .read_addr(read_addr),
                .read_data(bank1_data),
                .mbist_cmd(mbist_cmd),
                .mbist_fail(mbist_fail[1]),
                .observe(observe[1])
            );
        end else begin : spectrum_memories
            pnc_sram_2p_256x32 u_spec0 (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .bist_mode(bist_mode),
                .write_en(write_en & ~write_bank),
                .write_addr(write_addr),
                .write_data(write_data),
                .read_en(read_en & ~read_bank),
                .read_addr(read_addr),
                .read_data(bank0_data),
                .mbist_cmd(mbist_cmd),
                .mbist_fail(mbist_fail[0]),
                .observe(observe[0])
            );

            pnc_sram_2p_256x32 u_spec1 (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .bist_mode(bist_mode),
                .write_en(write_en & write_bank),
                .write_addr(write_addr),
                .write_data(write_data),
                .read_en(read_en & read_bank),
                .read_addr(read_addr),
                .read_data(bank1_data),
                .mbist_cmd(mbist_cmd),
                .mbist_fail(mbist_fail[1]),
                .observe(observe[1])
            );
        end
    endgenerate

    assign read_data = data_bank[2] ? bank1_data : bank0_data;

endmodule
