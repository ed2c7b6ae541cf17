module pnc_mbist (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         bist_mode,
    input  [12:0] mbist_fail,
    output [15:0] mbist_cmd,
    output        bist_done,
    output        bist_fail,
    output [12:0] bist_result
);

    localparam [2:0] START  = 3'd0;
    localparam [2:0] ENABLE = 3'd1;
    localparam [2:0] MARCH  = 3'd2;
    localparam [2:0] SWITCH = 3'd3;
    localparam [2:0] DRAIN  = 3'd4;
    localparam [2:0] FINISH = 3'd5;

    // the last compare reaches the wrappers three cycles after its read
    // leaves here, and their fail flags come back one cycle later.
    localparam [2:0] SWITCH_WAIT = 3'd4;
    localparam [2:0] DRAIN_WAIT  = 3'd7;

    reg done_q;

    // controller clock
    wire test_clk;

    pnc_clock_gate u_gate (
        .clk(clk),
        .enable(bist_mode & ~done_q),
        .scan_en(scan_en),
        .gated_clk(test_clk)
    );

    // march state
    reg [2:0] state;
    reg       port_b;
    reg [2:0] element;
    reg       second_op;
    reg [7:0] addr;
    reg [2:0] wait_count;

    // march C-, solid background
    // (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)
    wire       single_op = (element == 3'd0) | (element == 3'd5);
    wire       is_write = (element == 3'd0) | second_op;
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       write_value = (element != 3'd0) & ~read_value;
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire       address_done = single_op | second_op;
    wire       element_done = descending ? (addr == 8'd0) : (addr == 8'd255);
    wire [2:0] next_element = element + 3'd1;
    wire       next_descending = (next_element == 3'd3) | (next_element == 3'd4);

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= START;
            port_b <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            addr <= 8'd0;
            wait_count <= 3'd0;
            done_q <= 1'b0;
        end else begin
            case (state)
                START: begin
                    state <= ENABLE;
                end
                ENABLE: begin
                    state <= MARCH;
                end
                MARCH: begin
                    if (!address_done) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!element_done) begin
                            addr <= descending ? addr - 8'd1 : addr + 8'd1;
                        end else if (element != 3'd5) begin
                            element <= next_element;
                            addr <= next_descending ? 8'd255 : 8'd0;
                        end else begin
                            state <= port_b ? DRAIN : SWITCH;
                            wait_count <= 3'd0;
                        end
                    end
                end
                SWITCH: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == SWITCH_WAIT) begin
                        state <= MARCH;
                        port_b <= 1'b1;
                        element <= 3'd0;
                        addr <= 8'd0;
                    end
                end
                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == DRAIN_WAIT) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    done_q <= 1'b1;
                end
            endcase
        end
    end

    // command bus
    // a read carries its expected value on the data bit, which comes back
    // as expect two cycles later together with compare.
    reg       cmd_enable;
    reg       cmd_port_b;
    reg       cmd_men;
    reg       cmd_wen;
    reg       cmd_ren;
    reg       cmd_data;
    reg       cmd_compare;
    reg       cmd_expect;
    reg [7:0] cmd_addr;
    reg       read_issued;
    reg       read_expect;

    wire march_op = (state == MARCH);

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_enable <= 1'b0;
            cmd_port_b <= 1'b0;
            cmd_men <= 1'b0;
            cmd_wen <= 1'b0;
            cmd_ren <= 1'b0;
            cmd_data <= 1'b0;
            cmd_compare <= 1'b0;
            cmd_expect <= 1'b0;
            cmd_addr <= 8'd0;
            read_issued <= 1'b0;
            read_expect <= 1'b0;
        end else begin
            cmd_enable <= (state != START);
            cmd_port_b <= port_b;
            cmd_men <= march_op;
            cmd_wen <= march_op & is_write;
            cmd_ren <= march_op & ~is_write;
            cmd_data <= is_write ? write_value : read_value;
            cmd_addr <= addr;
            read_issued <= cmd_men & cmd_ren;
            read_expect <= cmd_data;
            cmd_compare <= read_issued;
            cmd_expect <= read_expect;
        end
    end

    assign mbist_cmd = {cmd_enable, cmd_port_b, cmd_men, cmd_wen, cmd_ren, cmd_data,
                        cmd_compare, cmd_expect, cmd_addr};

    // result
    reg [12:0] fail_seen;
    reg [12:0] result_q;
    reg        fail_q;

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= 13'd0;
            result_q <= 13'd0;
            fail_q <= 1'b0;
        end else begin
            fail_seen <= mbist_fail;
            if (state == FINISH) begin
                result_q <= fail_seen;
                fail_q <= |fail_seen;
            end
        end
    end

    assign bist_done = done_q;
    assign bist_fail = fail_q;
    assign bist_result = result_q;

endmodule
