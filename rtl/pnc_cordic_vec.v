module pnc_cordic_vec (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         in_valid,
    input  [11:0] in_i,
    input  [11:0] in_q,
    output        angle_valid,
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

    // one iteration on {x, y, z}, turning y towards zero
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
            if (!y[15]) begin
                iterate = {x + (y >>> i), y - (x >>> i), z + arctan(i)};
            end else begin
                iterate = {x - (y >>> i), y + (x >>> i), z - arctan(i)};
            end
        end
    endfunction

    // The same iteration, turned by registered copies of the sign of y, one
    // for each of x, y and z. The sign bit alone would drive 48 selects.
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
            iterate_turned[47:32] = turn[0] ? x - (y >>> i) : x + (y >>> i);
            iterate_turned[31:16] = turn[1] ? y + (x >>> i) : y - (x >>> i);
            iterate_turned[15:0] = turn[2] ? z - arctan(i) : z + arctan(i);
        end
    endfunction

    // stage valids
    reg [7:1] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
        end else begin
            valid <= {valid[6:1], in_valid};
        end
    end

    wire [7:0] enable = {valid, in_valid};
    wire [6:0] stage_clk;

    genvar s;
    generate
        for (s = 0; s < 7; s = s + 1) begin : g_gate
            pnc_clock_gate u_gate (
                .clk(clk),
                .enable(enable[s]),
                .scan_en(scan_en),
                .gated_clk(stage_clk[s])
            );
        end
    endgenerate

    // left half-plane folded into the right
    wire signed [15:0] x_in = {{2{in_i[11]}}, in_i, 2'b00};
    wire signed [15:0] y_in = {{2{in_q[11]}}, in_q, 2'b00};
    wire [47:0] folded = in_i[11] ? {-x_in, -y_in, 16'h8000} : {x_in, y_in, 16'h0000};

    // two iterations a stage, the first stage only one
    wire [47:0] state [0:6];
    wire [2:0]  turn [0:6];
    wire [47:0] first_next = iterate(folded, 0);
    reg  [47:0] first_state;
    reg  [2:0]  first_turn;

    always @(posedge stage_clk[0]) begin
        first_state <= first_next;
        first_turn <= {3{first_next[31]}};
    end

    assign state[0] = first_state;
    assign turn[0] = first_turn;

    generate
        for (s = 1; s < 7; s = s + 1) begin : g_stage
            wire [47:0] stage_next = iterate(iterate_turned(state[s-1], 2 * s - 1, turn[s-1]), 2 * s);
            reg  [47:0] stage_state;
            reg  [2:0]  stage_turn;

            always @(posedge stage_clk[s]) begin
                stage_state <= stage_next;
                stage_turn <= {3{stage_next[31]}};
            end

            assign state[s] = stage_state;
            assign turn[s] = stage_turn;
        end
    endgenerate

    // last iteration moves z only
    wire [15:0] last_z = state[6][15:0];

    assign angle = turn[6][2] ? last_z - 16'd1 : last_z + 16'd1;
    assign angle_valid = valid[7];

endmodule
