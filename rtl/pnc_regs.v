module pnc_regs #(
    parameter LOG2_LEN = 8
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         bist_mode,
    input         request,
    input         request_tag,
    input         request_write,
    input  [9:0]  request_addr,
    input  [31:0] request_wdata,
    output        acknowledge,
    output        acknowledge_tag,
    output [31:0] acknowledge_rdata,
    output [23:0] ref_freq,
    output [7:0]  scale_forward,
    output [7:0]  scale_inverse,
    output        deskew_enable,
    output        weight_req,
    output        weight_write,
    output [7:0]  weight_addr,
    output [31:0] weight_wdata,
    input         weight_done,
    input  [31:0] weight_rdata,
    input         cadence_event,
    input         clamp_event,
    input         clamp_high_event,
    input  [31:0] sample_count,
    input  [23:0] delay_now,
    input  [23:0] carrier,
    input         overflow_event,
    input         block_event,
    input         bist_done,
    input         bist_fail,
    input  [12:0] bist_result,
    input  [12:0] observe
);

    // ID names the part: 0x504E_4303 for the 256-point transform with CLAMP_HIGH (release 3.1 read
    // 0x504E_4302 and had no bit 5), 0x504E_4301 for the 128-point one, so that software can tell which
    // weight set to load
    localparam [31:0] BLOCK_ID = (LOG2_LEN == 8) ? 32'h504E_4303 : 32'h504E_4301;

    // the length field: the transform's LOG2_LEN in bits 3:0
    localparam [31:0] LENGTH_FIELD = LOG2_LEN;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] ACCESS = 2'd1;
    localparam [1:0] WEIGHT = 2'd2;
    localparam [1:0] ACK    = 2'd3;

    // request crossing
    wire request_seen;

    pnc_sync #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_seen)
    );

    reg [1:0] state;

    // take holds the reset itself, so that a reset closes it before the
    // registers it clears can open it: the copy feeds the weight macro's pins.
    wire take = (state == IDLE) & request_seen & rst_n;

    // own copy of the request
    // address and data are copied when the request is taken, because a
    // weight access can outlive the request after a port reset.
    wire       request_clk;
    reg        copy_tag;
    reg        copy_write;
    reg [9:0]  copy_addr;
    reg [31:0] copy_wdata;

    pnc_clock_gate u_request_gate (
        .clk(clk),
        .enable(take),
        .scan_en(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        copy_tag <= request_tag;
        copy_write <= request_write;
        copy_addr <= request_addr;
        copy_wdata <= request_wdata;
    end

    // decode
    wire weight_space = (copy_addr[9:8] == 2'b01);
    wire weight_access = weight_space & ~bist_mode;
    wire register_access = (state == ACCESS) & ~weight_access;
    wire write_strobe = register_access & copy_write;

    // access sequence
    reg request_ack;
    reg weight_pending;
    reg withdrawn;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            request_ack <= 1'b0;
            weight_pending <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    withdrawn <= 1'b0;
                    if (request_seen) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (weight_access) begin
                        state <= WEIGHT;
                        weight_pending <= 1'b1;
                    end else if (request_seen) begin
                        state <= ACK;
                        request_ack <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                WEIGHT: begin
                    if (!request_seen) begin
                        withdrawn <= 1'b1;
                    end
                    if (weight_done) begin
                        weight_pending <= 1'b0;
                        if (request_seen & ~withdrawn) begin
                            state <= ACK;
                            request_ack <= 1'b1;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        request_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // configuration registers
    // these stay on the free-running clock. A simulator that starts every
    // flop at zero sees no falling edge on the synchronized reset, and only
    // clock edges during reset then load the 0x00FF reset value of SCALE.
    reg        control_deskew;
    reg [23:0] ref_freq_q;
    reg [15:0] scale_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_deskew <= 1'b0;
            ref_freq_q <= 24'd0;
            scale_q <= 16'h00FF;
        end else if (write_strobe) begin
            if (copy_addr == 10'h001) begin
                control_deskew <= copy_wdata[0];
            end
            if (copy_addr == 10'h002) begin
                ref_freq_q <= copy_wdata[23:0];
            end
            if (copy_addr == 10'h003) begin
                scale_q <= copy_wdata[15:0];
            end
        end
    end

    // sticky status, an event wins over a clearing write
    wire [2:0] status_clear = (write_strobe & (copy_addr == 10'h004)) ? copy_wdata[2:0] : 3'd0;
    wire [2:0] status_event = {overflow_event, clamp_event, cadence_event};
    reg  [2:0] status_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_q <= 3'd0;
        end else begin
            status_q <= status_event | (status_q & ~status_clear);
        end
    end

    // CLAMP_HIGH (bit 5): set with CLAMP when the delay was above the range, sticky like the others
    wire status_high_clear = write_strobe & (copy_addr == 10'h004) & copy_wdata[5];
    reg  status_high_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_high_q <= 1'b0;
        end else begin
            status_high_q <= clamp_high_event | (status_high_q & ~status_high_clear);
        end
    end

    // an event leaves its bit set in the next cycle, whatever a write in the same cycle does
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) clamp_high_event |=> status_high_q)
        else $error("CLAMP_HIGH: an event did not set STATUS bit 5");

    // block count
    wire       count_clk;
    reg [31:0] block_count;

    pnc_clock_gate u_count_gate (
        .clk(clk),
        .enable(block_event),
        .scan_en(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 32'd0;
        end else begin
            block_count <= block_count + 32'd1;
        end
    end

    // read mux
    reg [31:0] register_value;

    always @(*) begin
        case (copy_addr)
            10'h000: register_value = BLOCK_ID;
            10'h001: register_value = {31'd0, control_deskew};
            10'h002: register_value = {8'd0, ref_freq_q};
            10'h003: register_value = {16'd0, scale_q};
            10'h004: register_value = {26'd0, status_high_q, bist_fail, bist_done, status_q};
            10'h005: register_value = {19'd0, bist_result};
            10'h006: register_value = sample_count;
            10'h007: register_value = {8'd0, delay_now};
            10'h008: register_value = {8'd0, carrier};
            10'h009: register_value = block_count;
            10'h00A: register_value = {19'd0, observe};
            10'h00B: register_value = LENGTH_FIELD;
            default: register_value = 32'd0;
        endcase
    end

    // read data
    // no reset here, so that a core reset cannot change data that the
    // port side may be sampling under an acknowledge.
    wire       read_load = ~copy_write & (register_access | ((state == WEIGHT) & weight_done));
    wire       read_clk;
    reg [31:0] read_data;

    pnc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_load),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= (state == WEIGHT) ? weight_rdata : register_value;
    end

    assign acknowledge = request_ack;
    assign acknowledge_tag = copy_tag;
    assign acknowledge_rdata = read_data;

    assign ref_freq = ref_freq_q;
    assign scale_forward = scale_q[7:0];
    assign scale_inverse = scale_q[15:8];
    assign deskew_enable = control_deskew;

    assign weight_req = weight_pending;
    assign weight_write = copy_write;
    assign weight_addr = copy_addr[7:0];
    assign weight_wdata = copy_wdata;

endmodule
