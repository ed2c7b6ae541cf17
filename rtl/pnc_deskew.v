module pnc_deskew #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         bist_mode,
    input         rotated_valid,
    input  [31:0] rotated_data,
    input         rotated_break,
    input  [7:0]  scale_forward,
    input  [7:0]  scale_inverse,
    input         deskew_enable,
    input         weight_req,
    input         weight_write,
    input  [7:0]  weight_addr,
    input  [31:0] weight_wdata,
    output        weight_done,
    output [31:0] weight_rdata,
    output [15:0] out_i,
    output [15:0] out_q,
    output        out_valid,
    input         out_ready,
    output        overflow_event,
    output        block_event,
    input  [15:0] mbist_cmd,
    output [8:0]  mbist_fail,
    output [8:0]  observe
);

    // input ring
    wire        ring_write;
    wire        ring_read_start;
    wire        ring_read_enable;
    wire [31:0] ring_data;

    pnc_ring #(
        .LOG2_LEN(LOG2_LEN)
    ) u_ring (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .write_valid(ring_write),
        .write_data(rotated_data),
        .read_start(ring_read_start),
        .read_enable(ring_read_enable),
        .read_data(ring_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[1:0]),
        .observe(observe[1:0])
    );

    // schedule
    wire                spec_read_en;
    wire                spec_read_bank;
    wire [7:0]          spec_read_addr;
    wire [31:0]         spec_data;
    wire                fft_run;
    wire                fft_in_start;
    wire                fft_in_inverse;
    wire [7:0]          fft_in_scale;
    wire [31:0]         fft_in_data;
    wire [31:0]         fft_out_data;
    wire                fft_out_start;
    wire                fft_out_inverse;
    wire                forward_real;
    wire                forward_weighting;
    wire                forward_bank;
    wire                outro_write_en;
    wire                outro_write_bank;
    wire [7:0]          outro_write_addr;
    wire                outro_accept;
    wire                outro_writing;
    wire [LOG2_LEN-1:0] outro_write_slot;
    wire [1:0]          outro_busy;

    pnc_deskew_ctrl #(
        .LOG2_LEN(LOG2_LEN)
    ) u_ctrl (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .rotated_valid(rotated_valid),
        .rotated_break(rotated_break),
        .scale_forward(scale_forward),
        .scale_inverse(scale_inverse),
        .deskew_enable(deskew_enable),
        .ring_write(ring_write),
        .ring_read_start(ring_read_start),
        .ring_read_enable(ring_read_enable),
        .ring_data(ring_data),
        .spec_read_en(spec_read_en),
        .spec_read_bank(spec_read_bank),
        .spec_read_addr(spec_read_addr),
        .spec_data(spec_data),
        .fft_run(fft_run),
        .fft_in_start(fft_in_start),
        .fft_in_inverse(fft_in_inverse),
        .fft_in_scale(fft_in_scale),
        .fft_in_data(fft_in_data),
        .fft_out_start(fft_out_start),
        .fft_out_inverse(fft_out_inverse),
        .forward_real(forward_real),
        .forward_weighting(forward_weighting),
        .forward_bank(forward_bank),
        .outro_write_en(outro_write_en),
        .outro_write_bank(outro_write_bank),
        .outro_write_addr(outro_write_addr),
        .outro_accept(outro_accept),
        .outro_writing(outro_writing),
        .outro_write_slot(outro_write_slot),
        .outro_busy(outro_busy),
        .overflow_event(overflow_event)
    );

    // transform engine
    pnc_fft #(
        .LOG2_LEN(LOG2_LEN)
    ) u_fft (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .fft_run(fft_run),
        .fft_in_data(fft_in_data),
        .fft_in_start(fft_in_start),
        .fft_in_inverse(fft_in_inverse),
        .fft_in_scale(fft_in_scale),
        .fft_out_data(fft_out_data),
        .fft_out_start(fft_out_start),
        .fft_out_inverse(fft_out_inverse),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[3:2]),
        .observe(observe[3:2])
    );

    // weighting
    wire        spec_write_en;
    wire        spec_write_bank;
    wire [7:0]  spec_write_addr;
    wire [31:0] spec_write_data;

    pnc_weight #(
        .LOG2_LEN(LOG2_LEN)
    ) u_weight (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .bist_mode(bist_mode),
        .fft_out_data(fft_out_data),
        .fft_out_start(fft_out_start),
        .fft_out_inverse(fft_out_inverse),
        .forward_real(forward_real),
        .forward_weighting(forward_weighting),
        .forward_bank(forward_bank),
        .spec_write_en(spec_write_en),
        .spec_write_bank(spec_write_bank),
        .spec_write_addr(spec_write_addr),
        .spec_write_data(spec_write_data),
        .weight_req(weight_req),
        .weight_write(weight_write),
        .weight_addr(weight_addr),
        .weight_wdata(weight_wdata),
        .weight_done(weight_done),
        .weight_rdata(weight_rdata),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[8]),
        .observe(observe[8])
    );

    // spectrum reorder
    pnc_reorder #(
        .OUTPUT_BANKS(0)
    ) u_spec_reorder (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(spec_write_en),
        .write_bank(spec_write_bank),
        .write_addr(spec_write_addr),
        .write_data(spec_write_data),
        .read_en(spec_read_en),
        .read_bank(spec_read_bank),
        .read_addr(spec_read_addr),
        .read_data(spec_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[5:4]),
        .observe(observe[5:4])
    );

    // output reorder
    wire        outro_read_en;
    wire        outro_read_bank;
    wire [7:0]  outro_read_addr;
    wire [31:0] outro_data;

    pnc_reorder #(
        .OUTPUT_BANKS(1)
    ) u_out_reorder (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .write_en(outro_write_en),
        .write_bank(outro_write_bank),
        .write_addr(outro_write_addr),
        .write_data(fft_out_data),
        .read_en(outro_read_en),
        .read_bank(outro_read_bank),
        .read_addr(outro_read_addr),
        .read_data(outro_data),
        .mbist_cmd(mbist_cmd),
        .mbist_fail(mbist_fail[7:6]),
        .observe(observe[7:6])
    );

    // output stream
    pnc_out #(
        .LOG2_LEN(LOG2_LEN)
    ) u_out (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .block_accept(outro_accept),
        .write_bank(outro_write_bank),
        .writing(outro_writing),
        .write_slot(outro_write_slot),
        .bank_busy(outro_busy),
        .read_en(outro_read_en),
        .read_bank(outro_read_bank),
        .read_addr(outro_read_addr),
        .read_data(outro_data),
        .out_i(out_i),
        .out_q(out_q),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .block_event(block_event)
    );

endmodule
