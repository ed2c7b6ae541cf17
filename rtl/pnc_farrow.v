module pnc_farrow (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input                    taps_valid,
    input             [15:0] tap_newer,
    input             [15:0] tap_current,
    input             [15:0] tap_older,
    input             [15:0] tap_oldest,
    input                    chirp,
    input             [13:0] fraction,
    input             [23:0] carrier,
    output signed     [21:0] result
);

    // differences around the held carrier step
    reg         coefficient_valid;
    reg  [15:0] held_carrier;
    reg  [15:0] wrapped_older;
    reg  [15:0] wrapped_current;
    reg  [15:0] wrapped_newer;
    reg  [13:0] mu;
    wire [15:0] carrier_step = chirp ? carrier[23:8] : held_carrier;
    wire        difference_clk;

    pnc_clock_gate u_difference_gate (
        .clk(clk),
        .enable(taps_valid),
        .scan_en(scan_en),
        .gated_clk(difference_clk)
    );

    always @(posedge difference_clk) begin
        held_carrier <= carrier_step;
        wrapped_older <= tap_older - tap_oldest - carrier_step;
        wrapped_current <= tap_current - tap_older - carrier_step;
        wrapped_newer <= tap_newer - tap_current - carrier_step;
        mu <= fraction;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_valid <= 1'b0;
        end else begin
            coefficient_valid <= taps_valid;
        end
    end

    // coefficients, six times the cubic
    wire signed [21:0] w1 = {{6{wrapped_older[15]}}, wrapped_older};
    wire signed [21:0] w2 = {{6{wrapped_current[15]}}, wrapped_current};
    wire signed [21:0] w3 = {{6{wrapped_newer[15]}}, wrapped_newer};
    wire signed [21:0] ch = {{6{held_carrier[15]}}, held_carrier};
    wire signed [21:0] c1 = w1 - 5 * w2 - 2 * w3 - 6 * ch;
    wire signed [21:0] c2 = 3 * (w3 - w2);
    wire signed [21:0] c3 = 2 * w2 - w1 - w3;

    // Horner loop
    // The loop is four registers long and each sample goes round it three
    // times. While it holds a sample, samples enter a multiple of three cycles
    // apart, so the three passes of one sample never meet another.
    reg               op_valid;
    reg        [1:0]  op_step;
    reg signed [21:0] op_value;
    reg signed [21:0] op_addend;
    reg signed [21:0] op_next;
    reg        [13:0] op_mu;

    reg               pp_valid;
    reg        [1:0]  pp_step;
    reg signed [27:0] pp_low;
    reg signed [27:0] pp_mid;
    reg signed [26:0] pp_high;
    reg signed [21:0] pp_addend;
    reg signed [21:0] pp_next;
    reg        [13:0] pp_mu;

    reg               sum_valid;
    reg        [1:0]  sum_step;
    reg        [36:0] sum_save;
    reg        [36:0] sum_carry;
    reg signed [21:0] sum_next;
    reg        [13:0] sum_mu;

    reg               h_valid;
    reg        [1:0]  h_step;
    reg signed [21:0] h_value;
    reg signed [21:0] h_next;
    reg        [13:0] h_mu;

    wire again = h_valid & (h_step != 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            pp_valid <= 1'b0;
            sum_valid <= 1'b0;
            h_valid <= 1'b0;
        end else begin
            op_valid <= coefficient_valid | again;
            pp_valid <= op_valid;
            sum_valid <= pp_valid;
            h_valid <= sum_valid;
        end
    end

    // operand select
    always @(posedge clk) begin
        if (coefficient_valid) begin
            op_step <= 2'd1;
            op_value <= c3;
            op_addend <= c2;
            op_next <= c1;
            op_mu <= mu;
        end else begin
            op_step <= h_step + 2'd1;
            op_value <= h_value;
            op_addend <= h_next;
            op_next <= 22'sd0;
            op_mu <= h_mu;
        end
    end

    // partial products on three slices of mu
    always @(posedge clk) begin
        pp_step <= op_step;
        pp_low <= op_value * $signed({1'b0, op_mu[4:0]});
        pp_mid <= op_value * $signed({1'b0, op_mu[9:5]});
        pp_high <= op_value * $signed({1'b0, op_mu[13:10]});
        pp_addend <= op_addend;
        pp_next <= op_next;
        pp_mu <= op_mu;
    end

    // four rows to two
    wire [36:0] row_low = {{9{pp_low[27]}}, pp_low};
    wire [36:0] row_mid = {{4{pp_mid[27]}}, pp_mid, 5'd0};
    wire [36:0] row_high = {pp_high, 10'd0};
    wire [36:0] row_addend = {{1{pp_addend[21]}}, pp_addend, 14'd0};
    wire [36:0] first_save = row_low ^ row_mid ^ row_high;
    wire [36:0] first_carry = {(row_low[35:0] & row_mid[35:0]) | (row_low[35:0] & row_high[35:0]) | (row_mid[35:0] & row_high[35:0]), 1'b0};

    always @(posedge clk) begin
        sum_step <= pp_step;
        sum_save <= first_save ^ first_carry ^ row_addend;
        sum_carry <= {(first_save[35:0] & first_carry[35:0]) | (first_save[35:0] & row_addend[35:0]) | (first_carry[35:0] & row_addend[35:0]), 1'b0};
        sum_next <= pp_next;
        sum_mu <= pp_mu;
    end

    // final add, scaled back by 2^14
    wire [36:0] total = sum_save + sum_carry;

    always @(posedge clk) begin
        h_step <= sum_step;
        h_value <= total[35:14];
        h_next <= sum_next;
        h_mu <= sum_mu;
    end

    assign result = h_value;

    // a new sample must never take the operands from a pass still going round
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(coefficient_valid && again))
        else $error("interpolator: a new sample met a pass of an older one in the Horner loop");

endmodule
