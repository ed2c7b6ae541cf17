module pnc_regport (
    input         reg_clk,
    input         reg_rst_n,
    input         core_rst_n,
    input         test_mode,
    input         rp_req,
    input         rp_write,
    input  [9:0]  rp_addr,
    input  [31:0] rp_wdata,
    output        rp_ack,
    output [31:0] rp_rdata,
    output        request,
    output        request_tag,
    output        request_write,
    output [9:0]  request_addr,
    output [31:0] request_wdata,
    input         acknowledge,
    input         acknowledge_tag,
    input  [31:0] acknowledge_rdata
);

    // crossings
    // A core reset clears the request and the acknowledge synchroniser at
    // once, so that no acknowledge sent before it can complete a request
    // afterwards, and lets them go two reg_clk edges after the core leaves
    // reset. A request still held then is taken again. rp_ack changes only at
    // reg_clk edges, so it is cleared through a synchroniser of its own.
    wire core_ready;
    wire core_seen;
    wire handshake_rst_n;
    wire ack_seen;

    pnc_reset_sync u_core_reset_sync (
        .clk(reg_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_ready)
    );

    pnc_sync #(.RESET_VALUE(1'b0)) u_core_seen_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(core_rst_n),
        .q(core_seen)
    );

    assign handshake_rst_n = reg_rst_n & core_ready;

    pnc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk(reg_clk),
        .rst_n(handshake_rst_n),
        .d(acknowledge),
        .q(ack_seen)
    );

    // port request register
    reg req_in;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_in <= 1'b0;
        end else begin
            req_in <= rp_req;
        end
    end

    // handshake
    reg        pending;
    reg        ack_out;
    reg        tag;
    reg        hold_write;
    reg [9:0]  hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] rdata_out;

    wire take = req_in & handshake_rst_n & ~pending & ~ack_out & ~ack_seen;
    wire finish = pending & ack_seen & (acknowledge_tag == tag);

    always @(posedge reg_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            pending <= 1'b0;
        end else if (take) begin
            pending <= 1'b1;
        end else if (finish) begin
            pending <= 1'b0;
        end
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            ack_out <= 1'b0;
        end else if (!core_seen) begin
            ack_out <= 1'b0;
        end else if (finish) begin
            ack_out <= 1'b1;
        end else if (!req_in) begin
            ack_out <= 1'b0;
        end
    end

    // holding registers
    // These keep no reset. The tag must survive a port reset, so that a
    // request after it never carries the tag of an access the core may still
    // be finishing. take holds the handshake reset itself, so that a reset
    // closes it directly and not only through the registers it clears. The
    // if/else form lets a four-state simulation leave X at the first request.
    always @(posedge reg_clk) begin
        if (take) begin
            if (tag) begin
                tag <= 1'b0;
            end else begin
                tag <= 1'b1;
            end
            hold_write <= rp_write;
            hold_addr <= rp_addr;
            hold_wdata <= rp_wdata;
        end
        if (finish) begin
            rdata_out <= acknowledge_rdata;
        end
    end

    assign rp_ack = ack_out;
    assign rp_rdata = rdata_out;
    assign request = pending;
    assign request_tag = tag;
    assign request_write = hold_write;
    assign request_addr = hold_addr;
    assign request_wdata = hold_wdata;

endmodule
