module pnc_fft #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         bist_mode,
    input         fft_run,
    input  [31:0] fft_in_data,
    input         fft_in_start,
    input         fft_in_inverse,
    input  [7:0]  fft_in_scale,
    output [31:0] fft_out_data,
    output        fft_out_start,
    output        fft_out_inverse,
    input  [15:0] mbist_cmd,
    output [1:0]  mbist_fail,
    output [1:0]  observe
);

    // fill, then the input, level, multiplier and output registers
    localparam FFT_LATENCY = ((1 << LOG2_LEN) - 1) + 1 + LOG2_LEN + 3 * 3 + 1;
    localparam LONG_DELAY = 1 << (LOG2_LEN - 1);
    localparam SHORT_DELAY = 1 << (LOG2_LEN - 2);

    wire gated_clk;

    pnc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(fft_run),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    // input swap for inverse passes
    reg  [31:0] input_data;
    reg         input_start;
    reg  [8:0]  input_marker;
    wire        input_inverse = fft_in_start ? fft_in_inverse : input_marker[8];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_start <= 1'b0;
            input_marker <= 9'd0;
        end else begin
            input_start <= fft_in_start;
            if (fft_in_start) begin
                input_marker <= {fft_in_inverse, fft_in_scale};
            end
        end
    end

    always @(posedge gated_clk) begin
        input_data <= input_inverse ? {fft_in_data[15:0], fft_in_data[31:16]} : fft_in_data;
    end

    // level chain
    wire [31:0] stage_data [0:LOG2_LEN];
    wire        stage_start [0:LOG2_LEN];
    wire        stage_start_next [0:LOG2_LEN];
    wire [8:0]  stage_marker [0:LOG2_LEN];
    wire [31:0] delay_write [0:LOG2_LEN-1];
    wire [31:0] delay_read [0:LOG2_LEN-1];

    assign stage_data[0] = input_data;
    assign stage_start[0] = input_start;
    assign stage_start_next[0] = fft_in_start;
    assign stage_marker[0] = input_marker;

    genvar level;
    generate
        for (level = 0; level < LOG2_LEN; level = level + 1) begin : gen_level
            localparam ROTATE = level % 2;
            localparam LOG2_BLOCK = LOG2_LEN - 2 * (level / 2);
            localparam DELAY = (ROTATE != 0) ? 1 << (LOG2_BLOCK - 2) : 1 << (LOG2_BLOCK - 1);

            wire [31:0] level_data;
            wire        level_start;
            wire        level_start_next;
            wire [8:0]  level_marker;

            pnc_fft_butterfly #(
                .LOG2_BLOCK(LOG2_BLOCK),
                .ROTATE(ROTATE),
                .LEVEL(level)
            ) u_butterfly (
                .clk(gated_clk),
                .rst_n(rst_n),
                .in_data(stage_data[level]),
                .in_start(stage_start[level]),
                .in_start_next(stage_start_next[level]),
                .in_marker(stage_marker[level]),
                .delay_in(delay_write[level]),
                .delay_out(delay_read[level]),
                .out_data(level_data),
                .out_start(level_start),
                .out_start_next(level_start_next),
                .out_marker(level_marker)
            );

            if (level >= 2) begin : gen_register_delay
                pnc_fft_delay #(
                    .LENGTH(DELAY)
                ) u_delay (
                    .clk(gated_clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .data_in(delay_write[level]),
                    .data_out(delay_read[level])
                );
            end

            if (ROTATE != 0 && LOG2_BLOCK >= 3) begin : gen_twiddle
                pnc_fft_twiddle_mult #(
                    .LOG2_BLOCK(LOG2_BLOCK),
                    .NEXT_LEVEL(level + 1)
                ) u_twiddle (
                    .clk(gated_clk),
                    .rst_n(rst_n),
                    .in_data(level_data),
                    .in_start(level_start),
                    .in_marker(level_marker),
                    .out_data(stage_data[level+1]),
                    .out_start(stage_start[level+1]),
                    .out_start_next(stage_start_next[level+1]),
                    .out_marker(stage_marker[level+1])
                );
            end else begin : gen_direct
                assign stage_data[level+1] = level_data;
                assign stage_start[level+1] = level_start;
                assign stage_start_next[level+1] = level_start_next;
                assign stage_marker[level+1] = level_marker;
            end
        end
    endgenerate

    // memory delay lines
    // The read pointer trails the write pointer by the delay less the
    // wrapper's three-cycle read. The wrappers stay on the free clock for
    // self-test, so the reads issued just before the engine stops land after
    // it, but they only carry samples that belong to no pass.
    reg  [7:0]  long_write_addr;
    reg  [7:0]  long_read_addr;
    reg  [7:0]  short_write_addr;
    reg  [7:0]  short_read_addr;
    wire [31:0] long_read_data;
    wire [31:0] short_read_data;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            long_write_addr <= 8'd0;
            long_read_addr <= 8'd3 - LONG_DELAY;
            short_write_addr <= 8'd0;
            short_read_addr <= 8'd3 - SHORT_DELAY;
        end else begin
            long_write_addr <= long_write_addr + 1'b1;
            long_read_addr <= long_read_addr + 1'b1;
            short_write_addr <= short_write_addr + 1'b1;
            short_read_addr <= short_read_addr + 1'b1;
        end
    end

    pnc_sram_2p_256x32 u_delay128 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(fft_run),
        .write_addr(long_write_addr),
        .write_data(delay_write[0]),
        .read_en(fft_run),
        .read_addr(long_read_addr),
        .read_data(long_read_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[0]),
        .observe(observe[0])
    );

    pnc_sram_2p_256x32 u_delay64 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(fft_run),
        .write_addr(short_write_addr),
        .write_data(delay_write[1]),
        .read_en(fft_run),
        .read_addr(short_read_addr),
        .read_data(short_read_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[1]),
        .observe(observe[1])
    );

    assign delay_read[0] = long_read_data;
    assign delay_read[1] = short_read_data;

    // output swap for inverse passes
    reg  [31:0] output_data;
    reg         output_start;
    reg         output_inverse;
    wire        final_start = stage_start[LOG2_LEN];
    wire        final_inverse = final_start ? stage_marker[LOG2_LEN][8] : output_inverse;
    wire [31:0] final_data = stage_data[LOG2_LEN];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_start <= 1'b0;
            output_inverse <= 1'b0;
        end else begin
            output_start <= final_start;
            output_inverse <= final_inverse;
        end
    end

    always @(posedge gated_clk) begin
        output_data <= final_inverse ? {final_data[15:0], final_data[31:16]} : final_data;
    end

    assign fft_out_data = output_data;
    assign fft_out_start = output_start;
    assign fft_out_inverse = output_inverse;

endmodule
