module selftest_window;
    initial $timeformat(-9, 3, "", 0);

    // the self-test on working macros, from the release of rst_n to bist_done
    always @(posedge pnc_tb.rst_n) begin
        if (pnc_tb.bist_mode && !pnc_tb.test_mode) $display("self-test starts %t ns", $realtime);
    end

    always @(posedge pnc_tb.bist_done) begin
        if (!pnc_tb.test_mode) $display("self-test ends %t ns", $realtime);
    end
endmodule
