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
    input      [23:0] take_delay,
    input             take_chirp,
    output            take,
    output            issue,
    output            issue_early,
    output     [23:0] issue_delay,
    output            issue_chirp,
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
    wire      new_early = ~first & ((since_take == 3'd1) | (since_take == 3'd2));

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
    // Every sample, early ones too, is passed on a multiple of three cycles
    // after the last, so that the shared CORDIC stages, the interpolator's
    // multiplier and the single-sample registers of the phase path see the
    // steady cadence. Up to two taken samples wait in order. A sample taken
    // while two wait pushes the older one out at once, off the grid.
    reg       held_first;
    reg       held_second;
    reg [3:0] since_issue;
    wire      grid_open = (since_issue == 4'd3) | (since_issue == 4'd6) | (since_issue == 4'd9) | (since_issue == 4'd12);
    wire      issue_held = held_first & (grid_open | (take & held_second));
    wire      issue_new = take & ~held_first & grid_open;
    wire      hold_shift = issue_held & held_second;
    wire      hold_first = take & ~issue_new & (~held_first | (issue_held & ~held_second));
    wire      hold_second = take & held_first & ~(issue_held & ~held_second);

    assign issue = issue_held | issue_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_first <= 1'b0;
            held_second <= 1'b0;
            since_issue <= 4'd12;
        end else begin
            held_first <= held_second | (held_first & ~issue_held) | hold_first;
            held_second <= hold_second | (held_second & ~issue_held);
            if (issue) begin
                since_issue <= 4'd1;
            end else if (since_issue != 4'd12) begin
                since_issue <= since_issue + 4'd1;
            end
        end
    end

    wire first_clk;
    wire second_clk;

    pnc_clock_gate u_first_gate (
        .clk(clk),
        .enable(hold_first | hold_shift),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    pnc_clock_gate u_second_gate (
        .clk(clk),
        .enable(hold_second),
        .scan_en(scan_en),
        .gated_clk(second_clk)
    );

    // sample, break, early flag, delay and chirp start
    wire [74:0] taken = {port_sample, new_break, new_early, take_delay, take_chirp};
    reg  [74:0] first_entry;
    reg  [74:0] second_entry;

    always @(posedge first_clk) begin
        first_entry <= hold_shift ? second_entry : taken;
    end

    always @(posedge second_clk) begin
        second_entry <= taken;
    end

    wire [74:0] issued = issue_held ? first_entry : taken;

    assign ref_i = issued[74:63];
    assign ref_q = issued[62:51];
    assign beat_i = issued[50:39];
    assign beat_q = issued[38:27];
    assign stream_break = issued[26];
    assign issue_early = issued[25];
    assign issue_delay = issued[24:1];
    assign issue_chirp = issued[0];

endmodule
