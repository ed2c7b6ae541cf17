module pnc_phase_acc (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [23:0] ref_freq,
    input             angle_valid,
    input      [15:0] angle,
    output reg        step_valid,
    output reg [15:0] step,
    output reg        phase_valid,
    output reg [15:0] phase,
    output reg [23:0] carrier
);

    wire step_clk;
    wire phase_clk;

    pnc_clock_gate u_step_gate (
        .clk(clk),
        .enable(angle_valid),
        .scan_en(scan_en),
        .gated_clk(step_clk)
    );

    pnc_clock_gate u_phase_gate (
        .clk(clk),
        .enable(step_valid),
        .scan_en(scan_en),
        .gated_clk(phase_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            phase_valid <= 1'b0;
        end else begin
            step_valid <= angle_valid;
            phase_valid <= step_valid;
        end
    end

    // nominal beat off
    reg [23:0] nominal;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            nominal <= 24'd0;
            step <= 16'd0;
        end else begin
            nominal <= nominal + ref_freq;
            step <= angle - nominal[23:8];
        end
    end

    // integrator and carrier loop
    // Both recurrences close in one cycle, so a sample that comes early
    // after a cadence error still leaves the state as the arithmetic gives it.
    wire [15:0] error = step - carrier[23:8];

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 16'd0;
            carrier <= 24'd0;
        end else begin
            phase <= phase + step;
            carrier <= carrier + {{6{error[15]}}, error, 2'b00};
        end
    end

endmodule
