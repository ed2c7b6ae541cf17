module pnc_fft_delay #(
    parameter LENGTH = 1,
    parameter CIRCULAR_MIN_LENGTH = 8
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [31:0] data_in,
    output [31:0] data_out
);

    generate
        if (LENGTH >= CIRCULAR_MIN_LENGTH) begin : gen_rows
            // The output register loads the row that is overwritten in the same
            // cycle, so LENGTH - 1 rows and the output register give a delay of
            // exactly LENGTH, as the shift register does.
            localparam ROWS = LENGTH - 1;
            localparam POINTER_BITS = $clog2(ROWS);

            // write pointer
            reg  [POINTER_BITS-1:0] pointer;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer <= {POINTER_BITS{1'b0}};
                end else if (pointer == ROWS - 1) begin
                    pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    pointer <= pointer + 1'b1;
                end
            end

            // one decode for the row gates and the read
            wire [ROWS-1:0] select;
            wire [31:0]     masked [0:ROWS-1];

            genvar row;
            for (row = 0; row < ROWS; row = row + 1) begin : gen_row
                wire       row_clk;
                reg [31:0] row_data;

                assign select[row] = (pointer == row);

                pnc_clock_gate u_row_gate (
                    .clk(clk),
                    .enable(select[row]),
                    .scan_en(scan_en),
                    .gated_clk(row_clk)
                );

                always @(posedge row_clk) begin
                    row_data <= data_in;
                end

                assign masked[row] = row_data & {32{select[row]}};
            end

            // one-hot and-or read of the oldest row
            reg [31:0] oldest;
            reg [31:0] read_data;
            integer    position;

            always @(*) begin
                oldest = 32'd0;
                for (position = 0; position < ROWS; position = position + 1) begin
                    oldest = oldest | masked[position];
                end
            end

            always @(posedge clk) begin
                read_data <= oldest;
            end

            assign data_out = read_data;

            // checks
            // The priming count is read only by the assertions, so synthesis
            // drops it. It restarts at reset because the pointer does, and
            // while scan_en is high, because shifting loads every row and the
            // pointer. A shifted pointer may lie past the last row for a cycle,
            // so the count runs one cycle past LENGTH.
            localparam PRIME_BITS = $clog2(LENGTH + 2);

            reg [PRIME_BITS-1:0] primed_ticks;
            wire                 primed = (primed_ticks == LENGTH + 1);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    primed_ticks <= {PRIME_BITS{1'b0}};
                end else if (scan_en) begin
                    primed_ticks <= {PRIME_BITS{1'b0}};
                end else if (!primed) begin
                    primed_ticks <= primed_ticks + 1'b1;
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n || scan_en) primed |-> $onehot(select))
                else $error("delay line of %0d: row gate enables are not one-hot", LENGTH);

            // Case equality is used because the first passes carry unknown
            // samples in a four-state simulation, where == would fail.
            assert property (@(posedge clk) disable iff (!rst_n || scan_en) primed |-> data_out === $past(data_in, LENGTH))
                else $error("delay line of %0d: the row read is not the sample written %0d cycles before", LENGTH, LENGTH);
        end else begin : gen_shift
            reg [31:0] line [0:LENGTH-1];
            integer    position;

            always @(posedge clk) begin
                line[0] <= data_in;
                for (position = 1; position < LENGTH; position = position + 1) begin
                    line[position] <= line[position-1];
                end
            end

            assign data_out = line[LENGTH-1];
        end
    endgenerate

endmodule
