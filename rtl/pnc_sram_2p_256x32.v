module pnc_sram_2p_256x32 (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         bist_mode,
    input         write_en,
    input  [7:0]  write_addr,
    input  [31:0] write_data,
    input         read_en,
    input  [7:0]  read_addr,
    output [31:0] read_data,
    input  [15:0] mbist_cmd,
    output        mbist_fail,
    output        observe
);

    localparam WIDTH = 32;

    // functional inputs
    reg             write_men;
    reg [7:0]       write_addr_q;
    reg [WIDTH-1:0] write_data_q;
    reg             read_men;
    reg [7:0]       read_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_men <= 1'b0;
            write_addr_q <= 8'd0;
            write_data_q <= {WIDTH{1'b0}};
            read_men <= 1'b0;
            read_addr_q <= 8'd0;
        end else begin
            write_men <= write_en & ~bist_mode;
            read_men <= read_en & ~bist_mode;
            if (write_en) begin
                write_addr_q <= write_addr;
                write_data_q <= write_data;
            end
            if (read_en) begin
                read_addr_q <= read_addr;
            end
        end
    end

    // self-test command, retimed beside the macro
    // the controller's own gate passes an edge only after a cycle with bist_mode
    // high, so the command can change only then, and the registered bist_mode
    // opens this gate for exactly the edge that follows, the last one included.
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
    reg       bist_port_b;
    reg       a_bist_men;
    reg       b_bist_men;
    reg       bist_wen;
    reg       bist_ren;
    reg       bist_data;
    reg       bist_compare;
    reg       bist_expect;
    reg [7:0] bist_addr;

    always @(posedge retime_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_port_b <= 1'b0;
            a_bist_men <= 1'b0;
            b_bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_data <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect <= 1'b0;
            bist_addr <= 8'd0;
        end else begin
            bist_enable <= mbist_cmd[15];
            bist_port_b <= mbist_cmd[14];
            a_bist_men <= mbist_cmd[13] & ~mbist_cmd[14];
            b_bist_men <= mbist_cmd[13] & mbist_cmd[14];
            bist_wen <= mbist_cmd[12];
            bist_ren <= mbist_cmd[11];
            bist_data <= mbist_cmd[10];
            bist_compare <= mbist_cmd[9];
            bist_expect <= mbist_cmd[8];
            bist_addr <= mbist_cmd[7:0];
        end
    end

    // macro
    // WEN and REN follow the port's own MEN register, so an idle port draws
    // nothing, and they only change with MEN, whose timing they share.
    wire             macro_on = ~test_mode;
    wire [WIDTH-1:0] a_dout;
    wire [WIDTH-1:0] b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
        .A_CLK(clk),
        .A_MEN(write_men & macro_on),
        .A_WEN(write_men),
        .A_REN(1'b0),
        .A_ADDR(write_addr_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(a_dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_enable),
        .A_BIST_MEN(a_bist_men & macro_on),
        .A_BIST_WEN(a_bist_men & bist_wen),
        .A_BIST_REN(a_bist_men & bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN({WIDTH{bist_data}}),
        .A_BIST_BM({WIDTH{1'b1}}),
        .B_CLK(clk),
        .B_MEN(read_men & macro_on),
        .B_WEN(1'b0),
        .B_REN(read_men),
        .B_ADDR(read_addr_q),
        .B_DIN({WIDTH{1'b0}}),
        .B_DLY(1'b1),
        .B_DOUT(b_dout),
        .B_BM({WIDTH{1'b1}}),
        .B_BIST_CLK(clk),
        .B_BIST_EN(bist_enable),
        .B_BIST_MEN(b_bist_men & macro_on),
        .B_BIST_WEN(b_bist_men & bist_wen),
        .B_BIST_REN(b_bist_men & bist_ren),
        .B_BIST_ADDR(bist_addr),
        .B_BIST_DIN({WIDTH{bist_data}}),
        .B_BIST_BM({WIDTH{1'b1}})
    );

    // capture beside the pins
    // DOUT changes only at the macro edge that takes a read (MEN and REN high,
    // self-test included), and the register after it loads one edge later.
    // Each port's gate is therefore opened by its read delayed one cycle. The
    // enables keep no reset, so a read torn by a core reset is still captured.
    reg read_open;
    reg port_a_open;

    always @(posedge clk) begin
        read_open <= read_men | (b_bist_men & bist_ren);
        port_a_open <= a_bist_men & bist_ren;
    end

    wire read_clk;
    wire port_a_clk;

    pnc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_open),
        .scan_en(test_mode),
        .gated_clk(read_clk)
    );

    pnc_clock_gate u_port_a_gate (
        .clk(clk),
        .enable(port_a_open),
        .scan_en(test_mode),
        .gated_clk(port_a_clk)
    );

    reg [WIDTH-1:0] read_capture;
    reg [WIDTH-1:0] port_a_capture;

    always @(posedge read_clk) begin
        read_capture <= test_mode ? write_data_q : b_dout;
    end

    always @(posedge port_a_clk) begin
        port_a_capture <= test_mode ? write_data_q : a_dout;
    end

    assign read_data = read_capture;

    // local compare
    wire [WIDTH-1:0] compared = bist_port_b ? read_capture : port_a_capture;
    wire             mismatch = |(compared ^ {WIDTH{bist_expect}});
    reg              fail;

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
            observe_q <= ^{write_men, write_addr_q, write_data_q, read_men, read_addr_q,
                           bist_enable, a_bist_men, b_bist_men, bist_wen, bist_ren,
                           bist_data, bist_addr};
        end
    end

    assign observe = observe_q;

    // gate enables
    // test_mode opens every gate here.
    assert property (@(posedge clk) disable iff (!rst_n) (b_dout != $past(b_dout)) |-> read_open | test_mode)
        else $error("port B output changed with its capture gate closed");

    assert property (@(posedge clk) disable iff (!rst_n) (a_dout != $past(a_dout)) |-> port_a_open | test_mode)
        else $error("port A output changed with its capture gate closed");

    // The core reset is released in the step of a clock edge at which the gate's register still resets,
    // so the check starts one cycle after the release.
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && bist_mode |=> bist_mode_q | test_mode)
        else $error("self-test gate closed in the cycle after bist_mode");

    assert property (@(posedge clk) disable iff (!rst_n) (mbist_cmd != $past(mbist_cmd)) |-> bist_mode_q | test_mode)
        else $error("self-test command changed with its gate closed");

endmodule
