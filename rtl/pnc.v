module pnc #(
    parameter LOG2_LEN = 8
) (
    output [15:0] out_i,
    output [15:0] out_q,
    output        out_valid,
    input         out_ready,
    input  [23:0] wd_delay,
    input         wd_valid,
    output        wd_ready,
    input  [11:0] smp_ref_i,
    input  [11:0] smp_ref_q,
    input  [11:0] smp_beat_i,
    input  [11:0] smp_beat_q,
    input         smp_valid,
    input         rp_req,
    input         rp_write,
    input  [9:0]  rp_addr,
    input  [31:0] rp_wdata,
    output        rp_ack,
    output [31:0] rp_rdata,
    input         clk,
    input         reg_clk,
    input         rst_n,
    input         reg_rst_n,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         bist_mode,
    output        bist_done,
    output        bist_fail
);

    // clocks and resets
    wire core_rst_n;
    wire port_clk;
    wire port_rst_n;

    pnc_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    pnc_clock_mux u_port_clock_mux (
        .clk0(reg_clk),
        .clk1(clk),
        .select(test_mode),
        .clk_out(port_clk)
    );

    // in test mode the port domain is reset from rst_n as well, so that one
    // pin resets every register.
    wire port_reset_source = test_mode ? rst_n : reg_rst_n;

    pnc_reset_sync u_port_reset_sync (
        .clk(port_clk),
        .rst_n_in(port_reset_source),
        .test_mode(test_mode),
        .rst_n_out(port_rst_n)
    );

    // register port
    wire        request;
    wire        request_tag;
    wire        request_write;
    wire [9:0]  request_addr;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        acknowledge_tag;
    wire [31:0] acknowledge_rdata;

    pnc_regport u_regport (
        .reg_clk(port_clk),
        .reg_rst_n(port_rst_n),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .rp_req(rp_req),
        .rp_write(rp_write),
        .rp_addr(rp_addr),
        .rp_wdata(rp_wdata),
        .rp_ack(rp_ack),
        .rp_rdata(rp_rdata),
        .request(request),
        .request_tag(request_tag),
        .request_write(request_write),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .acknowledge_tag(acknowledge_tag),
        .acknowledge_rdata(acknowledge_rdata)
    );

    // register file
    wire [23:0] ref_freq;
    wire [7:0]  scale_forward;
    wire [7:0]  scale_inverse;
    wire        deskew_enable;
    wire        weight_req;
    wire        weight_write;
    wire [7:0]  weight_addr;
    wire [31:0] weight_wdata;
    wire        weight_done;
    wire [31:0] weight_rdata;
    wire        cadence_event;
    wire        clamp_event;
    wire        clamp_high_event;
    wire [31:0] sample_count;
    wire [23:0] delay_now;
    wire [23:0] carrier;
    wire        overflow_event;
    wire        block_event;
    wire [12:0] bist_result;
    wire [3:0]  phase_observe;
    wire [8:0]  deskew_observe;

    pnc_regs #(.LOG2_LEN(LOG2_LEN)) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .request(request),
        .request_tag(request_tag),
        .request_write(request_write),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .acknowledge_tag(acknowledge_tag),
        .acknowledge_rdata(acknowledge_rdata),
        .ref_freq(ref_freq),
        .scale_forward(scale_forward),
        .scale_inverse(scale_inverse),
        .deskew_enable(deskew_enable),
        .weight_req(weight_req),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_wdata(weight_wdata),
        .weight_done(weight_done),
        .weight_rdata(weight_rdata),
        .cadence_event(cadence_event),
        .clamp_event(clamp_event),
        .clamp_high_event(clamp_high_event),
        .sample_count(sample_count),
        .delay_now(delay_now),
        .carrier(carrier),
        .overflow_event(overflow_event),
        .block_event(block_event),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_result(bist_result),
        .observe({deskew_observe, phase_observe})
    );

    // memory self-test
    wire [15:0] mbist_cmd;
    wire [3:0]  phase_fail;
    wire [8:0]  deskew_fail;

    pnc_mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .mbist_fail({deskew_fail, phase_fail}),
        .mbist_cmd(mbist_cmd),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_result(bist_result)
    );

    // phase path
    wire        rotated_valid;
    wire [31:0] rotated_data;
    wire        rotated_break;

    pnc_phase_path #(.LOG2_LEN(LOG2_LEN)) u_phase_path (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .smp_ref_i(smp_ref_i),
        .smp_ref_q(smp_ref_q),
        .smp_beat_i(smp_beat_i),
        .smp_beat_q(smp_beat_q),
        .smp_valid(smp_valid),
        .wd_delay(wd_delay),
        .wd_valid(wd_valid),
        .wd_ready(wd_ready),
        .ref_freq(ref_freq),
        .rotated_valid(rotated_valid),
        .rotated_data(rotated_data),
        .rotated_break(rotated_break),
        .cadence_event(cadence_event),
        .clamp_event(clamp_event),
        .clamp_high_event(clamp_high_event),
        .sample_count(sample_count),
        .delay_now(delay_now),
        .carrier(carrier),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(phase_fail),
        .observe(phase_observe)
    );

    // deskew
    pnc_deskew #(.LOG2_LEN(LOG2_LEN)) u_deskew (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .rotated_valid(rotated_valid),
        .rotated_data(rotated_data),
        .rotated_break(rotated_break),
        .scale_forward(scale_forward),
        .scale_inverse(scale_inverse),
        .deskew_enable(deskew_enable),
        .weight_req(weight_req),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_wdata(weight_wdata),
        .weight_done(weight_done),
        .weight_rdata(weight_rdata),
        .out_i(out_i),
        .out_q(out_q),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .overflow_event(overflow_event),
        .block_event(block_event),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(deskew_fail),
        .observe(deskew_observe)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
