module pnc_sram_1p_256x32 (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         bist_mode,
    input         en,
    input         write,
    input  [7:0]  addr,
    input  [7:0]  write_addr,
    input  [31:0] wdata,
    output [31:0] rdata,
    input  [15:0] mbist_cmd,
    output        mbist_fail,
    output        observe
);

    localparam WIDTH = 32;

    // functional inputs
    // The registers ahead of the pins keep no asynchronous reset, so the core
    // reset never changes the macro's pins between edges. A write takes its
    // address and data from the register file's copy of the request, which no
    // reset changes, so a write begun as the reset falls still goes to the
    // address and with the data of the request that is written again after
    // the reset. addr_q is cleared for OBSERVE through a two-flop sample of the
    // reset, and wdata_q, which reaches no pin, is reset directly.
    reg             write_q;
    reg             read_q;
    reg [7:0]       addr_q;
    reg [WIDTH-1:0] wdata_q;
    reg [1:0]       reset_seen;

    always @(posedge clk) begin
        reset_seen <= {reset_seen[0], rst_n};
        write_q <= en & write & ~bist_mode;
        read_q <= en & ~write & ~bist_mode;
        if (!reset_seen[1]) begin
            addr_q <= 8'd0;
        end else if (en) begin
            addr_q <= addr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_q <= {WIDTH{1'b0}};
        end else if (en & write) begin
            wdata_q <= wdata;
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
    // WEN and REN reach the pins only with MEN, which keeps an idle port at
    // zero energy.
    wire             macro_on = ~test_mode;
    wire [WIDTH-1:0] dout;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN((write_q | read_q) & macro_on),
        .A_WEN(write_q),
        .A_REN(read_q & ~write_q),
        .A_ADDR(write_q ? write_addr : addr_q),
        .A_DIN(wdata),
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
        read_open <= (read_q & ~write_q) | (bist_men & bist_ren);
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
            observe_q <= ^{write_q, read_q, addr_q, wdata_q,
                           bist_enable, bist_men, bist_wen, bist_ren, bist_data, bist_addr};
        end
    end

    assign observe = observe_q;

    // gate enables
    // test_mode opens every gate here.
    assert property (@(posedge clk) disable iff (!rst_n) (dout != $past(dout)) |-> read_open | test_mode)
        else $error("macro output changed with its capture gate closed");

    // The core reset is released in the step of a clock edge at which the gate's register still resets,
    // so the check starts one cycle after the release.
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && bist_mode |=> bist_mode_q | test_mode)
        else $error("self-test gate closed in the cycle after bist_mode");

    assert property (@(posedge clk) disable iff (!rst_n) (mbist_cmd != $past(mbist_cmd)) |-> bist_mode_q | test_mode)
        else $error("self-test command changed with its gate closed");

endmodule
