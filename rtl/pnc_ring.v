module pnc_ring #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         bist_mode,
    input         write_valid,
    input  [31:0] write_data,
    input         read_start,
    input         read_enable,
    output [31:0] read_data,
    input  [15:0] mbist_cmd,
    output [1:0]  mbist_fail,
    output [1:0]  observe
);

    localparam LEN = 1 << LOG2_LEN;

    // write pointer
    wire       write_clk;
    reg  [8:0] write_pointer;

    pnc_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_valid),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
        end else begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // read pointer
    // A pass starts in the cycle its last sample is written, so the first
    // address is taken from the write pointer of that cycle.
    wire       read_clk;
    reg  [8:0] read_pointer;
    wire [8:0] first_address = write_pointer - (LEN - 1);
    wire [8:0] read_address = read_start ? first_address : read_pointer;

    pnc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_enable),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
        end else begin
            read_pointer <= read_address + 9'd1;
        end
    end

    // bank of each read, for the data three cycles later
    reg [2:0] read_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 3'd0;
        end else begin
            read_bank <= {read_bank[1:0], read_address[8]};
        end
    end

    // banks
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;

    pnc_sram_2p_256x32 u_ring0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_valid & ~write_pointer[8]),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data),
        .read_en(read_enable & ~read_address[8]),
        .read_addr(read_address[7:0]),
        .read_data(bank0_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[0]),
        .observe(observe[0])
    );

    pnc_sram_2p_256x32 u_ring1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_valid & write_pointer[8]),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data),
        .read_en(read_enable & read_address[8]),
        .read_addr(read_address[7:0]),
        .read_data(bank1_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[1]),
        .observe(observe[1])
    );

    assign read_data = read_bank[2] ? bank1_data : bank0_data;

endmodule
