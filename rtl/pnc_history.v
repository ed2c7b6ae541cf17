module pnc_history (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             scan_en,
    input             bist_mode,
    input             issue,
    input      [9:0]  delay_int,
    input             phase_valid,
    input      [15:0] phase,
    output reg        taps_valid,
    output reg [15:0] tap_newer,
    output reg [15:0] tap_current,
    output reg [15:0] tap_older,
    output reg [15:0] tap_oldest,
    input      [15:0] mbist_cmd,
    output     [3:0]  mbist_fail,
    output     [3:0]  observe
);

    // stage valids
    reg [6:2] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 5'd0;
            taps_valid <= 1'b0;
        end else begin
            valid <= {valid[5:2], issue};
            taps_valid <= valid[6];
        end
    end

    // read addresses
    // The oldest tap is sample n - delay - 2, and bank b holds the first of
    // the four taps at or after it that falls in that bank.
    reg  [9:0]  read_index;
    reg  [10:0] filled;
    wire [9:0]  oldest = read_index - delay_int - 10'd2;
    wire [11:0] reach = {1'b0, filled} - {2'b00, delay_int};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 10'd0;
            filled <= 11'd0;
        end else if (valid[2]) begin
            read_index <= read_index + 10'd1;
            if (!filled[10]) begin
                filled <= filled + 11'd1;
            end
        end
    end

    wire address_clk;

    pnc_clock_gate u_address_gate (
        .clk(clk),
        .enable(valid[2]),
        .scan_en(scan_en),
        .gated_clk(address_clk)
    );

    reg [7:0] read_addr [0:3];
    reg [1:0] rotation;
    reg [3:0] present;
    reg       read_en;

    // tap j counts from the oldest; it exists once reach >= 2 - j
    wire reach_negative = reach[11];
    wire reach_below_minus_1 = reach_negative & (reach != 12'hFFF);
    wire reach_below_2 = reach_negative | (reach[10:0] < 11'd2);
    wire reach_below_1 = reach_negative | (reach[10:0] == 11'd0);

    always @(posedge address_clk) begin
        read_addr[0] <= oldest[9:2] + {7'd0, oldest[1:0] > 2'd0};
        read_addr[1] <= oldest[9:2] + {7'd0, oldest[1:0] > 2'd1};
        read_addr[2] <= oldest[9:2] + {7'd0, oldest[1:0] > 2'd2};
        read_addr[3] <= oldest[9:2];
        rotation <= oldest[1:0];
        present <= {~reach_below_minus_1, ~reach_negative, ~reach_below_1, ~reach_below_2};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
        end else begin
            read_en <= valid[2];
        end
    end

    // writes
    reg  [9:0]  write_index;
    reg  [3:0]  write_en;
    reg  [7:0]  write_addr;
    reg  [15:0] write_data;
    wire        write_clk;

    pnc_clock_gate u_write_gate (
        .clk(clk),
        .enable(phase_valid),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 10'd0;
            write_en <= 4'd0;
        end else begin
            write_en <= {4{phase_valid}} & (4'd1 << write_index[1:0]);
            if (phase_valid) begin
                write_index <= write_index + 10'd1;
            end
        end
    end

    always @(posedge write_clk) begin
        write_addr <= write_index[9:2];
        write_data <= phase;
    end

    // banks
    wire [15:0] bank_data [0:3];

    pnc_sram_2p_256x16 u_hist_bank0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_en[0]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(read_en),
        .read_addr(read_addr[0]),
        .read_data(bank_data[0]),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[0]),
        .observe(observe[0])
    );

    pnc_sram_2p_256x16 u_hist_bank1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_en[1]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(read_en),
        .read_addr(read_addr[1]),
        .read_data(bank_data[1]),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[1]),
        .observe(observe[1])
    );

    pnc_sram_2p_256x16 u_hist_bank2 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_en[2]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(read_en),
        .read_addr(read_addr[2]),
        .read_data(bank_data[2]),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[2]),
        .observe(observe[2])
    );

    pnc_sram_2p_256x16 u_hist_bank3 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(write_en[3]),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_en(read_en),
        .read_addr(read_addr[3]),
        .read_data(bank_data[3]),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[3]),
        .observe(observe[3])
    );

    // read data arrives in cycle 6
    wire rotate_clk;
    wire taps_clk;

    pnc_clock_gate u_rotate_gate (
        .clk(clk),
        .enable(valid[5]),
        .scan_en(scan_en),
        .gated_clk(rotate_clk)
    );

    pnc_clock_gate u_taps_gate (
        .clk(clk),
        .enable(valid[6]),
        .scan_en(scan_en),
        .gated_clk(taps_clk)
    );

    reg [1:0] rotation_late;
    reg [3:0] present_late;

    always @(posedge rotate_clk) begin
        rotation_late <= rotation;
        present_late <= present;
    end

    // bank order to tap order
    wire [15:0] ordered [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_tap
            assign ordered[b] = {16{present_late[b]}} & bank_data[(rotation_late + b) % 4];
        end
    endgenerate

    always @(posedge taps_clk) begin
        tap_oldest <= ordered[0];
        tap_older <= ordered[1];
        tap_current <= ordered[2];
        tap_newer <= ordered[3];
    end

endmodule
