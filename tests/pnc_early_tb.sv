`timescale 1ns / 1ps

module pnc_early_tb;

  localparam int LOG2_LEN = 7;
  localparam int LEN = 1 << LOG2_LEN;
  localparam int BLOCK = LEN - LEN / 4;
  localparam int FIRST_KEPT = LEN / 8;

  localparam int CADENCE = 3;
  localparam int PAUSE = 3000;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_ENTRIES = 64;
  localparam int REG_TIMEOUT = 600;
  localparam int OUTPUT_TIMEOUT = 4000;

  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_DELAY = 10'h007;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h009;
  localparam logic [9:0] ADDR_WEIGHT = 10'h100;

  localparam logic [23:0] DELAY_MIN = 24'h01_0000;
  localparam logic [23:0] DELAY_MAX = 24'hFE_C000;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [11:0] smp_ref_i = '0;
  logic [11:0] smp_ref_q = '0;
  logic [11:0] smp_beat_i = '0;
  logic [11:0] smp_beat_q = '0;
  logic smp_valid = 1'b0;
  logic [23:0] wd_delay = '0;
  logic wd_valid = 1'b0;
  wire wd_ready;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  logic out_ready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [9:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire [31:0] rp_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic bist_mode = 1'b0;
  wire bist_done;
  wire bist_fail;

  pnc dut (
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .wd_delay(wd_delay),
    .wd_valid(wd_valid),
    .wd_ready(wd_ready),
    .smp_ref_i(smp_ref_i),
    .smp_ref_q(smp_ref_q),
    .smp_beat_i(smp_beat_i),
    .smp_beat_q(smp_beat_q),
    .smp_valid(smp_valid),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  real period_ns = 7.407;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.407;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reg_clk is offset by 4.1 ns so that its edges drift against those of clk
  initial begin
    #4.1;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // results
  int errors = 0;
  int sample_errors = 0;
  int watchdog_cycles = 60000;
  string case_name;

  function automatic void fail(input string message);
    errors++;
    if (errors - sample_errors <= 100) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("ERROR watchdog: still running after %0d cycles", cycle);
      $display("BENCH FAIL");
      $error("early-sample bench stopped by its watchdog");
      $finish;
    end
  end

  // idle data on the sample ports
  logic [31:0] noise = 32'h2468_ACE1;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // case files
  logic [63:0] regs_mem [0:MAX_ENTRIES];
  logic [47:0] samples_mem [0:MAX_SAMPLES];
  logic [63:0] delays_mem [0:MAX_ENTRIES];
  logic [31:0] breaks_mem [0:MAX_ENTRIES];
  logic [63:0] spacing_mem [0:MAX_ENTRIES];
  logic [63:0] streams_mem [0:MAX_ENTRIES];
  logic [31:0] weights_mem [0:256];
  logic [31:0] expect_mem [0:MAX_SAMPLES];
  int regs_count;
  int samples_count;
  int delays_count;
  int breaks_count;
  int spacing_count;
  int streams_count;
  int weights_count;
  int expect_count;

  function automatic int count_word(input logic [63:0] first, input int limit, input string file);
    if (^first === 1'bx || first > limit) begin
      fail($sformatf("%s/%s is missing or its count word is bad", case_name, file));
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_case(input string root);
    string folder;
    folder = {root, "/", case_name};
    regs_mem[0] = '1;
    samples_mem[0] = '1;
    delays_mem[0] = '1;
    breaks_mem[0] = '1;
    spacing_mem[0] = '1;
    streams_mem[0] = '1;
    weights_mem[0] = '1;
    expect_mem[0] = '1;
    $readmemh({folder, "/regs.mem"}, regs_mem);
    $readmemh({folder, "/samples.mem"}, samples_mem);
    $readmemh({folder, "/delays.mem"}, delays_mem);
    $readmemh({folder, "/breaks.mem"}, breaks_mem);
    $readmemh({folder, "/spacing.mem"}, spacing_mem);
    $readmemh({folder, "/streams.mem"}, streams_mem);
    $readmemh({folder, "/weights.mem"}, weights_mem);
    $readmemh({folder, "/expect.mem"}, expect_mem);
    regs_count = count_word(regs_mem[0], MAX_ENTRIES, "regs.mem");
    samples_count = count_word(samples_mem[0], MAX_SAMPLES, "samples.mem");
    delays_count = count_word(delays_mem[0], MAX_ENTRIES, "delays.mem");
    breaks_count = count_word(breaks_mem[0], MAX_ENTRIES, "breaks.mem");
    spacing_count = count_word(spacing_mem[0], MAX_ENTRIES, "spacing.mem");
    streams_count = count_word(streams_mem[0], MAX_ENTRIES, "streams.mem");
    weights_count = count_word(weights_mem[0], 256, "weights.mem");
    expect_count = count_word(expect_mem[0], MAX_SAMPLES, "expect.mem");
    $display("case %s: %0d samples, %0d early or late spacings, %0d pauses, %0d streams, %0d outputs",
             case_name, samples_count, spacing_count, breaks_count, streams_count, expect_count);
  endtask

  // sample schedule
  int gap [0:MAX_SAMPLES-1];
  bit pause_before [0:MAX_SAMPLES-1];

  task automatic plan_samples();
    int n;
    int entry;
    for (n = 0; n < MAX_SAMPLES; n++) begin
      gap[n] = CADENCE;
      pause_before[n] = 1'b0;
    end
    for (entry = 1; entry <= spacing_count; entry++) gap[int'(spacing_mem[entry][63:32])] = int'(spacing_mem[entry][31:0]);
    for (entry = 1; entry <= breaks_count; entry++) begin
      gap[int'(breaks_mem[entry])] = CADENCE + PAUSE;
      pause_before[int'(breaks_mem[entry])] = 1'b1;
    end
  endtask

  // outputs of the streams that start before sample n
  function automatic int outputs_before(input int n);
    int entry;
    int total;
    total = 0;
    for (entry = 1; entry <= streams_count; entry++)
      if (int'(streams_mem[entry][63:32]) < n) total += BLOCK * int'(streams_mem[entry][31:0]);
    return total;
  endfunction

  // the rotated sample behind output q, or -1 for the leading zeros of a stream
  function automatic int source_sample(input int q);
    int entry;
    int outputs;
    for (entry = 1; entry <= streams_count; entry++) begin
      outputs = BLOCK * int'(streams_mem[entry][31:0]);
      if (q < outputs) return q < FIRST_KEPT ? -1 : int'(streams_mem[entry][63:32]) + q - FIRST_KEPT;
      q -= outputs;
    end
    return -1;
  endfunction

  // register port host on reg_clk
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    rp_addr = addr;
    rp_write = write;
    rp_wdata = wdata;
    rp_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < REG_TIMEOUT);
    rdata = rp_rdata;
    rp_req = 1'b0;
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("no rp_ack for address 0x%03x", addr));
      return;
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT) fail($sformatf("rp_ack stays high after the request for 0x%03x", addr));
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    if (data !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  // Both resets are pulsed twice. The reset synchronizers start low in a
  // two-state simulator, and only the second pulse then gives a reset edge to
  // flops behind a clock gate that is closed in reset.
  bit core_running = 1'b0;

  task automatic power_up();
    #1.0;
    repeat (2) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (8) @(negedge clk);
    end
    repeat (40) @(negedge clk);
    core_running = 1'b1;
  endtask

  // sample and window delay driver
  int samples_sent = 0;
  int out_index = 0;
  int delay_next = 0;
  logic [23:0] delay_applied = DELAY_MIN;
  logic [23:0] delay_offered = DELAY_MIN;

  task automatic drive_idle();
    logic [31:0] word;
    word = next_noise();
    smp_valid = 1'b0;
    smp_ref_i = word[11:0];
    smp_ref_q = word[23:12];
    smp_beat_i = word[31:20];
    smp_beat_q = word[19:8];
  endtask

  // a delay is offered in the idle cycles before the sample it applies to
  task automatic offer_delay(input int n);
    wd_valid = 1'b0;
    if (delay_next >= delays_count || int'(delays_mem[1 + delay_next][63:32]) > n) return;
    wd_valid = 1'b1;
    wd_delay = delays_mem[1 + delay_next][23:0];
    if (wd_ready === 1'b1) begin
      delay_offered = wd_delay;
      delay_next++;
    end
  endtask

  task automatic drive_sample(input int n);
    logic [47:0] entry;
    entry = samples_mem[1 + n];
    smp_ref_i = entry[47:36];
    smp_ref_q = entry[35:24];
    smp_beat_i = entry[23:12];
    smp_beat_q = entry[11:0];
    smp_valid = 1'b1;
    wd_valid = 1'b0;
    samples_sent++;
  endtask

  // The stream before a pause must have given all its whole blocks and no more,
  // so the block being collected at its break was dropped.
  task automatic check_drained(input int n);
    int expected;
    int first;
    expected = outputs_before(n);
    if (out_index != expected) begin
      fail($sformatf("%0d outputs before the stream that starts at sample %0d, expected %0d", out_index, n, expected));
    end else if (expected > 0) begin
      first = source_sample(expected - 1) + FIRST_KEPT + 1;
      $display("pause before sample %0d: %0d outputs, samples %0d to %0d dropped", n, out_index, first, n - 1);
    end
  endtask

  task automatic send_samples();
    int n;
    for (n = 0; n < samples_count; n++) begin
      repeat (gap[n] - 1) begin
        @(negedge clk);
        drive_idle();
        offer_delay(n);
      end
      if (pause_before[n]) check_drained(n);
      @(negedge clk);
      if (delay_next < delays_count && int'(delays_mem[1 + delay_next][63:32]) <= n)
        fail($sformatf("the delay for sample %0d was not transferred before it", n));
      if (delay_next > 0) delay_applied = delay_offered;
      drive_sample(n);
    end
    @(negedge clk);
    drive_idle();
  endtask

  // output sink, always ready, every sample compared
  int block_differ = 0;
  int blocks_differ = 0;
  int block_worst = 0;
  int block_worst_index = 0;
  logic [31:0] block_worst_word = '0;

  function automatic int distance(input logic [15:0] got, input logic [15:0] expected);
    int difference;
    difference = int'($signed(got)) - int'($signed(expected));
    return difference < 0 ? -difference : difference;
  endfunction

  // A wrong rotated sample changes the rounding of its whole block, so each
  // block reports where its outputs differ most.
  task automatic compare_output(input logic [31:0] word);
    logic [31:0] expected;
    int worst;
    expected = expect_mem[1 + out_index];
    if (word !== expected) begin
      sample_errors++;
      errors++;
      block_differ++;
      worst = distance(word[31:16], expected[31:16]);
      if (distance(word[15:0], expected[15:0]) > worst) worst = distance(word[15:0], expected[15:0]);
      if (worst > block_worst) begin
        block_worst = worst;
        block_worst_index = out_index;
        block_worst_word = word;
      end
      if (sample_errors <= 4)
        $display("ERROR cycle %0d: output %0d (rotated sample %0d) is I 0x%04x Q 0x%04x, expected I 0x%04x Q 0x%04x",
                 cycle, out_index, source_sample(out_index), word[31:16], word[15:0], expected[31:16], expected[15:0]);
    end
    if (out_index % BLOCK == BLOCK - 1 && block_differ > 0) begin
      blocks_differ++;
      if (blocks_differ <= 40)
        $display("ERROR block %0d: %0d outputs differ, by up to %0d at output %0d (rotated sample %0d): I 0x%04x Q 0x%04x, expected I 0x%04x Q 0x%04x",
                 out_index / BLOCK, block_differ, block_worst, block_worst_index, source_sample(block_worst_index),
                 block_worst_word[31:16], block_worst_word[15:0],
                 expect_mem[1 + block_worst_index][31:16], expect_mem[1 + block_worst_index][15:0]);
      block_differ = 0;
      block_worst = 0;
    end
  endtask

  always @(negedge clk) begin
    out_ready = 1'b1;
    if (core_running && out_valid === 1'b1) begin
      if (out_index >= expect_count) fail($sformatf("output %0d (0x%04x 0x%04x) beyond the %0d expected", out_index, out_i, out_q, expect_count));
      else compare_output({out_i, out_q});
      out_index++;
    end
  end

  // CADENCE after each sample that breaks the cadence. Samples one or two
  // cycles apart make one group, checked once after its last sample.
  task automatic check_cadence();
    int n;
    int last;
    int next;
    n = 1;
    while (n < samples_count) begin
      if (gap[n] == CADENCE) begin
        n++;
        continue;
      end
      last = n;
      while (last + 1 < samples_count && gap[last + 1] < CADENCE) last++;
      next = last + 1;
      while (next < samples_count && gap[next] == CADENCE) next++;

      wait (samples_sent > last);
      repeat (6) @(negedge clk);
      reg_expect(ADDR_STATUS, 32'h1, $sformatf("STATUS after sample %0d, %0d cycles after the one before", last, gap[last]));
      if (last + 1 < samples_count && pause_before[last + 1])
        reg_expect(ADDR_SAMPLE_COUNT, last + 1, $sformatf("SAMPLE_COUNT in the pause after sample %0d", last));
      reg_write(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS cleared after sample %0d", last));
      if (next < samples_count && samples_sent > next)
        fail($sformatf("CADENCE was cleared after sample %0d had come, so the case is too tight for the bench", next));
      n = last + 1;
    end
  endtask

  task automatic wait_outputs();
    int start;
    start = cycle;
    while (out_index < expect_count && cycle - start < OUTPUT_TIMEOUT) @(negedge clk);
    if (out_index < expect_count) fail($sformatf("%0d of %0d outputs, %0d cycles after the last sample", out_index, expect_count, OUTPUT_TIMEOUT));
    start = out_index;
    repeat (700) @(negedge clk);
    if (out_index != start) fail($sformatf("%0d outputs after the last expected one", out_index - start));
  endtask

  // Register accesses run beside the sample driver in a process of their own.
  // A fork in the main sequence does not build in Verilator with line coverage.
  bit sending = 1'b0;
  bit cadence_checked = 1'b0;

  initial begin
    wait (sending);
    check_cadence();
    cadence_checked = 1'b1;
  end

  task automatic run_case();
    int entry;
    for (entry = 0; entry < weights_count; entry++) reg_write(ADDR_WEIGHT + 10'(entry), weights_mem[1 + entry]);
    for (entry = 0; entry < regs_count; entry++) reg_write(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0]);
    for (entry = 0; entry < regs_count; entry++)
      reg_expect(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0], "setting of the case");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before the first sample");

    sending = 1'b1;
    send_samples();
    wait (cadence_checked);
    wait_outputs();

    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
    reg_expect(ADDR_SAMPLE_COUNT, samples_count, "SAMPLE_COUNT at the end");
    reg_expect(ADDR_BLOCK_COUNT, expect_count / BLOCK, "BLOCK_COUNT at the end");
    reg_expect(ADDR_DELAY, {8'd0, delay_applied < DELAY_MIN ? DELAY_MIN : delay_applied > DELAY_MAX ? DELAY_MAX : delay_applied},
               "DELAY at the end");
    $display("%0d outputs compared, %0d differ", out_index, sample_errors);
  endtask

  initial begin
    string root;
    if (!$value$plusargs("case_root=%s", root)) root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "early";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 60000;
    drive_idle();
    load_case(root);
    plan_samples();
    power_up();
    run_case();

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("early-sample bench failed");
    end
    $finish;
  end

endmodule
