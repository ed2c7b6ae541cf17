module pnc_weight #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         bist_mode,
    input  [31:0] fft_out_data,
    input         fft_out_start,
    input         fft_out_inverse,
    input         forward_real,
    input         forward_weighting,
    input         forward_bank,
    output        spec_write_en,
    output        spec_write_bank,
    output [7:0]  spec_write_addr,
    output [31:0] spec_write_data,
    input         weight_req,
    input         weight_write,
    input  [7:0]  weight_addr,
    input  [31:0] weight_wdata,
    output        weight_done,
    output [31:0] weight_rdata,
    input  [15:0] mbist_cmd,
    output        mbist_fail,
    output        observe
);

    function [7:0] bit_reverse;
        input [LOG2_LEN-1:0] value;
        integer i;
        begin
            bit_reverse = 8'd0;
            for (i = 0; i < LOG2_LEN; i = i + 1) begin
                bit_reverse[i] = value[LOG2_LEN-1-i];
            end
        end
    endfunction

    // forward pass leaving the engine
    wire               forward_leaves = fft_out_start & ~fft_out_inverse;
    reg [LOG2_LEN-1:0] bin_slot;
    reg                pass_written;
    reg                pass_weighted;
    reg                pass_bank;
    wire               bin_active = forward_leaves | (bin_slot != 0);
    wire               bin_weighted = forward_leaves ? forward_real & forward_weighting : pass_weighted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_slot <= {LOG2_LEN{1'b0}};
            pass_written <= 1'b0;
            pass_weighted <= 1'b0;
            pass_bank <= 1'b0;
        end else begin
            if (bin_active) begin
                bin_slot <= bin_slot + 1'b1;
            end
            if (forward_leaves) begin
                pass_written <= forward_real;
                pass_weighted <= forward_real & forward_weighting;
                pass_bank <= forward_bank;
            end
        end
    end

    // weight memory
    // The engine has the memory in every cycle of a weighted pass. A register
    // access waits for a free cycle and then holds off until its done strobe.
    wire       engine_read = bin_active & bin_weighted;
    reg  [2:0] access_stage;
    wire       access_busy = |access_stage;
    wire       access_issue = weight_req & ~access_busy & ~engine_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_stage <= 3'd0;
        end else begin
            access_stage <= {access_stage[1:0], access_issue};
        end
    end

    assign weight_done = access_stage[2];

    wire [31:0] weight_data;

    pnc_sram_1p_256x32 u_weights (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .en(engine_read | access_issue),
        .write(access_issue & weight_write),
        .addr(engine_read ? bit_reverse(bin_slot) : weight_addr),
        .write_addr(weight_addr),
        .wdata(weight_wdata),
        .rdata(weight_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail),
        .observe(observe)
    );

    assign weight_rdata = weight_data;

    // pipeline control
    reg [6:0] bin_stage;
    reg [2:0] weighted_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_stage <= 7'd0;
            weighted_stage <= 3'd0;
        end else begin
            bin_stage <= {bin_stage[5:0], bin_active};
            weighted_stage <= {weighted_stage[1:0], engine_read};
        end
    end

    // data pipeline
    wire data_clk;

    pnc_clock_gate u_data_gate (
        .clk(clk),
        .enable(bin_active | (|bin_stage)),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    reg [31:0] bin_delay1;
    reg [31:0] bin_delay2;
    reg [31:0] bin_delay3;

    always @(posedge data_clk) begin
        bin_delay1 <= fft_out_data;
        bin_delay2 <= bin_delay1;
        bin_delay3 <= bin_delay2;
    end

    // operands of the three products
    // (xi + j xq)(wi + j wq) takes wi (xi + xq) - xq (wi + wq) as its real part
    // and wi (xi + xq) + xi (wq - wi) as its imaginary part. An unweighted bin
    // gets exactly 1.0 here, which returns it unchanged.
    wire signed [15:0] weight_i = weighted_stage[2] ? weight_data[31:16] : 16'sh4000;
    wire signed [15:0] weight_q = weighted_stage[2] ? weight_data[15:0] : 16'sh0000;
    wire signed [15:0] delayed_i = bin_delay3[31:16];
    wire signed [15:0] delayed_q = bin_delay3[15:0];

    reg signed [15:0] x_i;
    reg signed [15:0] x_q;
    reg signed [16:0] x_sum;
    reg signed [15:0] w_i;
    reg signed [16:0] w_sum;
    reg signed [16:0] w_difference;

    always @(posedge data_clk) begin
        x_i <= delayed_i;
        x_q <= delayed_q;
        x_sum <= delayed_i + delayed_q;
        w_i <= weight_i;
        w_sum <= weight_i + weight_q;
        w_difference <= weight_q - weight_i;
    end

    // stage 1, partial products on each byte of the weight operands
    wire signed [7:0] w_i_high = w_i[15:8];
    wire signed [8:0] w_i_low = {1'b0, w_i[7:0]};
    wire signed [8:0] w_sum_high = w_sum[16:8];
    wire signed [8:0] w_sum_low = {1'b0, w_sum[7:0]};
    wire signed [8:0] w_difference_high = w_difference[16:8];
    wire signed [8:0] w_difference_low = {1'b0, w_difference[7:0]};

    reg signed [24:0] common_high;
    reg signed [25:0] common_low;
    reg signed [24:0] real_high;
    reg signed [24:0] real_low;
    reg signed [24:0] imag_high;
    reg signed [24:0] imag_low;

    always @(posedge data_clk) begin
        common_high <= x_sum * w_i_high;
        common_low <= x_sum * w_i_low;
        real_high <= x_q * w_sum_high;
        real_low <= x_q * w_sum_low;
        imag_high <= x_i * w_difference_high;
        imag_low <= x_i * w_difference_low;
    end

    // stage 2, byte sums
    // The high and the low bytes are summed apart, and stage 3 adds the two
    // words ahead of the saturation. The low word's last byte cannot carry into
    // the high word, so only its upper bits are kept.
    wire signed [25:0] common_high_word = common_high;
    wire signed [26:0] common_low_word = common_low;
    wire signed [26:0] real_low_word = real_low;
    wire signed [26:0] imag_low_word = imag_low;
    wire signed [26:0] low_i = common_low_word - real_low_word + 27'sd8192;
    wire signed [26:0] low_q = common_low_word + imag_low_word + 27'sd8192;
    reg  signed [25:0] high_sum_i;
    reg  signed [25:0] high_sum_q;
    reg  signed [18:0] low_sum_i;
    reg  signed [18:0] low_sum_q;

    always @(posedge data_clk) begin
        high_sum_i <= common_high_word - real_high;
        high_sum_q <= common_high_word + imag_high;
        low_sum_i <= low_i[26:8];
        low_sum_q <= low_q[26:8];
    end

    // stage 3, final sums and saturation
    wire signed [25:0] total_i = high_sum_i + low_sum_i;
    wire signed [25:0] total_q = high_sum_q + low_sum_q;
    wire signed [19:0] scaled_i = total_i[25:6];
    wire signed [19:0] scaled_q = total_q[25:6];
    reg         [15:0] result_i;
    reg         [15:0] result_q;

    always @(posedge data_clk) begin
        if (scaled_i > 20'sd32767) begin
            result_i <= 16'h7fff;
        end else if (scaled_i < -20'sd32768) begin
            result_i <= 16'h8000;
        end else begin
            result_i <= scaled_i[15:0];
        end
        if (scaled_q > 20'sd32767) begin
            result_q <= 16'h7fff;
        end else if (scaled_q < -20'sd32768) begin
            result_q <= 16'h8000;
        end else begin
            result_q <= scaled_q[15:0];
        end
    end

    // spectrum reorder write
    reg [LOG2_LEN-1:0] write_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= {LOG2_LEN{1'b0}};
        end else if (bin_stage[6]) begin
            write_slot <= write_slot + 1'b1;
        end
    end

    assign spec_write_en = bin_stage[6] & pass_written;
    assign spec_write_bank = pass_bank;
    assign spec_write_addr = bit_reverse(write_slot);
    assign spec_write_data = {result_i, result_q};

endmodule
