# pnc_sram_1p_256x32.v weight_reset:6.667
/^        reset_seen <= {reset_seen\[0\], rst_n};$/,/^    end$/{
/^        reset_seen <= /!{
/^    end$/!s/^/    /
}
s/^\(        reset_seen <= .*\)$/\1\
    end\
\
    always @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            write_q <= 1'b0;\
            read_q <= 1'b0;\
            addr_q <= 8'd0;\
        end else begin/
s/^    end$/        end\
    end/
}
