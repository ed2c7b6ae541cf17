module pnc_sample_in (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             bist_mode,
    input      [11:0] smp_ref_i,
    input      [11:0] smp_ref_q,
    input      [11:0] smp_beat_i,
    input      [11:0] smp_beat_q,
    input             smp_valid,
    output            take,
    output            issue,
    output            issue_held,
    output     [11:0] ref_i,
    output     [11:0] ref_q,
    output     [11:0] beat_i,
    output     [11:0] beat_q,
    output            stream_break,
    output reg        cadence_event,
    output reg [31:0] sample_count
);

    // port registers
    reg [47:0] port_sample;
    reg        port_valid;

    always @(posedge clk) begin
        port_sample <= {smp_ref_i, smp_ref_q, smp_beat_i, smp_beat_q};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= smp_valid;
        end
    end

    assign take = port_valid & ~bist_mode;

    // cadence check
    reg       first;
    reg [2:0] since_take;
    wire      off_cadence = since_take != 3'd3;
    wire      new_break = first | off_cadence;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b1;
            since_take <= 3'd0;
            cadence_event <= 1'b0;
        end else begin
            cadence_event <= take & ~first & off_cadence;
            if (take) begin
                first <= 1'b0;
                since_take <= 3'd1;
            end else if (since_take != 3'd4) begin
                since_take <= since_take + 3'd1;
            end
        end
    end

    wire count_clk;

    pnc_clock_gate u_count_gate (
        .clk(clk),
        .enable(take),
        .scan_en(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
        end else begin
            sample_count <= sample_count + 32'd1;
        end
    end

    // issue grid
    // A sample is passed on 0 to 2 cycles after it is taken, so that issues
    // stay a multiple of three cycles apart while the interpolator's shared
    // multiplier still holds earlier samples. A sample taken while another
    // waits pushes the waiting one out at once.
    reg       held;
    reg [3:0] since_issue;
    wire      grid_open = (since_issue == 4'd3) | (since_issue == 4'd6) | (since_issue == 4'd9) | (since_issue == 4'd12);
    wire      issue_new = take & ~held & grid_open;
    wire      hold_load = take & ~issue_new;

    assign issue_held = held & (grid_open | take);
    assign issue = issue_held | issue_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            since_issue <= 4'd12;
        end else begin
            held <= hold_load | (held & ~issue_held);
            if (issue) begin
                since_issue <= 4'd1;
            end else if (since_issue != 4'd12) begin
                since_issue <= since_issue + 4'd1;
            end
        end
    end

    wire hold_clk;

    pnc_clock_gate u_hold_gate (
        .clk(clk),
        .enable(hold_load),
        .scan_en(scan_en),
        .gated_clk(hold_clk)
    );

    reg [47:0] hold_sample;
    reg        hold_break;

    always @(posedge hold_clk) begin
        hold_sample <= port_sample;
        hold_break <= new_break;
    end

    wire [47:0] sample = held ? hold_sample : port_sample;

    assign ref_i = sample[47:36];
    assign ref_q = sample[35:24];
    assign beat_i = sample[23:12];
    assign beat_q = sample[11:0];
    assign stream_break = held ? hold_break : new_break;

endmodule
