module pnc_phase_acc (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [23:0] ref_freq,
    input             angle_valid,
    input             angle_early,
    input      [15:0] angle,
    output reg        step_valid,
    output reg [15:0] step,
    output reg        phase_valid,
    output reg [15:0] phase,
    output reg [23:0] carrier
);

    wire nominal_clk;
    wire step_clk;
    wire phase_clk;

    pnc_clock_gate u_nominal_gate (
        .clk(clk),
        .enable(angle_valid),
        .scan_en(scan_en),
        .gated_clk(nominal_clk)
    );

    // an early sample has no angle and keeps the step before it
    pnc_clock_gate u_step_gate (
        .clk(clk),
        .enable(angle_valid & ~angle_early),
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

    always @(posedge nominal_clk or negedge rst_n) begin
        if (!rst_n) begin
            nominal <= 24'd0;
        end else begin
            nominal <= nominal + ref_freq;
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 16'd0;
        end else begin
            step <= angle - nominal[23:8];
        end
    end

    // integrator and carrier loop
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
