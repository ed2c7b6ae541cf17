module pnc_fft_twiddle_mult #(
    parameter LOG2_BLOCK = 8,
    parameter NEXT_LEVEL = 2
) (
    input             clk,
    input             rst_n,
    input      [31:0] in_data,
    input             in_start,
    input      [8:0]  in_marker,
    output reg [31:0] out_data,
    output            out_start,
    output            out_start_next,
    output     [8:0]  out_marker
);

    // pass position
    reg  [LOG2_BLOCK-1:0] count;
    reg  [2:0]            start_delay;
    wire [LOG2_BLOCK-1:0] index = in_start ? {LOG2_BLOCK{1'b0}} : count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {LOG2_BLOCK{1'b0}};
            start_delay <= 3'd0;
        end else begin
            count <= index + 1'b1;
            start_delay <= {start_delay[1:0], in_start};
        end
    end

    assign out_start = start_delay[2];
    assign out_start_next = start_delay[1];

    // marker bits for the later levels
    genvar position;
    generate
        for (position = 0; position < 9; position = position + 1) begin : gen_marker
            if (position >= NEXT_LEVEL) begin : gen_held
                reg held;
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        held <= 1'b0;
                    end else if (in_start) begin
                        held <= in_marker[position];
                    end
                end
                assign out_marker[position] = held;
            end else begin : gen_spent
                assign out_marker[position] = 1'b0;
            end
        end
    endgenerate

    // exponent n * (h + 2g)
    wire [LOG2_BLOCK-3:0] column = index[LOG2_BLOCK-3:0];
    wire [LOG2_BLOCK-1:0] twice = index[LOG2_BLOCK-2] ? {1'b0, column, 1'b0} : {LOG2_BLOCK{1'b0}};
    wire [LOG2_BLOCK-1:0] once = index[LOG2_BLOCK-1] ? {2'b00, column} : {LOG2_BLOCK{1'b0}};
    wire [LOG2_BLOCK-1:0] exponent = twice + once;

    wire signed [15:0] twiddle_real;
    wire signed [15:0] twiddle_diff;
    wire signed [15:0] twiddle_sum;

    pnc_twiddle_rom #(
        .LOG2_BLOCK(LOG2_BLOCK)
    ) u_rom (
        .clk(clk),
        .exponent(exponent),
        .twiddle_real(twiddle_real),
        .twiddle_diff(twiddle_diff),
        .twiddle_sum(twiddle_sum)
    );

    // pre-add, in step with the table register
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;
    reg signed [16:0] sample_sum;

    always @(posedge clk) begin
        sample_i <= in_data[31:16];
        sample_q <= in_data[15:0];
        sample_sum <= $signed(in_data[31:16]) + $signed(in_data[15:0]);
    end

    // three products: c (I + Q), I (d - c), Q (c + d)
    reg signed [31:0] product_common;
    reg signed [31:0] product_i;
    reg signed [31:0] product_q;

    always @(posedge clk) begin
        product_common <= twiddle_real * sample_sum;
        product_i <= sample_i * twiddle_diff;
        product_q <= sample_q * twiddle_sum;
    end

    // complex sum, rounding and saturation
    wire signed [31:0] real_part = product_common - product_q + 32'sd8192;
    wire signed [31:0] imag_part = product_common + product_i + 32'sd8192;

    function [15:0] limit;
        input signed [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
                limit = value[15:0];
            end else begin
                limit = value[17] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        out_data <= {limit(real_part[31:14]), limit(imag_part[31:14])};
    end

endmodule
