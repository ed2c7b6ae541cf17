module pnc_deskew_ctrl #(
    parameter LOG2_LEN = 8
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,
    input                     rotated_valid,
    input                     rotated_break,
    input  [7:0]              scale_forward,
    input  [7:0]              scale_inverse,
    input                     deskew_enable,
    output                    ring_write,
    output                    ring_read_start,
    output                    ring_read_enable,
    input  [31:0]             ring_data,
    output                    spec_read_en,
    output                    spec_read_bank,
    output [7:0]              spec_read_addr,
    input  [31:0]             spec_data,
    output reg                fft_run,
    output reg                fft_in_start,
    output reg                fft_in_inverse,
    output [7:0]              fft_in_scale,
    output reg [31:0]         fft_in_data,
    input                     fft_out_start,
    input                     fft_out_inverse,
    output                    forward_real,
    output reg                forward_weighting,
    output                    forward_bank,
    output                    outro_write_en,
    output reg                outro_write_bank,
    output [7:0]              outro_write_addr,
    output reg                outro_accept,
    output                    outro_writing,
    output [LOG2_LEN-1:0]     outro_write_slot,
    input  [1:0]              outro_busy,
    output reg                overflow_event
);

    localparam LEN = 1 << LOG2_LEN;
    localparam OVERLAP = LEN / 4;
    localparam BLOCK_NEW = LEN - OVERLAP;
    localparam FRAME = 3 * BLOCK_NEW;

    localparam [7:0] ADDRESS_MASK = LEN - 1;

    function [7:0] bit_reverse;
        input [LOG2_LEN-1:0] value;
        integer i;
        begin
            bit_reverse = 8'd0;
            for (i = 0; i < LOG2_LEN; i = i + 1) begin
                bit_reverse[i] = value[LOG2_LEN-1-i];
            end
        end
    endfunction

    // engine occupancy
    reg [1:0]          passes_in_engine;
    reg [LOG2_LEN-1:0] out_slot;
    wire               out_active = fft_out_start | (out_slot != 0);
    wire               pass_leaves = out_active & (out_slot == LEN - 1);

    reg  frame_active;
    wire idle = ~frame_active & (passes_in_engine == 2'd0);

    // stream and block collection
    reg                stream_open;
    reg                first_block;
    reg [LOG2_LEN-1:0] block_count;

    wire new_stream = rotated_valid & idle & (~stream_open | rotated_break);
    wire next_sample = rotated_valid & stream_open & ~rotated_break;
    wire block_done = next_sample & (block_count == BLOCK_NEW - 1);

    assign ring_write = new_stream | next_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_open <= 1'b0;
            first_block <= 1'b0;
            block_count <= {LOG2_LEN{1'b0}};
        end else if (new_stream) begin
            stream_open <= 1'b1;
            first_block <= 1'b1;
            block_count <= 1;
        end else if (next_sample) begin
            if (block_done) begin
                first_block <= 1'b0;
                block_count <= {LOG2_LEN{1'b0}};
            end else begin
                block_count <= block_count + 1'b1;
            end
        end else if (rotated_valid & rotated_break) begin
            stream_open <= 1'b0;
        end
    end

    // frames
    // A frame also starts without a block while an inverse pass is owed, and
    // then runs a forward pass of zeros.
    reg  [9:0] frame_time;
    reg        forward_live;
    reg        forward_first;
    reg        inverse_live;
    reg        spec_bank;
    wire       frame_due = frame_active & (frame_time == FRAME);
    wire       frame_start = block_done | (frame_due & forward_live);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_time <= 10'd0;
            forward_live <= 1'b0;
            forward_first <= 1'b0;
            inverse_live <= 1'b0;
            spec_bank <= 1'b0;
        end else if (frame_start) begin
            frame_active <= 1'b1;
            frame_time <= 10'd1;
            forward_live <= block_done;
            forward_first <= first_block;
            inverse_live <= forward_live;
            spec_bank <= ~spec_bank;
        end else if (frame_due) begin
            frame_active <= 1'b0;
            forward_live <= 1'b0;
            inverse_live <= 1'b0;
        end else if (frame_active) begin
            frame_time <= frame_time + 10'd1;
        end
    end

    // pass reads
    wire forward_slot = frame_active & (frame_time < LEN);
    wire inverse_slot = frame_active & (frame_time >= LEN) & (frame_time < 2 * LEN);

    assign ring_read_start = block_done;
    assign ring_read_enable = block_done | (forward_slot & forward_live);
    assign spec_read_en = inverse_slot & inverse_live;
    assign spec_read_bank = ~spec_bank;
    assign spec_read_addr = frame_time[7:0] & ADDRESS_MASK;

    wire overlap_zero = block_done ? first_block : forward_first & (frame_time < OVERLAP);
    wire take_ring = ring_read_enable & ~overlap_zero;
    wire take_spec = spec_read_en;
    wire pass_begin = frame_start | (frame_active & (frame_time == LEN));
    wire pass_inverse = ~frame_start;

    // engine input, three cycles behind the reads
    wire       frame_clk;
    reg  [2:0] ring_stage;
    reg  [2:0] spec_stage;
    reg  [2:0] begin_stage;
    reg  [2:0] inverse_stage;

    pnc_clock_gate u_frame_gate (
        .clk(clk),
        .enable(frame_start | frame_active),
        .scan_en(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_stage <= 3'd0;
            spec_stage <= 3'd0;
            begin_stage <= 3'd0;
            inverse_stage <= 3'd0;
            fft_in_start <= 1'b0;
            fft_in_inverse <= 1'b0;
        end else begin
            ring_stage <= {ring_stage[1:0], take_ring};
            spec_stage <= {spec_stage[1:0], take_spec};
            begin_stage <= {begin_stage[1:0], pass_begin};
            inverse_stage <= {inverse_stage[1:0], pass_inverse};
            fft_in_start <= begin_stage[2];
            if (begin_stage[2]) begin
                fft_in_inverse <= inverse_stage[2];
            end
        end
    end

    always @(posedge frame_clk) begin
        if (ring_stage[2]) begin
            fft_in_data <= ring_data;
        end else if (spec_stage[2]) begin
            fft_in_data <= spec_data;
        end else begin
            fft_in_data <= 32'd0;
        end
    end

    assign fft_in_scale = fft_in_inverse ? scale_inverse : scale_forward;

    // pass attributes
    // The weighting and the output side read these while the pass leaves the
    // engine, which is always before the next pass of the same direction
    // starts.
    reg inverse_real;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_weighting <= 1'b0;
            inverse_real <= 1'b0;
        end else if (fft_in_start) begin
            if (fft_in_inverse) begin
                inverse_real <= inverse_live;
            end else begin
                forward_weighting <= deskew_enable;
            end
        end
    end

    assign forward_real = forward_live;
    assign forward_bank = spec_bank;

    // engine clock enable
    wire [1:0] passes_next = passes_in_engine + {1'b0, fft_in_start} - {1'b0, pass_leaves};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passes_in_engine <= 2'd0;
            out_slot <= {LOG2_LEN{1'b0}};
            fft_run <= 1'b0;
        end else begin
            passes_in_engine <= passes_next;
            fft_run <= begin_stage[2] | (passes_next != 2'd0);
            if (out_active) begin
                out_slot <= out_slot + 1'b1;
            end
        end
    end

    // output reorder banks
    // Slot 0 of an inverse pass holds sample 0, which is never output, so the
    // writes start one cycle after the pass leaves and the bank decision can
    // be registered.
    wire inverse_leaves = fft_out_start & fft_out_inverse & inverse_real;
    wire next_busy = outro_busy[~outro_write_bank];
    reg  writing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            outro_write_bank <= 1'b1;
            outro_accept <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            outro_accept <= inverse_leaves & ~next_busy;
            overflow_event <= inverse_leaves & next_busy;
            if (inverse_leaves & ~next_busy) begin
                writing <= 1'b1;
                outro_write_bank <= ~outro_write_bank;
            end else if (out_slot == LEN - 1) begin
                writing <= 1'b0;
            end
        end
    end

    assign outro_writing = writing;
    assign outro_write_en = writing;
    assign outro_write_slot = out_slot;
    assign outro_write_addr = bit_reverse(out_slot);

endmodule
