`timescale 1ns / 10ps

module scan_shift;

    localparam CHAINS = 8;

    real period_ns;
    int cycles;
    int length [CHAINS];
    bit invert [CHAINS];
    int compared [CHAINS];
    int wrong [CHAINS];
    bit sent [CHAINS][$];
    bit [31:0] lfsr [CHAINS];

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    wire [15:0] out_i;
    wire [15:0] out_q;
    wire out_valid;
    wire wd_ready;
    wire rp_ack;
    wire [31:0] rp_rdata;
    wire bist_done;
    wire bist_fail;

    pnc dut (
        .out_i(out_i),
        .out_q(out_q),
        .out_valid(out_valid),
        .out_ready(1'b0),
        .wd_delay(24'd0),
        .wd_valid(1'b0),
        .wd_ready(wd_ready),
        .smp_ref_i(12'd0),
        .smp_ref_q(12'd0),
        .smp_beat_i(12'd0),
        .smp_beat_q(12'd0),
        .smp_valid(1'b0),
        .rp_req(1'b0),
        .rp_write(1'b0),
        .rp_addr(10'd0),
        .rp_wdata(32'd0),
        .rp_ack(rp_ack),
        .rp_rdata(rp_rdata),
        .clk(clk),
        .reg_clk(1'b0),
        .rst_n(rst_n),
        .reg_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bist_mode(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(period_ns / 2.0) clk = ~clk;

    function automatic bit next_bit(int chain);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        return lfsr[chain][0];
    endfunction

    initial begin
        int failed;
        int first;

        period_ns = 40.0;
        cycles = 0;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("cycles=%d", cycles));
        for (int chain = 0; chain < CHAINS; chain++) begin
            string key;
            int value;
            key = $sformatf("length%0d=%%d", chain);
            length[chain] = 0;
            void'($value$plusargs(key, length[chain]));
            key = $sformatf("invert%0d=%%d", chain);
            value = 0;
            void'($value$plusargs(key, value));
            invert[chain] = value != 0;
            lfsr[chain] = 32'h1d87_2b41 + 32'h0101_0101 * chain;
            compared[chain] = 0;
            wrong[chain] = 0;
        end
        if (cycles <= 0) $fatal(1, "no +cycles given");

        // test mode resets every register from rst_n
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain].push_back(next_bit(chain));
                scan_in[chain] = sent[chain][cycle];
            end
            @(negedge clk);
            // the bit taken at this edge reaches the last flop length - 1 edges later
            for (int chain = 0; chain < CHAINS; chain++) begin
                first = cycle - length[chain] + 1;
                if (length[chain] > 0 && first >= 0) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (sent[chain][first] ^ invert[chain])) begin
                        if (wrong[chain] < 4)
                            $display("chain %0d: cycle %0d reads %b for bit %0d (%b)", chain, cycle, scan_out[chain],
                                     first, sent[chain][first] ^ invert[chain]);
                        wrong[chain]++;
                    end
                end
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
                     wrong[chain]);
            if (length[chain] == 0 || compared[chain] == 0 || wrong[chain] != 0) failed++;
        end
        if (failed != 0) begin
            $error("SCAN FAIL: %0d chains", failed);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
