`timescale 1ns / 1ps

module pnc_reset_tb;

    localparam real CLK_PERIOD_NS = 6.667;
    localparam real REG_CLK_PERIOD_NS = 20.0;
    localparam int RESET_CYCLES = 16;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic rp_req = 1'b0;
    logic [9:0] rp_addr = 10'd0;

    wire [15:0] out_i;
    wire [15:0] out_q;
    wire out_valid;
    wire wd_ready;
    wire rp_ack;
    wire [31:0] rp_rdata;
    wire [7:0] scan_out;
    wire bist_done;
    wire bist_fail;

    int idle_cycles;
    int checked;
    int unknown;
    bit acknowledged;
    bit hold_core_reset_off;
    bit hold_port_reset_off;

    pnc dut (
        .out_i(out_i),
        .out_q(out_q),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .wd_delay(24'd0),
        .wd_valid(1'b0),
        .wd_ready(wd_ready),
        .smp_ref_i(12'd0),
        .smp_ref_q(12'd0),
        .smp_beat_i(12'd0),
        .smp_beat_q(12'd0),
        .smp_valid(1'b0),
        .rp_req(rp_req),
        .rp_write(1'b0),
        .rp_addr(rp_addr),
        .rp_wdata(32'd0),
        .rp_ack(rp_ack),
        .rp_rdata(rp_rdata),
        .clk(clk),
        .reg_clk(reg_clk),
        .rst_n(rst_n),
        .reg_rst_n(reg_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .bist_mode(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    always #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

    task automatic expect_known(string name, logic [31:0] value, bit qualified);
        if (qualified && $isunknown(value)) begin
            if (unknown < 10) $display("%0.3f ns: %s is unknown", $realtime, name);
            unknown++;
        end
    endtask

    task automatic check_outputs();
        checked++;
        expect_known("out_valid", {31'd0, out_valid}, 1'b1);
        expect_known("wd_ready", {31'd0, wd_ready}, 1'b1);
        expect_known("rp_ack", {31'd0, rp_ack}, 1'b1);
        expect_known("bist_done", {31'd0, bist_done}, 1'b1);
        expect_known("bist_fail", {31'd0, bist_fail}, 1'b1);
        expect_known("scan_out", {24'd0, scan_out}, 1'b1);
        expect_known("out_i", {16'd0, out_i}, out_valid === 1'b1);
        expect_known("out_q", {16'd0, out_q}, out_valid === 1'b1);
        expect_known("rp_rdata", rp_rdata, rp_ack === 1'b1);
    endtask

    initial begin
        idle_cycles = 300;
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        hold_core_reset_off = $test$plusargs("no_core_reset");
        hold_port_reset_off = $test$plusargs("no_port_reset");
        checked = 0;
        unknown = 0;

        // both resets asserted after time zero so that every reset flop sees the edge
        #1;
        rst_n = hold_core_reset_off;
        reg_rst_n = hold_port_reset_off;
        repeat (RESET_CYCLES) @(negedge clk);
        repeat (RESET_CYCLES - 2) begin
            @(negedge clk);
            check_outputs();
        end
        rst_n = 1'b1;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;

        repeat (idle_cycles) begin
            @(negedge clk);
            check_outputs();
        end

        // one read of the identifier, so that the read data is seen under its acknowledge
        @(negedge reg_clk);
        rp_addr = 10'h000;
        rp_req = 1'b1;
        while (rp_ack !== 1'b1 && checked < idle_cycles + 400) begin
            @(negedge clk);
            check_outputs();
        end
        acknowledged = rp_ack === 1'b1;
        @(negedge reg_clk);
        rp_req = 1'b0;
        repeat (20) begin
            @(negedge clk);
            check_outputs();
        end

        $display("%0d cycles checked, %0d unknown values", checked, unknown);
        if (!acknowledged) $display("the identifier read was not acknowledged");
        if (unknown != 0 || !acknowledged) begin
            $error("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
