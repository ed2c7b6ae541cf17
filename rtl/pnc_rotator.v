module pnc_rotator (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                issue,
    input                issue_early,
    input         [11:0] beat_i,
    input         [11:0] beat_q,
    input                stream_break,
    input                step_valid,
    input         [15:0] tap_current,
    input         [15:0] sweep,
    input         [15:0] phase,
    input         [15:0] step,
    input  signed [21:0] offset,
    output reg           rotated_valid,
    output reg    [31:0] rotated_data,
    output reg           rotated_break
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

    // one iteration on {x, y, z}, turning z towards zero, in the pass selected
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
            if (!z[15]) begin
                iterate = {x - y_shifted, y + x_shifted, z - turn};
            end else begin
                iterate = {x + y_shifted, y - x_shifted, z + turn};
            end
        end
    endfunction

    // beat samples and partial angles wait in eight slots
    // Every stage here counts from the sample's own step strobe, not from the
    // interpolator, so a sample that meets another in the shared multiplier
    // after a cadence error spoils only its own value and never the order.
    reg [2:0]  beat_slot;
    reg [2:0]  angle_slot;
    reg [2:0]  read_slot;
    wire [25:0] beat_store [0:7];
    wire [15:0] angle_store [0:7];
    reg [20:10] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_slot <= 3'd0;
            angle_slot <= 3'd0;
            read_slot <= 3'd0;
            stage <= 11'd0;
        end else begin
            stage <= {stage[19:10], step_valid};
            if (issue) begin
                beat_slot <= beat_slot + 3'd1;
            end
            if (step_valid) begin
                angle_slot <= angle_slot + 3'd1;
            end
            if (stage[19]) begin
                read_slot <= read_slot + 3'd1;
            end
        end
    end

    // phi(p) - R(n)/256 - phi(n), with phi(n) = phase + step in this cycle
    wire [15:0] partial = tap_current - sweep - phase - step;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_slot
            wire beat_clk;
            wire angle_clk;

            pnc_clock_gate u_beat_gate (
                .clk(clk),
                .enable(issue & (beat_slot == k)),
                .scan_en(scan_en),
                .gated_clk(beat_clk)
            );

            pnc_clock_gate u_angle_gate (
                .clk(clk),
                .enable(step_valid & (angle_slot == k)),
                .scan_en(scan_en),
                .gated_clk(angle_clk)
            );

            reg [25:0] beat_entry;
            reg [15:0] angle_entry;

            always @(posedge beat_clk) begin
                beat_entry <= {stream_break, issue_early, beat_i, beat_q};
            end

            always @(posedge angle_clk) begin
                angle_entry <= partial;
            end

            assign beat_store[k] = beat_entry;
            assign angle_store[k] = angle_entry;
        end
    endgenerate

    wire read_clk;

    pnc_clock_gate u_read_gate (
        .clk(clk),
        .enable(stage[19]),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    reg [25:0] beat_ready;
    reg [15:0] partial_ready;

    always @(posedge read_clk) begin
        beat_ready <= beat_store[read_slot];
        partial_ready <= angle_store[read_slot];
    end

    // rotation angle: -theta = delta + phi(p) - phi(n) - R(n)/256,
    // with delta = (offset * 21845 + 2^16) >> 17 folded into one sum
    wire signed [32:0] offset_sum = offset * 33'sd21845 + $signed({partial_ready, 17'h10000});
    wire        [15:0] angle = offset_sum[32:17];

    wire signed [15:0] x_in = {{2{beat_ready[23]}}, beat_ready[23:12], 2'b00};
    wire signed [15:0] y_in = {{2{beat_ready[11]}}, beat_ready[11:0], 2'b00};

    // an early sample is not rotated and leaves its start values unchanged
    wire start = stage[20] & ~beat_ready[24];

    reg        [15:0] start_z;
    reg signed [15:0] start_x;
    reg signed [15:0] start_y;
    reg signed [15:0] start_x_negated;
    reg signed [15:0] start_y_negated;
    wire              start_clk;

    pnc_clock_gate u_start_gate (
        .clk(clk),
        .enable(start),
        .scan_en(scan_en),
        .gated_clk(start_clk)
    );

    always @(posedge start_clk) begin
        start_z <= angle;
        start_x <= x_in;
        start_y <= y_in;
        start_x_negated <= -x_in;
        start_y_negated <= -y_in;
    end

    // sample and pass valids
    // valid and mark carry every sample with its stream-break mark, run only
    // the rotated ones, and its bits select each stage's pass.
    reg [7:1] valid;
    reg [7:1] run;
    reg       first_again;
    reg       second_again;
    reg [7:1] mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
            run <= 7'd0;
            first_again <= 1'b0;
            second_again <= 1'b0;
            rotated_valid <= 1'b0;
        end else begin
            valid <= {valid[6:1], stage[20]};
            run <= {run[6:1], start};
            first_again <= run[1] | run[2];
            second_again <= run[4] | run[5];
            rotated_valid <= valid[7];
        end
    end

    always @(posedge clk) begin
        mark <= {mark[6:1], beat_ready[25]};
        rotated_break <= mark[7];
    end

    wire first_clk;
    wire second_clk;
    wire result_clk;

    pnc_clock_gate u_first_gate (
        .clk(clk),
        .enable(run[1] | first_again),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    pnc_clock_gate u_second_gate (
        .clk(clk),
        .enable(run[4] | second_again),
        .scan_en(scan_en),
        .gated_clk(second_clk)
    );

    pnc_clock_gate u_result_gate (
        .clk(clk),
        .enable(run[7]),
        .scan_en(scan_en),
        .gated_clk(result_clk)
    );

    // outer half-plane folded in
    wire        fold = start_z[15] ^ start_z[14];
    wire [47:0] folded = fold ? {start_x_negated, start_y_negated, ~start_z[15], start_z[14:0]} :
                                {start_x, start_y, start_z};

    // stage 1: fold with 0 and 1, then 2 and 3, then 4 and 5
    reg  [47:0] first_state;
    wire [47:0] first_source = first_again ? first_state : folded;
    wire [47:0] first_half = iterate(first_source, run[2], run[3], 0, 2, 4);
    wire [47:0] first_pair = iterate(first_half, run[2], run[3], 1, 3, 5);

    always @(posedge first_clk) begin
        first_state <= first_pair;
    end

    // stage 2: 6 and 7, 8 and 9, 10 and 11
    reg  [47:0] second_state;
    wire [47:0] second_source = second_again ? second_state : first_state;
    wire [47:0] second_half = iterate(second_source, run[5], run[6], 6, 8, 10);
    wire [47:0] second_pair = iterate(second_half, run[5], run[6], 7, 9, 11);

    always @(posedge second_clk) begin
        second_state <= second_pair;
    end

    // stage 3: 12 and 13 into the result, which an early sample leaves as it is
    wire [47:0] last = iterate(iterate(second_state, 1'b0, 1'b0, 12, 12, 12), 1'b0, 1'b0, 13, 13, 13);

    always @(posedge result_clk) begin
        rotated_data <= last[47:16];
    end

endmodule
