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

    // one iteration on {x, y, z}, turning y towards zero from the side that
    // negative gives
    function [47:0] iterate;
        input [47:0] state;
        input integer i;
        input negative;
        reg signed [15:0] x;
        reg signed [15:0] y;
        reg        [15:0] z;
        begin
            x = state[47:32];
            y = state[31:16];
            z = state[15:0];
            if (!negative) begin
                iterate = {x + (y >>> i), y - (x >>> i), z + arctan(i)};
            end else begin
                iterate = {x - (y >>> i), y + (x >>> i), z - arctan(i)};
            end
        end
    endfunction

    // sign of a + b + carry_in, with the carry into bit 15 looked ahead
    function sum_sign;
        input [15:0] a;
        input [15:0] b;
        input        carry_in;
        reg   [15:0] carry_generate;
        reg   [15:0] carry_propagate;
        integer span;
        integer j;
        begin
            carry_generate = a & b;
            carry_propagate = a | b;
            carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
            for (span = 1; span < 16; span = span * 2) begin
                for (j = 15; j >= span; j = j - 1) begin
                    carry_generate[j] = carry_generate[j] | (carry_propagate[j] & carry_generate[j - span]);
                    carry_propagate[j] = carry_propagate[j] & carry_propagate[j - span];
                end
            end
            sum_sign = a[15] ^ b[15] ^ carry_generate[14];
        end
    endfunction

    // sign of y after iteration i, formed beside the iteration's own adder
    // so that the second iteration of a stage need not wait for its carry
    function y_sign_after;
        input [47:0] state;
        input integer i;
        reg signed [15:0] x;
        reg        [15:0] shifted;
        reg               subtract;
        begin
            x = state[47:32];
            shifted = x >>> i;
            subtract = ~state[31];
            y_sign_after = sum_sign(state[31:16], shifted ^ {16{subtract}}, subtract);
        end
    endfunction

    // a + b or a - b, with the upper byte formed for both carries of the lower
    function [15:0] add_select;
        input [15:0] a;
        input [15:0] b;
        input        subtract;
        reg   [15:0] operand;
        reg   [8:0]  low;
        reg   [7:0]  high_clear;
        reg   [7:0]  high_set;
        begin
            operand = b ^ {16{subtract}};
            low = {1'b0, a[7:0]} + {1'b0, operand[7:0]} + {8'd0, subtract};
            high_clear = a[15:8] + operand[15:8];
            high_set = a[15:8] + operand[15:8] + 8'd1;
            add_select = {low[8] ? high_set : high_clear, low[7:0]};
        end
    endfunction

    // iterations i and i + 1
    // The second direction comes from the looked-ahead sign, and its x, y and
    // z are formed for both directions before it arrives.
    function [47:0] iterate_pair;
        input [47:0] state;
        input integer i;
        reg        [47:0] first;
        reg signed [15:0] x;
        reg signed [15:0] y;
        reg        [15:0] z;
        reg        [15:0] z_up;
        reg        [15:0] z_down;
        reg               negative;
        begin
            first = iterate(state, i, state[31]);
            x = first[47:32];
            y = first[31:16];
            z = first[15:0];
            negative = y_sign_after(state, i);
            z_up = z + arctan(i + 1);
            z_down = z - arctan(i + 1);
            iterate_pair = {add_select(x, y >>> (i + 1), negative), add_select(y, x >>> (i + 1), ~negative), negative ? z_down : z_up};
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
    reg  [47:0] first_state;

    always @(posedge stage_clk[0]) begin
        first_state <= iterate(folded, 0, folded[31]);
    end

    assign state[0] = first_state;

    generate
        for (s = 1; s < 7; s = s + 1) begin : g_stage
            reg [47:0] stage_state;

            always @(posedge stage_clk[s]) begin
                stage_state <= iterate_pair(state[s-1], 2 * s - 1);
            end

            assign state[s] = stage_state;
        end
    endgenerate

    // last iteration moves z only
    wire [15:0] last_z = state[6][15:0];

    assign angle = state[6][31] ? last_z - 16'd1 : last_z + 16'd1;
    assign angle_valid = valid[7];

endmodule
