module pnc_fft_butterfly #(
    parameter LOG2_LEN = 8,
    parameter LOG2_BLOCK = 8,
    parameter ROTATE = 0,
    parameter LEVEL = 0
) (
    input             clk,
    input             rst_n,
    input      [31:0] in_data,
    input             in_start,
    input      [8:0]  in_marker,
    output     [31:0] delay_in,
    input      [31:0] delay_out,
    output reg [31:0] out_data,
    output reg        out_start,
    output     [8:0]  out_marker
);

    localparam PHASE_BIT = (ROTATE != 0) ? LOG2_BLOCK - 2 : LOG2_BLOCK - 1;
    localparam LATENCY = (1 << PHASE_BIT) + 1;

    // pass position
    reg  [LOG2_LEN-1:0] count;
    reg                 pending;
    reg  [8:0]          marker;
    wire [LOG2_LEN-1:0] index = in_start ? {LOG2_LEN{1'b0}} : count;
    wire                combine = index[PHASE_BIT];
    wire                swap = (ROTATE != 0) && index[LOG2_BLOCK-1];
    wire                emit = pending && (index == LATENCY - 1);
    wire                halve = marker[LEVEL];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {LOG2_LEN{1'b0}};
            pending <= 1'b0;
            marker <= 9'd0;
            out_start <= 1'b0;
        end else begin
            count <= index + 1'b1;
            pending <= in_start | (pending & ~emit);
            out_start <= emit;
            if (in_start) begin
                marker <= in_marker;
            end
        end
    end

    assign out_marker = marker;

    // sums and differences
    // In the second half of a rotating level the new sample is taken times
    // -j, so I pairs with the new Q and the Q sum and difference trade places.
    wire        [15:0] new_i = swap ? in_data[15:0] : in_data[31:16];
    wire        [15:0] new_q = swap ? in_data[31:16] : in_data[15:0];
    wire signed [17:0] held_i = {{2{delay_out[31]}}, delay_out[31:16]};
    wire signed [17:0] held_q = {{2{delay_out[15]}}, delay_out[15:0]};
    wire signed [17:0] operand_i = {{2{new_i[15]}}, new_i};
    wire signed [17:0] operand_q = {{2{new_q[15]}}, new_q};
    wire signed [17:0] round = {17'd0, halve};

    wire signed [17:0] sum_i = held_i + operand_i + round;
    wire signed [17:0] diff_i = held_i - operand_i + round;
    wire signed [17:0] plus_q = held_q + operand_q + round;
    wire signed [17:0] minus_q = held_q - operand_q + round;
    wire signed [17:0] sum_q = swap ? minus_q : plus_q;
    wire signed [17:0] diff_q = swap ? plus_q : minus_q;

    function [15:0] scale;
        input signed [17:0] value;
        input               shift;
        reg signed [17:0]   shifted;
        begin
            shifted = shift ? value >>> 1 : value;
            if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
                scale = shifted[15:0];
            end else begin
                scale = shifted[17] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    wire [31:0] top = {scale(sum_i, halve), scale(sum_q, halve)};
    wire [31:0] bottom = {scale(diff_i, halve), scale(diff_q, halve)};

    // feedback and output
    assign delay_in = combine ? bottom : in_data;

    always @(posedge clk) begin
        out_data <= combine ? top : delay_out;
    end

endmodule
