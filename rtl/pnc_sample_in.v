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

    // A sample that comes while two still wait and none can leave is not taken.
    wire room;

    assign take = port_valid & ~bist_mode & room;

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
    // A sample is passed on when the grid opens, so that issues stay a multiple
    // of three cycles apart while the interpolator's shared multiplier still
    // holds earlier samples. Up to two samples wait, oldest first, with the
    // delay and chirp flag that the window gave them when they were taken.
    reg  [1:0] waiting;
    reg  [3:0] since_issue;
    wire       grid_open = (since_issue == 4'd3) | (since_issue == 4'd6) | (since_issue == 4'd9) | (since_issue == 4'd12);
    wire       issue_queued = (waiting != 2'd0) & grid_open;
    wire       issue_new = take & (waiting == 2'd0) & grid_open;
    wire       push = take & ~issue_new;

    assign room = (waiting != 2'd2) | grid_open;
    assign issue = issue_queued | issue_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 2'd0;
            since_issue <= 4'd12;
        end else begin
            waiting <= waiting + {1'b0, push} - {1'b0, issue_queued};
            if (issue) begin
                since_issue <= 4'd1;
            end else if (since_issue != 4'd12) begin
                since_issue <= since_issue + 4'd1;
            end
        end
    end

    // waiting samples
    wire [73:0] arriving = {new_break, take_chirp, take_delay, port_sample};
    wire        first_load = (push & (waiting == 2'd0)) | (issue_queued & (push | (waiting == 2'd2)));
    wire        second_load = push & (issue_queued ? (waiting == 2'd2) : (waiting == 2'd1));
    wire        first_clk;
    wire        second_clk;

    pnc_clock_gate u_first_gate (
        .clk(clk),
        .enable(first_load),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    pnc_clock_gate u_second_gate (
        .clk(clk),
        .enable(second_load),
        .scan_en(scan_en),
        .gated_clk(second_clk)
    );

    reg [73:0] first_entry;
    reg [73:0] second_entry;

    always @(posedge first_clk) begin
        first_entry <= (issue_queued & (waiting == 2'd2)) ? second_entry : arriving;
    end

    always @(posedge second_clk) begin
        second_entry <= arriving;
    end

    wire [73:0] issued = issue_queued ? first_entry : arriving;

    assign ref_i = issued[47:36];
    assign ref_q = issued[35:24];
    assign beat_i = issued[23:12];
    assign beat_q = issued[11:0];
    assign issue_delay = issued[71:48];
    assign issue_chirp = issued[72];
    assign stream_break = issued[73];

endmodule
