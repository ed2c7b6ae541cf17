module pnc_window (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             bist_mode,
    input      [23:0] wd_delay,
    input             wd_valid,
    output reg        wd_ready,
    input             smp_valid,
    input      [23:0] ref_freq,
    input             take,
    input      [7:0]  count_low,
    input             issue,
    input      [23:0] issue_delay,
    input             issue_chirp,
    output     [23:0] take_delay,
    output            take_chirp,
    output reg [9:0]  delay_int,
    output reg        chirp_late,
    output reg [13:0] fraction_late,
    output     [15:0] sweep,
    output reg        clamp_event,
    output            clamp_high_event,
    output     [23:0] delay_now
);

    localparam [23:0] DELAY_MIN = 24'h010000;
    localparam [23:0] DELAY_MAX = 24'hFEC000;

    // hold-off until the carrier loop has settled
    // The flag is set by the taken sample that carries the sample counter
    // into bit 8 (sample 255 after a core reset), and only a core reset
    // clears it. It stays set when the counter wraps.
    reg  settled;
    wire settle = take & (&count_low) & ~settled;
    wire settled_next = settled | settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else begin
            settled <= settled_next;
        end
    end

    // handshake at the pins
    // wd_ready must fall in the cycle after a transfer and rise in the cycle
    // after the next sample, so its register looks at the pins directly. It
    // takes the flag's next state, so that it can first rise two cycles after
    // sample 255 is at the pins.
    // wd_valid only selects between the two next states of wd_ready, because
    // its input delay leaves it the least of the cycle.
    reg  waiting;
    wire transfer = wd_valid & wd_ready;
    wire sample_at_pins = smp_valid & ~bist_mode;
    wire waiting_next = transfer | (waiting & ~sample_at_pins);
    wire ready_idle = ~bist_mode & ~(waiting & ~sample_at_pins) & settled_next;
    wire ready_offered = ready_idle & ~wd_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            wd_ready <= 1'b0;
        end else begin
            waiting <= waiting_next;
            wd_ready <= wd_valid ? ready_offered : ready_idle;
        end
    end

    // port registers
    reg [23:0] port_delay;
    reg        port_transfer;

    always @(posedge clk) begin
        port_delay <= wd_delay;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_transfer <= 1'b0;
        end else begin
            port_transfer <= transfer;
        end
    end

    // clamp
    wire        below = port_delay < DELAY_MIN;
    wire        above = port_delay > DELAY_MAX;
    wire [23:0] clamped = below ? DELAY_MIN : above ? DELAY_MAX : port_delay;
    reg         pending;
    reg  [23:0] pending_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_delay <= DELAY_MIN;
            clamp_event <= 1'b0;
        end else begin
            pending <= port_transfer | (pending & ~take);
            clamp_event <= port_transfer & (below | above);
            if (port_transfer) begin
                pending_delay <= clamped;
            end
        end
    end

    // The bound that the clamp took: the delay just loaded is 1,019.0 (top bit set) after a delay above the
    // range and 4.0 (top bit clear) after one below it, in the cycle in which clamp_event is high.
    assign clamp_high_event = clamp_event & pending_delay[23];

    // delay of each taken sample
    reg         first;
    reg  [23:0] current_delay;

    assign take_delay = pending ? pending_delay : current_delay;
    assign take_chirp = pending | first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b1;
            current_delay <= DELAY_MIN;
        end else if (take) begin
            // sample 256 starts a chirp again, from the settled loop
            first <= settle;
            current_delay <= take_delay;
        end
    end

    assign delay_now = current_delay;

    // chirp state
    reg [6:2] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 5'd0;
        end else begin
            stage <= {stage[5:2], issue};
        end
    end

    wire chirp_clk;

    pnc_clock_gate u_chirp_gate (
        .clk(clk),
        .enable(issue),
        .scan_en(scan_en),
        .gated_clk(chirp_clk)
    );

    reg        chirp_start;
    reg [13:0] fraction;
    reg [23:0] product_delay;
    reg [23:0] product_freq;

    always @(posedge chirp_clk) begin
        chirp_start <= issue_chirp;
        delay_int <= issue_delay[23:14];
        fraction <= issue_delay[13:0];
        if (issue_chirp) begin
            product_delay <= issue_delay;
            product_freq <= ref_freq;
        end
    end

    // sweep step, one byte of the delay a cycle
    reg  [1:0]  product_phase;
    reg  [31:0] product_sum;
    reg  [23:0] sweep_step;
    wire [7:0]  product_slice = (product_phase == 2'd0) ? product_delay[7:0] :
                                (product_phase == 2'd1) ? product_delay[15:8] : product_delay[23:16];
    wire [31:0] product_carry = (product_phase == 2'd0) ? 32'd0 : {8'd0, product_sum[31:8]};
    wire [31:0] product_next = product_freq * product_slice + product_carry;
    wire        product_start = stage[2] & chirp_start;
    wire        product_busy = product_start | (product_phase != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_phase <= 2'd0;
        end else if (product_busy) begin
            product_phase <= (product_phase == 2'd2) ? 2'd0 : product_phase + 2'd1;
        end
    end

    wire product_clk;
    wire step_clk;

    pnc_clock_gate u_product_gate (
        .clk(clk),
        .enable(product_busy),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    pnc_clock_gate u_step_gate (
        .clk(clk),
        .enable(product_phase == 2'd2),
        .scan_en(scan_en),
        .gated_clk(step_clk)
    );

    always @(posedge product_clk) begin
        product_sum <= product_next;
    end

    always @(posedge step_clk) begin
        sweep_step <= {product_next[21:0], product_sum[7:6]};
    end

    // handoff to the interpolator, held for three cycles
    wire late_clk;

    pnc_clock_gate u_late_gate (
        .clk(clk),
        .enable(stage[4]),
        .scan_en(scan_en),
        .gated_clk(late_clk)
    );

    always @(posedge late_clk) begin
        chirp_late <= chirp_start;
        fraction_late <= fraction;
    end

    // sweep phase
    reg [23:0] sweep_phase;
    wire       sweep_clk;

    pnc_clock_gate u_sweep_gate (
        .clk(clk),
        .enable(stage[6]),
        .scan_en(scan_en),
        .gated_clk(sweep_clk)
    );

    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_phase <= 24'd0;
        end else begin
            sweep_phase <= chirp_late ? 24'd0 : sweep_phase + sweep_step;
        end
    end

    assign sweep = sweep_phase[23:8];

endmodule
