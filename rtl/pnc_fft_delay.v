module pnc_fft_delay #(
    parameter LENGTH = 1
) (
    input         clk,
    input  [31:0] data_in,
    output [31:0] data_out
);

    reg [31:0] line [0:LENGTH-1];
    integer    position;

    always @(posedge clk) begin
        line[0] <= data_in;
        for (position = 1; position < LENGTH; position = position + 1) begin
            line[position] <= line[position-1];
        end
    end

    assign data_out = line[LENGTH-1];

endmodule
