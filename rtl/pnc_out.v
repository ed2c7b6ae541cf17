module pnc_out #(
    parameter LOG2_LEN = 8
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                block_accept,
    input                write_bank,
    input                writing,
    input [LOG2_LEN-1:0] write_slot,
    output [1:0]         bank_busy,
    output               read_en,
    output               read_bank,
    output [7:0]         read_addr,
    input  [31:0]        read_data,
    output reg [15:0]    out_i,
    output reg [15:0]    out_q,
    output reg           out_valid,
    input                out_ready,
    output reg           block_event
);

    localparam LEN = 1 << LOG2_LEN;
    localparam [7:0] FIRST_KEPT = LEN / 8;
    localparam [7:0] LAST_KEPT = LEN - LEN / 8 - 1;
    localparam DEPTH = 4;
    localparam [2:0] FULL = DEPTH;

    function [LOG2_LEN-1:0] bit_reverse;
        input [7:0] value;
        integer i;
        begin
            for (i = 0; i < LOG2_LEN; i = i + 1) begin
                bit_reverse[i] = value[LOG2_LEN-1-i];
            end
        end
    endfunction

    // bank state
    // A bank is busy from the start of its block until the block's last
    // sample has been transferred, and unread until its last read is issued.
    reg [1:0] busy;
    reg [1:0] unread;
    reg       port_bank;
    reg       source_bank;
    reg [7:0] source_index;

    // reads in natural order, each once the sample is in the bank
    reg  [2:0] occupancy;
    reg  [2:0] fifo_count;
    reg        skid_valid;
    wire       pop = (fifo_count != 3'd0) & ~skid_valid;
    wire       room = (occupancy != FULL) | pop;
    wire       still_writing = writing & (write_bank == source_bank);
    wire       written = ~still_writing | (bit_reverse(source_index) < write_slot);
    wire       issue = unread[source_bank] & written & room;
    wire       issue_last = source_index == LAST_KEPT;

    assign read_en = issue;
    assign read_bank = source_bank;
    assign read_addr = source_index;
    assign bank_busy = busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 2'b00;
            unread <= 2'b00;
            port_bank <= 1'b0;
            source_bank <= 1'b0;
            source_index <= FIRST_KEPT;
        end else begin
            if (block_accept) begin
                busy[write_bank] <= 1'b1;
                unread[write_bank] <= 1'b1;
            end
            if (block_event) begin
                busy[port_bank] <= 1'b0;
                port_bank <= ~port_bank;
            end
            if (issue) begin
                if (issue_last) begin
                    unread[source_bank] <= 1'b0;
                    source_bank <= ~source_bank;
                    source_index <= FIRST_KEPT;
                end else begin
                    source_index <= source_index + 8'd1;
                end
            end
        end
    end

    // reads in flight
    reg [2:0] read_stage;
    reg [2:0] last_stage;
    wire      push = read_stage[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= 3'd0;
            last_stage <= 3'd0;
            occupancy <= 3'd0;
        end else begin
            read_stage <= {read_stage[1:0], issue};
            last_stage <= {last_stage[1:0], issue & issue_last};
            occupancy <= occupancy + {2'd0, issue} - {2'd0, pop};
        end
    end

    // sample queue
    reg  [1:0]  fifo_write;
    reg  [1:0]  fifo_read;
    wire [32:0] fifo_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= 2'd0;
            fifo_read <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (push) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue
            wire       entry_clk;
            reg [32:0] value;

            pnc_clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & (fifo_write == entry)),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {last_stage[2], read_data};
            end
        end
    endgenerate

    assign fifo_head = fifo_read[1] ? (fifo_read[0] ? queue[3].value : queue[2].value)
                                    : (fifo_read[0] ? queue[1].value : queue[0].value);

    // port stage
    // out_ready reaches only this stage and the skid register. The queue sees
    // the registered skid state, so the pin has no path into the reads.
    reg        out_last;
    reg [32:0] skid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            block_event <= 1'b0;
        end else begin
            block_event <= out_valid & out_ready & out_last;
            if (~out_valid | out_ready) begin
                out_valid <= skid_valid | pop;
                skid_valid <= 1'b0;
            end else if (pop) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (~out_valid | out_ready) begin
            if (skid_valid) begin
                {out_last, out_i, out_q} <= skid;
            end else if (pop) begin
                {out_last, out_i, out_q} <= fifo_head;
            end
        end else if (pop) begin
            skid <= fifo_head;
        end
    end

endmodule
