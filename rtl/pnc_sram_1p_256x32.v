module pnc_sram_1p_256x32 (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         bist_mode,
    input         en,
    input         write,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata,
    input  [15:0] mbist_cmd,
    output        mbist_fail,
    output        observe
);

    localparam WIDTH = 32;

    // functional inputs
    reg             access_men;
    reg             access_wen;
    reg             access_ren;
    reg [7:0]       addr_q;
    reg [WIDTH-1:0] wdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_men <= 1'b0;
            access_wen <= 1'b0;
            access_ren <= 1'b0;
            addr_q <= 8'd0;
            wdata_q <= {WIDTH{1'b0}};
        end else begin
            access_men <= en & ~bist_mode;
            if (en) begin
                access_wen <= write;
                access_ren <= ~write;
                addr_q <= addr;
            end
            if (en & write) begin
                wdata_q <= wdata;
            end
        end
    end

    // self-test command, retimed beside the macro
    // the single port is tested in both halves of the test, since port_b
    // has no meaning here. The command changes only at an edge after a cycle
    // with bist_mode high, which the registered bist_mode opens this gate for.
    reg  bist_mode_q;
    wire retime_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode_q <= 1'b0;
        end else begin
            bist_mode_q <= bist_mode;
        end
    end

    pnc_clock_gate u_retime_gate (
        .clk(clk),
        .enable(bist_mode_q),
        .scan_en(test_mode),
        .gated_clk(retime_clk)
    );

    reg       bist_enable;
    reg       bist_men;
    reg       bist_wen;
    reg       bist_ren;
    reg       bist_data;
    reg       bist_compare;
    reg       bist_expect;
    reg [7:0] bist_addr;

    always @(posedge retime_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_data <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect <= 1'b0;
            bist_addr <= 8'd0;
        end else begin
            bist_enable <= mbist_cmd[15];
            bist_men <= mbist_cmd[13];
            bist_wen <= mbist_cmd[12];
            bist_ren <= mbist_cmd[11];
            bist_data <= mbist_cmd[10];
            bist_compare <= mbist_cmd[9];
            bist_expect <= mbist_cmd[8];
            bist_addr <= mbist_cmd[7:0];
        end
    end

    // macro
    // access_wen and access_ren hold the last access's kind, so they reach the
    // pins only with access_men, which keeps an idle port at zero energy.
    wire             macro_on = ~test_mode;
    wire [WIDTH-1:0] dout;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(access_men & macro_on),
        .A_WEN(access_men & access_wen),
        .A_REN(access_men & access_ren),
        .A_ADDR(addr_q),
        .A_DIN(wdata_q),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(bist_men & macro_on),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN({WIDTH{bist_data}}),
        .A_BIST_BM({WIDTH{1'b1}})
    );

    // capture beside the pins
    // DOUT changes only at the macro edge that takes a read, self-test reads
    // included, and the register loads one edge later, so the gate is opened by
    // the read delayed one cycle. The enable keeps no reset, so a read torn by
    // a core reset is still captured.
    reg  read_open;
    wire read_clk;

    always @(posedge clk) begin
        read_open <= (access_men & access_ren) | (bist_men & bist_ren);
    end

    pnc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_open),
        .scan_en(test_mode),
        .gated_clk(read_clk)
    );

    reg [WIDTH-1:0] read_capture;

    always @(posedge read_clk) begin
        read_capture <= test_mode ? wdata_q : dout;
    end

    assign rdata = read_capture;

    // local compare
    wire mismatch = |(read_capture ^ {WIDTH{bist_expect}});
    reg  fail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_compare & mismatch) begin
            fail <= 1'b1;
        end
    end

    assign mbist_fail = fail;

    // observe point
    reg observe_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            observe_q <= 1'b0;
        end else begin
            observe_q <= ^{access_men, access_wen, access_ren, addr_q, wdata_q,
                           bist_enable, bist_men, bist_wen, bist_ren, bist_data, bist_addr};
        end
    end

    assign observe = observe_q;

    // gate enables
    assert property (@(posedge clk) disable iff (!rst_n) (dout != $past(dout)) |-> read_open)
        else $error("macro output changed with its capture gate closed");

    // The core reset is released in the step of a clock edge at which the gate's register still resets,
    // so the check starts one cycle after the release.
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && bist_mode |=> bist_mode_q)
        else $error("self-test gate closed in the cycle after bist_mode");

    assert property (@(posedge clk) disable iff (!rst_n) (mbist_cmd != $past(mbist_cmd)) |-> bist_mode_q)
        else $error("self-test command changed with its gate closed");

endmodule
