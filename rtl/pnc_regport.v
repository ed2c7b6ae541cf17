module pnc_regport (
    input         reg_clk,
    input         reg_rst_n,
    input         core_rst_n,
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
    // the core reset is seen here through a synchronizer that the port reset
    // also clears. After either reset the port therefore waits two cycles
    // before it can raise a request, so the core always sees the request low.
    wire core_ready;
    wire ack_seen;

    pnc_sync #(.RESET_VALUE(1'b0)) u_core_ready_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(core_rst_n),
        .q(core_ready)
    );

    pnc_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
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

    wire take = req_in & ~pending & ~ack_out & ~ack_seen & core_ready;
    wire finish = pending & ack_seen & (acknowledge_tag == tag);

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            pending <= 1'b0;
            ack_out <= 1'b0;
        end else if (!core_ready) begin
            pending <= 1'b0;
            ack_out <= 1'b0;
        end else begin
            if (take) begin
                pending <= 1'b1;
            end else if (finish) begin
                pending <= 1'b0;
            end
            if (finish) begin
                ack_out <= 1'b1;
            end else if (!req_in) begin
                ack_out <= 1'b0;
            end
        end
    end

    // holding registers
    // the tag has no reset, so that a request after a port reset never
    // carries the tag of an access the core may still be finishing. The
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
