module pnc_phase_path #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         bist_mode,
    input  [11:0] smp_ref_i,
    input  [11:0] smp_ref_q,
    input  [11:0] smp_beat_i,
    input  [11:0] smp_beat_q,
    input         smp_valid,
    input  [23:0] wd_delay,
    input         wd_valid,
    output        wd_ready,
    input  [23:0] ref_freq,
    output        rotated_valid,
    output [31:0] rotated_data,
    output        rotated_break,
    output        cadence_event,
    output        clamp_event,
    output        clamp_high_event,
    output [31:0] sample_count,
    output [23:0] delay_now,
    output [23:0] carrier,
    input  [15:0] mbist_cmd,
    output [3:0]  mbist_fail,
    output [3:0]  observe
);

    // sample input
    wire        take;
    wire        issue;
    wire [23:0] take_delay;
    wire        take_chirp;
    wire [23:0] issue_delay;
    wire        issue_chirp;
    wire [11:0] ref_i;
    wire [11:0] ref_q;
    wire [11:0] beat_i;
    wire [11:0] beat_q;
    wire        stream_break;

    pnc_sample_in u_sample_in (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .smp_ref_i(smp_ref_i),
        .smp_ref_q(smp_ref_q),
        .smp_beat_i(smp_beat_i),
        .smp_beat_q(smp_beat_q),
        .smp_valid(smp_valid),
        .take_delay(take_delay),
        .take_chirp(take_chirp),
        .take(take),
        .issue(issue),
        .issue_delay(issue_delay),
        .issue_chirp(issue_chirp),
        .ref_i(ref_i),
        .ref_q(ref_q),
        .beat_i(beat_i),
        .beat_q(beat_q),
        .stream_break(stream_break),
        .cadence_event(cadence_event),
        .sample_count(sample_count)
    );

    // window delay and chirp state
    wire [9:0]  delay_int;
    wire        chirp_late;
    wire [13:0] fraction_late;
    wire [15:0] sweep;

    pnc_window u_window (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .wd_delay(wd_delay),
        .wd_valid(wd_valid),
        .wd_ready(wd_ready),
        .smp_valid(smp_valid),
        .ref_freq(ref_freq),
        .take(take),
        .count_low(sample_count[7:0]),
        .issue(issue),
        .issue_delay(issue_delay),
        .issue_chirp(issue_chirp),
        .take_delay(take_delay),
        .take_chirp(take_chirp),
        .delay_int(delay_int),
        .chirp_late(chirp_late),
        .fraction_late(fraction_late),
        .sweep(sweep),
        .clamp_event(clamp_event),
        .clamp_high_event(clamp_high_event),
        .delay_now(delay_now)
    );

    // reference phase
    wire        angle_valid;
    wire [15:0] angle;

    pnc_cordic_vec u_cordic_vec (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(issue),
        .in_i(ref_i),
        .in_q(ref_q),
        .angle_valid(angle_valid),
        .angle(angle)
    );

    // phase integrator
    wire        step_valid;
    wire [15:0] step;
    wire        phase_valid;
    wire [15:0] phase;

    pnc_phase_acc u_phase_acc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ref_freq(ref_freq),
        .angle_valid(angle_valid),
        .angle(angle),
        .step_valid(step_valid),
        .step(step),
        .phase_valid(phase_valid),
        .phase(phase),
        .carrier(carrier)
    );

    // phase history
    wire        taps_valid;
    wire [15:0] tap_newer;
    wire [15:0] tap_current;
    wire [15:0] tap_older;
    wire [15:0] tap_oldest;

    pnc_history u_history (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .issue(issue),
        .delay_int(delay_int),
        .phase_valid(phase_valid),
        .phase(phase),
        .taps_valid(taps_valid),
        .tap_newer(tap_newer),
        .tap_current(tap_current),
        .tap_older(tap_older),
        .tap_oldest(tap_oldest),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail),
        .observe(observe)
    );

    // interpolator
    wire [21:0] offset;

    pnc_farrow u_farrow (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .taps_valid(taps_valid),
        .tap_newer(tap_newer),
        .tap_current(tap_current),
        .tap_older(tap_older),
        .tap_oldest(tap_oldest),
        .chirp(chirp_late),
        .fraction(fraction_late),
        .carrier(carrier),
        .result(offset)
    );

    // rotator
    pnc_rotator u_rotator (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .issue(issue),
        .beat_i(beat_i),
        .beat_q(beat_q),
        .stream_break(stream_break),
        .step_valid(step_valid),
        .tap_current(tap_current),
        .sweep(sweep),
        .phase(phase),
        .step(step),
        .offset(offset),
        .rotated_valid(rotated_valid),
        .rotated_data(rotated_data),
        .rotated_break(rotated_break)
    );

endmodule
