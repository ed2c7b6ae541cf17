module pnc_cordic_vec (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         in_valid,
    input         in_early,
    input  [11:0] in_i,
    input  [11:0] in_q,
    output        angle_valid,
    output        angle_early,
    output [15:0] angle
);

    function [15:0] arctan;
        input integer i;
        case (i)
            0: arctan = 16'd8192;
            1: arctan = 16'd4836;
            2: arctan = 16'd2555;
            3: arctan = 16'd1297;
            4: arctan = 16'd651;
            5: arctan = 16'd326;
            6: arctan = 16'd163;
            7: arctan = 16'd81;
            8: arctan = 16'd41;
            9: arctan = 16'd20;
            10: arctan = 16'd10;
            11: arctan = 16'd5;
            12: arctan = 16'd3;
            default: arctan = 16'd1;
        endcase
    endfunction

    // one iteration on {x, y, z}, turning y towards zero, in the pass selected
    function [47:0] iterate;
        input [47:0] state;
        input        pass_second;
        input        pass_third;
        input integer first;
        input integer second;
        input integer third;
        reg signed [15:0] x;
        reg signed [15:0] y;
        reg        [15:0] z;
        reg signed [15:0] x_shifted;
        reg signed [15:0] y_shifted;
        reg        [15:0] turn;
        begin
            x = state[47:32];
            y = state[31:16];
            z = state[15:0];
            x_shifted = pass_third ? x >>> third : pass_second ? x >>> second : x >>> first;
            y_shifted = pass_third ? y >>> third : pass_second ? y >>> second : y >>> first;
            turn = pass_third ? arctan(third) : pass_second ? arctan(second) : arctan(first);
            if (!y[15]) begin
                iterate = {x + y_shifted, y - x_shifted, z + turn};
            end else begin
                iterate = {x - y_shifted, y + x_shifted, z - turn};
            end
        end
    endfunction

    // sample and pass valids
    // valid carries every sample to the integrator, run only the started
    // ones, and its bits select each stage's pass.
    wire       start = in_valid & ~in_early;
    reg  [7:1] valid;
    reg  [7:1] run;
    reg        first_again;
    reg        second_again;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
            run <= 7'd0;
            first_again <= 1'b0;
            second_again <= 1'b0;
        end else begin
            valid <= {valid[6:1], in_valid};
            run <= {run[6:1], start};
            first_again <= start | run[1];
            second_again <= run[3] | run[4];
        end
    end

    wire first_clk;
    wire second_clk;
    wire third_clk;

    pnc_clock_gate u_first_gate (
        .clk(clk),
        .enable(start | first_again),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    pnc_clock_gate u_second_gate (
        .clk(clk),
        .enable(run[3] | second_again),
        .scan_en(scan_en),
        .gated_clk(second_clk)
    );

    pnc_clock_gate u_third_gate (
        .clk(clk),
        .enable(run[6]),
        .scan_en(scan_en),
        .gated_clk(third_clk)
    );

    // left half-plane folded into the right
    wire signed [15:0] x_in = {{2{in_i[11]}}, in_i, 2'b00};
    wire signed [15:0] y_in = {{2{in_q[11]}}, in_q, 2'b00};
    wire [47:0] folded = in_i[11] ? {-x_in, -y_in, 16'h8000} : {x_in, y_in, 16'h0000};

    // stage 1: fold and iteration 0, then 1 and 2, then 3 and 4
    reg  [47:0] first_state;
    wire [47:0] first_half = iterate(first_state, 1'b0, run[2], 1, 1, 3);
    wire [47:0] first_pair = iterate(first_half, 1'b0, run[2], 2, 2, 4);

    always @(posedge first_clk) begin
        first_state <= first_again ? first_pair : iterate(folded, 1'b0, 1'b0, 0, 0, 0);
    end

    // stage 2: 5 and 6, 7 and 8, 9 and 10
    reg  [47:0] second_state;
    wire [47:0] second_source = second_again ? second_state : first_state;
    wire [47:0] second_half = iterate(second_source, run[4], run[5], 5, 7, 9);
    wire [47:0] second_pair = iterate(second_half, run[4], run[5], 6, 8, 10);

    always @(posedge second_clk) begin
        second_state <= second_pair;
    end

    // stage 3: 11 and 12
    reg [47:0] third_state;

    always @(posedge third_clk) begin
        third_state <= iterate(iterate(second_state, 1'b0, 1'b0, 11, 11, 11), 1'b0, 1'b0, 12, 12, 12);
    end

    // last iteration moves z only
    wire [15:0] last_z = third_state[15:0];

    assign angle = third_state[31] ? last_z - 16'd1 : last_z + 16'd1;
    assign angle_valid = valid[7];
    assign angle_early = ~run[7];

endmodule
