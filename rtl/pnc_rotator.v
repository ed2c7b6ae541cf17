module pnc_rotator (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                issue,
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

    // one iteration on {x, y, z}, turning z towards zero
    function [47:0] iterate;
        input [47:0] state;
        input integer i;
        reg signed [15:0] x;
        reg signed [15:0] y;
        reg        [15:0] z;
        begin
            x = state[47:32];
            y = state[31:16];
            z = state[15:0];
            if (!z[15]) begin
                iterate = {x - (y >>> i), y + (x >>> i), z - arctan(i)};
            end else begin
                iterate = {x + (y >>> i), y - (x >>> i), z + arctan(i)};
            end
        end
    endfunction

    // The same iteration, turned by registered copies of the sign of z, one
    // for each of x, y and z. The sign bit alone would drive 48 selects and
    // cost the stage about 0.8 ns of buffers.
    function [47:0] iterate_turned;
        input [47:0] state;
        input integer i;
        input [2:0] turn;
        reg signed [15:0] x;
        reg signed [15:0] y;
        reg        [15:0] z;
        begin
            x = state[47:32];
            y = state[31:16];
            z = state[15:0];
            iterate_turned[47:32] = turn[0] ? x + (y >>> i) : x - (y >>> i);
            iterate_turned[31:16] = turn[1] ? y - (x >>> i) : y + (x >>> i);
            iterate_turned[15:0] = turn[2] ? z + arctan(i) : z - arctan(i);
        end
    endfunction

    // beat samples and partial angles wait in eight slots
    reg [2:0]  beat_slot;
    reg [2:0]  angle_slot;
    reg [2:0]  read_slot;
    wire [24:0] beat_store [0:7];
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

            reg [24:0] beat_entry;
            reg [15:0] angle_entry;

            always @(posedge beat_clk) begin
                beat_entry <= {stream_break, beat_i, beat_q};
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

    reg [24:0] beat_ready;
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

    reg        [15:0] start_z;
    reg signed [15:0] start_x;
    reg signed [15:0] start_y;
    reg signed [15:0] start_x_negated;
    reg signed [15:0] start_y_negated;
    reg               start_break;
    wire              start_clk;

    pnc_clock_gate u_start_gate (
        .clk(clk),
        .enable(stage[20]),
        .scan_en(scan_en),
        .gated_clk(start_clk)
    );

    always @(posedge start_clk) begin
        start_z <= angle;
        start_x <= x_in;
        start_y <= y_in;
        start_x_negated <= -x_in;
        start_y_negated <= -y_in;
        start_break <= beat_ready[24];
    end

    // stage valids
    reg [7:1] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
            rotated_valid <= 1'b0;
        end else begin
            valid <= {valid[6:1], stage[20]};
            rotated_valid <= valid[7];
        end
    end

    wire [6:0] stage_clk;

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_gate
            pnc_clock_gate u_gate (
                .clk(clk),
                .enable(valid[k+1]),
                .scan_en(scan_en),
                .gated_clk(stage_clk[k])
            );
        end
    endgenerate

    // outer half-plane folded in
    wire        fold = start_z[15] ^ start_z[14];
    wire [47:0] folded = fold ? {start_x_negated, start_y_negated, ~start_z[15], start_z[14:0]} :
                                {start_x, start_y, start_z};

    // two iterations a stage
    wire [47:0] state [0:5];
    wire [2:0]  turn [0:5];
    wire [5:0]  break_flag;
    wire [47:0] first_next = iterate(iterate(folded, 0), 1);
    reg  [47:0] first_state;
    reg  [2:0]  first_turn;
    reg         first_break;

    always @(posedge stage_clk[0]) begin
        first_state <= first_next;
        first_turn <= {3{first_next[15]}};
        first_break <= start_break;
    end

    assign state[0] = first_state;
    assign turn[0] = first_turn;
    assign break_flag[0] = first_break;

    generate
        for (k = 1; k < 6; k = k + 1) begin : g_stage
            wire [47:0] stage_next = iterate(iterate_turned(state[k-1], 2 * k, turn[k-1]), 2 * k + 1);
            reg  [47:0] stage_state;
            reg  [2:0]  stage_turn;
            reg         stage_break;

            always @(posedge stage_clk[k]) begin
                stage_state <= stage_next;
                stage_turn <= {3{stage_next[15]}};
                stage_break <= break_flag[k-1];
            end

            assign state[k] = stage_state;
            assign turn[k] = stage_turn;
            assign break_flag[k] = stage_break;
        end
    endgenerate

    wire [47:0] last = iterate(iterate_turned(state[5], 12, turn[5]), 13);

    always @(posedge stage_clk[6]) begin
        rotated_data <= last[47:16];
        rotated_break <= break_flag[5];
    end

endmodule
