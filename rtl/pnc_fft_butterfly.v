module pnc_fft_butterfly #(
    parameter LOG2_BLOCK = 8,
    parameter ROTATE = 0,
    parameter LEVEL = 0
) (
    input             clk,
    input             rst_n,
    input      [31:0] in_data,
    input             in_start,
    input             in_start_next,
    input      [8:0]  in_marker,
    output     [31:0] delay_in,
    input      [31:0] delay_out,
    output reg [31:0] out_data,
    output reg        out_start,
    output            out_start_next,
    output     [8:0]  out_marker
);

    localparam PHASE_BIT = (ROTATE != 0) ? LOG2_BLOCK - 2 : LOG2_BLOCK - 1;
    localparam LATENCY = (1 << PHASE_BIT) + 1;

    // pass position
    // The combine and swap selects come from registers loaded with the next
    // cycle's position, which the start of the level ahead gives a cycle early.
    reg  [LOG2_BLOCK-1:0] count;
    reg                   pending;
    reg                   combine;
    wire [LOG2_BLOCK-1:0] index = in_start ? {LOG2_BLOCK{1'b0}} : count;
    wire [LOG2_BLOCK-1:0] next_count = index + 1'b1;
    wire [LOG2_BLOCK-1:0] next_index = in_start_next ? {LOG2_BLOCK{1'b0}} : next_count;
    wire                  emit = pending && (index == LATENCY - 1);
    wire                  halve = out_marker[LEVEL];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {LOG2_BLOCK{1'b0}};
            pending <= 1'b0;
            out_start <= 1'b0;
            combine <= 1'b0;
        end else begin
            count <= next_count;
            pending <= in_start | (pending & ~emit);
            out_start <= emit;
            combine <= next_index[PHASE_BIT];
        end
    end

    // second half of a rotating level
    wire swap;

    generate
        if (ROTATE != 0) begin : gen_rotate
            reg second_half;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    second_half <= 1'b0;
                end else begin
                    second_half <= next_index[LOG2_BLOCK-1];
                end
            end
            assign swap = second_half;
        end else begin : gen_plain
            assign swap = 1'b0;
        end
    endgenerate

    assign out_start_next = emit;

    // marker bits for this and later levels
    genvar position;
    generate
        for (position = 0; position < 9; position = position + 1) begin : gen_marker
            if (position >= LEVEL) begin : gen_held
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
