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
        .wdata(weight_wdata),
        .rdata(weight_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail),
        .observe(observe)
    );

    assign weight_rdata = weight_data;

    // pipeline control
    reg [5:0] bin_stage;
    reg [3:0] weighted_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_stage <= 6'd0;
            weighted_stage <= 4'd0;
        end else begin
            bin_stage <= {bin_stage[4:0], bin_active};
            weighted_stage <= {weighted_stage[2:0], engine_read};
        end
    end

    // data pipeline
    // The bin waits three cycles for its weight. An unweighted bin skips the
    // products and rejoins at the sums, to keep the weight select out of the
    // multiplier inputs.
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

    wire signed [15:0] x_i = bin_delay3[31:16];
    wire signed [15:0] x_q = bin_delay3[15:0];
    wire signed [7:0]  w_i_high = weight_data[31:24];
    wire signed [8:0]  w_i_low = {1'b0, weight_data[23:16]};
    wire signed [7:0]  w_q_high = weight_data[15:8];
    wire signed [8:0]  w_q_low = {1'b0, weight_data[7:0]};

    // stage 1, partial products on each byte of the weight
    reg signed [23:0] ii_high;
    reg signed [24:0] ii_low;
    reg signed [23:0] qq_high;
    reg signed [24:0] qq_low;
    reg signed [23:0] iq_high;
    reg signed [24:0] iq_low;
    reg signed [23:0] qi_high;
    reg signed [24:0] qi_low;
    reg        [31:0] bin_bypass;

    always @(posedge data_clk) begin
        ii_high <= x_i * w_i_high;
        ii_low <= x_i * w_i_low;
        qq_high <= x_q * w_q_high;
        qq_low <= x_q * w_q_low;
        iq_high <= x_i * w_q_high;
        iq_low <= x_i * w_q_low;
        qi_high <= x_q * w_i_high;
        qi_low <= x_q * w_i_low;
        bin_bypass <= bin_delay3;
    end

    // stage 2, complex sums with the rounding constant
    wire signed [32:0] ii = $signed({ii_high[23], ii_high, 8'd0}) + $signed({{8{ii_low[24]}}, ii_low});
    wire signed [32:0] qq = $signed({qq_high[23], qq_high, 8'd0}) + $signed({{8{qq_low[24]}}, qq_low});
    wire signed [32:0] iq = $signed({iq_high[23], iq_high, 8'd0}) + $signed({{8{iq_low[24]}}, iq_low});
    wire signed [32:0] qi = $signed({qi_high[23], qi_high, 8'd0}) + $signed({{8{qi_low[24]}}, qi_low});
    wire signed [32:0] rounded_i = ii - qq + 33'sd8192;
    wire signed [32:0] rounded_q = iq + qi + 33'sd8192;
    reg  signed [18:0] scaled_i;
    reg  signed [18:0] scaled_q;

    always @(posedge data_clk) begin
        if (weighted_stage[3]) begin
            scaled_i <= rounded_i[32:14];
            scaled_q <= rounded_q[32:14];
        end else begin
            scaled_i <= {{3{bin_bypass[31]}}, bin_bypass[31:16]};
            scaled_q <= {{3{bin_bypass[15]}}, bin_bypass[15:0]};
        end
    end

    // stage 3, saturate
    reg         [15:0] result_i;
    reg         [15:0] result_q;

    always @(posedge data_clk) begin
        if (scaled_i > 19'sd32767) begin
            result_i <= 16'h7fff;
        end else if (scaled_i < -19'sd32768) begin
            result_i <= 16'h8000;
        end else begin
            result_i <= scaled_i[15:0];
        end
        if (scaled_q > 19'sd32767) begin
            result_q <= 16'h7fff;
        end else if (scaled_q < -19'sd32768) begin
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
        end else if (bin_stage[5]) begin
            write_slot <= write_slot + 1'b1;
        end
    end

    assign spec_write_en = bin_stage[5] & pass_written;
    assign spec_write_bank = pass_bank;
    assign spec_write_addr = bit_reverse(write_slot);
    assign spec_write_data = {result_i, result_q};

endmodule
