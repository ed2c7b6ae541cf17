module pnc_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    // select must be static, because the cell does not switch without glitches
    sg13g2_mux2_2 u_mux (
        .A0(clk0),
        .A1(clk1),
        .S(select),
        .X(clk_out)
    );

endmodule
