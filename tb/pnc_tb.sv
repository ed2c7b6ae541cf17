`timescale 1ns / 1ps

module pnc_tb;

  // transform length, the default of the RTL
  localparam int LOG2_LEN = 8;
  localparam int LEN = 1 << LOG2_LEN;
  localparam int BLOCK = LEN - LEN / 4;
  localparam int FRAME = 3 * BLOCK;

  // forward start to inverse start, and the latency bound of the specification
  localparam int FORWARD_START_MAX = 30 + 4;
  localparam int INVERSE_START = FRAME + LEN;
  localparam int LATENCY_MAX = FORWARD_START_MAX + INVERSE_START + (LEN - 1) + 24 + 4 + 4 + 2;

  localparam int MAX_SAMPLES = 64 * LEN;
  localparam int MAX_BLOCKS = LEN;
  localparam int BREAK_PAUSE = 3000;
  localparam int REG_TIMEOUT = 600;
  localparam int HOLD_OFF_SAMPLES = 256;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_REF_FREQ = 10'h002;
  localparam logic [9:0] ADDR_SCALE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h005;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_DELAY = 10'h007;
  localparam logic [9:0] ADDR_CARRIER = 10'h008;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h009;
  localparam logic [9:0] ADDR_OBSERVE = 10'h00A;
  localparam logic [9:0] ADDR_LENGTH = 10'h00B;
  localparam logic [9:0] ADDR_WEIGHT = 10'h100;

  localparam logic [31:0] ID_VALUE = 32'h504E_4303;
  localparam logic [31:0] LENGTH_VALUE = LOG2_LEN;
  localparam logic [31:0] SCALE_RESET = 32'h0000_00FF;
  localparam logic [23:0] DELAY_MIN = 24'h01_0000;
  localparam logic [23:0] DELAY_MAX = 24'hFE_C000;

  localparam int STATUS_CADENCE = 0;
  localparam int STATUS_CLAMP = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_CLAMP_HIGH = 5;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_STRICT = 1;
  localparam int CHECK_DROPS = 2;
  localparam int CHECK_WEIGHTS = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_STALL = 2;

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
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.407;
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts 3.3 ns in, so its edges never line up with clk edges in a regular pattern
  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  int cycle = 0;
  realtime first_edge_ns = 0.0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle == 0) first_edge_ns = $realtime;
  end

  // the rising edge at which the design takes what the bench drove in that cycle
  function automatic realtime edge_ns(input int count);
    return first_edge_ns + count * period_ns;
  endfunction

  // reporting
  int errors = 0;
  int watchdog_cycles = 200000;
  string test_name;
  string case_root;

  int sample_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors - sample_errors <= 200) $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // sample mismatches come in thousands once a stream is off, so print only the first few
  function automatic void fail_sample(input string message);
    sample_errors++;
    errors++;
    if (sample_errors <= 10) $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_test();
    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("ERROR [%s] watchdog: still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // pseudo-random source, the same in every simulator
  logic [31:0] noise_state = 32'h1357_9BDF;

  function automatic logic [31:0] next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // case files
  logic [63:0] regs_mem [0:64];
  logic [31:0] weights_mem [0:256];
  logic [31:0] weights_alt_mem [0:256];
  logic [47:0] samples_mem [0:MAX_SAMPLES];
  logic [63:0] delays_mem [0:64];
  logic [31:0] breaks_mem [0:16];
  logic [31:0] expect_mem [0:MAX_SAMPLES];
  logic [31:0] expect_alt_mem [0:MAX_SAMPLES];
  int regs_count;
  int weights_count;
  int weights_alt_count;
  int samples_count;
  int delays_count;
  int breaks_count;
  int expect_count;
  int expect_alt_count;
  string case_name;

  function automatic int entry_count(input logic [63:0] first, input int limit, input string file, input bit optional);
    if (^first === 1'bx || first > limit) begin
      if (!optional) fail($sformatf("%s/%s is missing or has a bad count word", case_name, file));
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {case_root, "/", name};
    regs_mem[0] = '1;
    weights_mem[0] = '1;
    weights_alt_mem[0] = '1;
    samples_mem[0] = '1;
    delays_mem[0] = '1;
    breaks_mem[0] = '1;
    expect_mem[0] = '1;
    expect_alt_mem[0] = '1;
    $readmemh({folder, "/regs.mem"}, regs_mem);
    $readmemh({folder, "/weights.mem"}, weights_mem);
    $readmemh({folder, "/samples.mem"}, samples_mem);
    $readmemh({folder, "/delays.mem"}, delays_mem);
    $readmemh({folder, "/breaks.mem"}, breaks_mem);
    $readmemh({folder, "/expect.mem"}, expect_mem);
    $readmemh({folder, "/expect_alt.mem"}, expect_alt_mem);
    regs_count = entry_count(regs_mem[0], 64, "regs.mem", 1'b0);
    weights_count = entry_count(weights_mem[0], 256, "weights.mem", 1'b0);
    samples_count = entry_count(samples_mem[0], MAX_SAMPLES, "samples.mem", 1'b0);
    delays_count = entry_count(delays_mem[0], 64, "delays.mem", 1'b0);
    breaks_count = entry_count(breaks_mem[0], 16, "breaks.mem", 1'b0);
    expect_count = entry_count(expect_mem[0], MAX_SAMPLES, "expect.mem", 1'b0);
    expect_alt_count = entry_count(expect_alt_mem[0], MAX_SAMPLES, "expect_alt.mem", 1'b0);
    if (expect_alt_count > 0) begin
      $readmemh({folder, "/weights_alt.mem"}, weights_alt_mem);
      weights_alt_count = entry_count(weights_alt_mem[0], 256, "weights_alt.mem", 1'b0);
    end else begin
      weights_alt_count = 0;
    end
    $display("case %s: %0d samples, %0d outputs, %0d delays, %0d breaks, %0d weights",
             name, samples_count, expect_count, delays_count, breaks_count, weights_count);
  endtask

  function automatic int delay_index(input int entry);
    return int'(delays_mem[1 + entry][63:32]);
  endfunction

  function automatic logic [23:0] clamp_delay(input logic [23:0] delay);
    if (delay < DELAY_MIN) return DELAY_MIN;
    if (delay > DELAY_MAX) return DELAY_MAX;
    return delay;
  endfunction

  // reset state seen by the checks
  bit armed = 1'b0;
  int core_release_cycle = 0;

  // The core leaves reset two rising edges after rst_n is released, through
  // its synchronizer, so cycles up to release + 1 still count as reset. Test
  // mode bypasses the synchronizer.
  function automatic bit core_held();
    return !rst_n || (!test_mode && cycle <= core_release_cycle + 1);
  endfunction

  // stream bookkeeping
  int samples_sent = 0;
  int stream_start_cycle = 0;
  int in_cycle [0:MAX_SAMPLES];
  bit stream_stop = 1'b0;
  bit same_cycle_delays = 1'b0;
  int start_gap = 3;
  int delay_next = 0;
  int transfer_cycle [0:64];
  bit first_offer_timed = 1'b0;
  int first_offer_shift = 0;
  logic [23:0] delay_expected = DELAY_MIN;
  logic [23:0] delay_last_transfer = DELAY_MIN;
  bit clamp_expected = 1'b0;
  bit clamp_high_expected = 1'b0;
  bit cadence_expected = 1'b0;

  // window delay monitor state
  bit wd_pending = 1'b0;
  int wd_free_cycle = 0;
  int wd_samples = 0;
  int wd_settle_cycle = -1;
  int wd_open_cycle = 0;
  int wd_first_rise = -1;

  // output bookkeeping
  int check_mode = CHECK_NONE;
  bit use_alternate = 1'b0;
  int ready_mode = READY_ALWAYS;
  int out_index = 0;
  bit out_presented = 1'b0;
  int presented_cycle = 0;
  int first_seen [0:MAX_SAMPLES];
  logic [31:0] block_buffer [0:BLOCK-1];
  int received_blocks = 0;
  int received_done_cycle [0:MAX_BLOCKS-1];
  int burst_base = 0;
  int stall_release = 0;
  bit out_seen_in_bist = 1'b0;

  // reset tasks
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wd_pending = 1'b0;
    wd_free_cycle = cycle + 3;
    // wd_ready stays low until two cycles after sample 255 is at the pins
    wd_samples = 0;
    wd_settle_cycle = -1;
    wd_open_cycle = 32'h7FFF_FFFF;
    wd_first_rise = -1;
    out_presented = 1'b0;
    samples_sent = 0;
    delay_expected = DELAY_MIN;
    clamp_expected = 1'b0;
    clamp_high_expected = 1'b0;
    cadence_expected = 1'b0;
    // leaves the caller at the falling edge of the first cycle out of reset
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic core_reset(input int hold_cycles);
    core_reset_assert();
    repeat (hold_cycles) @(negedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset(input int hold_cycles);
    @(posedge reg_clk);
    #6.1;
    reg_rst_n = 1'b0;
    repeat (hold_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // register port host
  bit host_reading = 1'b0;
  int last_access_cycles = 0;

  // in test mode the port domain runs on clk, so the host does too
  task automatic host_edge();
    if (test_mode) @(negedge clk);
    else @(negedge reg_clk);
  endtask

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int start;
    done = 1'b0;
    rdata = 'x;
    host_edge();
    while (!reg_rst_n) host_edge();
    rp_addr = addr;
    rp_write = write;
    rp_wdata = wdata;
    rp_req = 1'b1;
    host_reading = !write;
    start = cycle;
    waited = 0;
    forever begin
      host_edge();
      if (!reg_rst_n) begin
        rp_req = 1'b0;
        host_reading = 1'b0;
        return;
      end
      if (rp_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no rp_ack for the %s of 0x%03x", write ? "write" : "read", addr));
        rp_req = 1'b0;
        host_reading = 1'b0;
        return;
      end
    end
    rdata = rp_rdata;
    last_access_cycles = cycle - start;
    rp_req = 1'b0;

    // the host may change the other inputs once the request is low
    rp_addr = ~addr;
    rp_write = ~write;
    rp_wdata = ~wdata;
    waited = 0;
    forever begin
      host_edge();
      if (!reg_rst_n) begin
        host_reading = 1'b0;
        return;
      end
      if (rp_ack === 1'b0) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("rp_ack stays high after the request for 0x%03x fell", addr));
        host_reading = 1'b0;
        return;
      end
    end
    host_reading = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  task automatic load_settings();
    int entry;
    for (entry = 0; entry < weights_count; entry++) reg_write(ADDR_WEIGHT + 10'(entry), weights_mem[1 + entry]);
    load_registers();
  endtask

  task automatic load_registers();
    int entry;
    for (entry = 0; entry < regs_count; entry++) reg_write(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0]);
    for (entry = 0; entry < regs_count; entry++) reg_expect(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0], "setting of the case");
  endtask

  function automatic int planned_in_cycle(input int n);
    return stream_start_cycle + 3 * n;
  endfunction

  // A delay due before sample 256 is held off and applies from sample 256.
  function automatic int delay_applies(input int entry);
    return (delay_index(entry) < HOLD_OFF_SAMPLES) ? HOLD_OFF_SAMPLES : delay_index(entry);
  endfunction

  // The first delay of a hold-off case may be offered at a set cycle from sample 255 instead.
  function automatic bit delay_due(input int n);
    if (delay_next >= delays_count) return 1'b0;
    if (delay_next == 0 && first_offer_timed)
      return samples_sent > 0 && cycle >= planned_in_cycle(HOLD_OFF_SAMPLES - 1) + first_offer_shift;
    return delay_index(delay_next) <= n;
  endfunction

  // sample and window delay driver
  task automatic drive_idle();
    logic [31:0] garbage;
    garbage = next_noise();
    smp_valid = 1'b0;
    smp_ref_i = garbage[11:0];
    smp_ref_q = garbage[23:12];
    smp_beat_i = garbage[31:20];
    smp_beat_q = garbage[19:8];
  endtask

  task automatic drive_sample(input int n);
    logic [47:0] entry;
    entry = samples_mem[1 + n];
    smp_ref_i = entry[47:36];
    smp_ref_q = entry[35:24];
    smp_beat_i = entry[23:12];
    smp_beat_q = entry[11:0];
    smp_valid = 1'b1;
    in_cycle[n] = cycle;
    samples_sent++;
  endtask

  task automatic offer_delay(input int n);
    logic [23:0] value;
    wd_valid = 1'b0;
    wd_delay = next_noise()[23:0];
    if (!delay_due(n)) return;
    value = delays_mem[1 + delay_next][23:0];
    wd_valid = 1'b1;
    wd_delay = value;
    if (wd_ready === 1'b1) begin
      transfer_cycle[delay_next] = cycle;
      delay_next++;
      if (clamp_delay(value) !== value) clamp_expected = 1'b1;
      if (value > DELAY_MAX) clamp_high_expected = 1'b1;
    end
  endtask

  task automatic lone_sample(input int n);
    @(negedge clk);
    drive_sample(n);
    @(negedge clk);
    drive_idle();
    repeat (8) @(negedge clk);
  endtask

  task automatic lone_delay(input logic [23:0] value);
    @(negedge clk);
    wd_valid = 1'b1;
    wd_delay = value;
    while (wd_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    wd_valid = 1'b0;
  endtask

  task automatic send_stream(input int first, input int last);
    int n;
    int gap;
    int next_break;
    stream_stop = 1'b0;
    delay_next = 0;
    while (delay_next < delays_count && delay_index(delay_next) < first) delay_next++;
    next_break = 0;
    while (next_break < breaks_count && breaks_mem[1 + next_break] <= first) next_break++;
    for (n = first; n < last; n++) begin
      gap = (n == first) ? start_gap : 3;
      if (next_break < breaks_count && breaks_mem[1 + next_break] == n) begin
        gap += BREAK_PAUSE;
        next_break++;
        cadence_expected = 1'b1;
      end
      repeat (gap - 1) begin
        @(negedge clk);
        if (stream_stop) begin
          drive_idle();
          wd_valid = 1'b0;
          return;
        end
        drive_idle();
        offer_delay(n);
      end
      @(negedge clk);
      if (stream_stop) begin
        drive_idle();
        wd_valid = 1'b0;
        return;
      end
      if (delay_next < delays_count && delay_applies(delay_next) <= n)
        fail($sformatf("the delay for sample %0d was not taken before it", n));
      if (n == first) stream_start_cycle = cycle;
      drive_sample(n);
      if (same_cycle_delays) offer_delay(n + 1);
      else if (delay_due(n)) offer_delay(n);
      else wd_valid = 1'b0;
    end
    @(negedge clk);
    drive_idle();
    wd_valid = 1'b0;
  endtask

  // core domain checks, a moment after the falling edge when every input has been driven
  always @(negedge clk) begin
    #(0.2);
    if (armed) begin
      if (core_held()) begin
        if (out_valid !== 1'b0) fail("out_valid is not low during core reset");
        if (wd_ready !== 1'b0) fail("wd_ready is not low during core reset");
      end else if (bist_mode) begin
        if (out_valid !== 1'b0) out_seen_in_bist = 1'b1;
        if (wd_ready !== 1'b0) fail("wd_ready is not low during the self-test");
      end else begin
        if (cycle < wd_open_cycle) begin
          if (wd_ready !== 1'b0 && wd_samples < HOLD_OFF_SAMPLES)
            fail($sformatf("wd_ready is high during the hold-off, after %0d samples since the core reset", wd_samples));
          else if (wd_ready !== 1'b0)
            fail($sformatf("wd_ready is high %0d cycle after sample 255, expected from the second cycle", cycle - wd_settle_cycle));
        end else if (wd_pending) begin
          if (wd_ready !== 1'b0) fail("wd_ready is high while a window delay is pending");
        end else if (cycle == wd_open_cycle) begin
          if (wd_ready !== 1'b1) fail("wd_ready is low two cycles after sample 255, where the hold-off ends");
        end else if (cycle >= wd_free_cycle) begin
          if (wd_ready !== 1'b1) fail("wd_ready is low with no window delay pending");
        end
        if (wd_ready === 1'b1 && wd_first_rise < 0) wd_first_rise = cycle;
        if (smp_valid && wd_samples < HOLD_OFF_SAMPLES) begin
          wd_samples++;
          if (wd_samples == HOLD_OFF_SAMPLES) begin
            wd_settle_cycle = cycle;
            wd_open_cycle = cycle + 2;
            wd_free_cycle = cycle + 2;
          end
        end
        if (wd_pending && smp_valid) begin
          wd_pending = 1'b0;
          wd_free_cycle = cycle + 1;
          delay_expected = clamp_delay(delay_last_transfer);
        end
        if (wd_valid && wd_ready === 1'b1) begin
          wd_pending = 1'b1;
          delay_last_transfer = wd_delay;
        end
      end
    end
  end

  // output sink
  function automatic bit ready_now();
    case (ready_mode)
      READY_BURSTS: begin
        if ((cycle - burst_base) % 700 < 150) return 1'b0;
        return next_noise()[1:0] != 2'b00;
      end
      READY_STALL: return cycle >= stall_release;
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    out_ready = ready_now();
    if (armed && !core_held() && out_valid === 1'b1) begin
      if (!out_presented) begin
        out_presented = 1'b1;
        presented_cycle = cycle;
      end
      if (out_ready) begin
        take_output({out_i, out_q});
        out_presented = 1'b0;
      end
    end
  end

  task automatic take_output(input logic [31:0] word);
    int position;
    position = out_index % BLOCK;
    if (out_index < MAX_SAMPLES) first_seen[out_index] = presented_cycle;
    case (check_mode)
      CHECK_STRICT: begin
        if (out_index >= expect_count) begin
          fail_sample($sformatf("output %0d (0x%08x) beyond the %0d expected", out_index, word, expect_count));
        end else if (use_alternate && word !== expect_alt_mem[1 + out_index]) begin
          fail_sample($sformatf("output %0d is 0x%08x, expected 0x%08x with the second weight set", out_index, word, expect_alt_mem[1 + out_index]));
        end else if (!use_alternate && word !== expect_mem[1 + out_index]) begin
          fail_sample($sformatf("output %0d is 0x%08x, expected 0x%08x", out_index, word, expect_mem[1 + out_index]));
        end
      end
      CHECK_DROPS, CHECK_WEIGHTS: begin
        block_buffer[position] = word;
        if (position == BLOCK - 1) begin
          if (received_blocks < MAX_BLOCKS) received_done_cycle[received_blocks] = cycle;
          if (check_mode == CHECK_DROPS) finish_drop_block();
          else finish_weight_block();
          received_blocks++;
        end
      end
      default: ;
    endcase
    out_index++;
  endtask

  function automatic bit block_equals(input int block, input bit alternate);
    int j;
    if (alternate && (block + 1) * BLOCK > expect_alt_count) return 1'b0;
    if (!alternate && (block + 1) * BLOCK > expect_count) return 1'b0;
    for (j = 0; j < BLOCK; j++) begin
      if (alternate) begin
        if (block_buffer[j] !== expect_alt_mem[1 + block * BLOCK + j]) return 1'b0;
      end else begin
        if (block_buffer[j] !== expect_mem[1 + block * BLOCK + j]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(input int block);
    int j;
    for (j = 0; j < BLOCK; j++) if (block_buffer[j] !== expect_mem[1 + block * BLOCK + j]) return j;
    return -1;
  endfunction

  // overflow prediction
  int accepted [0:MAX_BLOCKS-1];
  int accepted_count = 0;
  int predicted_drops = 0;
  int drops_before_stall = 0;
  int decision_late = 0;

  task automatic finish_drop_block();
    int found;
    int j;
    found = -1;
    for (j = 0; j * BLOCK < expect_count && found < 0; j++) if (block_equals(j, 1'b0)) found = j;
    if (found < 0) begin
      fail($sformatf("output block %0d equals no expected block", received_blocks));
    end else if (received_blocks >= accepted_count) begin
      fail($sformatf("output block %0d (expected block %0d) came before its drop decision", received_blocks, found));
    end else if (found != accepted[received_blocks]) begin
      fail($sformatf("output block %0d is expected block %0d, predicted block %0d", received_blocks, found, accepted[received_blocks]));
    end
  endtask

  // A block is dropped when the bank it needs still holds the block written two
  // before it. The decision falls at the inverse start (INVERSE_START to 34 more
  // cycles after the block's last sample) or when that pass starts writing (just
  // before the first output), so the prediction must give the same answer at both.
  task automatic predict_drops(input int blocks);
    int k;
    int last;
    int early;
    int late;
    int older;
    bit free_early;
    bit free_late;
    for (k = 0; k < blocks; k++) begin
      last = planned_in_cycle(BLOCK * k + BLOCK - 1);
      early = last + INVERSE_START;
      late = last + decision_late;
      while (cycle < late) @(negedge clk);
      if (accepted_count < 2) begin
        free_early = 1'b1;
        free_late = 1'b1;
      end else begin
        older = accepted_count - 2;
        free_early = received_blocks > older && received_done_cycle[older] < early;
        free_late = received_blocks > older && received_done_cycle[older] < late;
      end
      if (free_early != free_late) fail($sformatf("block %0d: the bench cannot predict its drop, the output drained inside its decision window", k));
      if (free_late) begin
        accepted[accepted_count] = k;
        accepted_count++;
      end else begin
        predicted_drops++;
        $display("block %0d predicted dropped (cycle %0d)", k, cycle);
      end
    end
  endtask

  // weight change tracking
  int weights_change_start = 0;
  int weights_change_end = 0;
  int blocks_old = 0;
  int blocks_new = 0;
  int blocks_mixed = 0;

  // The engine reads a block's weights while its forward results leave the
  // engine, which ends before its inverse start.
  task automatic finish_weight_block();
    int k;
    int last;
    bit is_old;
    bit is_new;
    k = received_blocks;
    last = in_cycle[BLOCK * k + BLOCK - 1];
    is_old = block_equals(k, 1'b0);
    is_new = block_equals(k, 1'b1);
    if (weights_change_start == 0 || last + INVERSE_START <= weights_change_start) begin
      if (!is_old) fail($sformatf("block %0d, before the weight change, differs from the old weights at sample %0d", k, first_difference(k)));
      else blocks_old++;
    end else if (weights_change_end != 0 && last > weights_change_end) begin
      if (!is_new) fail($sformatf("block %0d, after the weight change, does not match the new weights", k));
      else blocks_new++;
    end else begin
      if (is_old) blocks_old++;
      else if (is_new) blocks_new++;
      else blocks_mixed++;
    end
  endtask

  // register port checks
  realtime port_edge_time = 0;
  int core_reset_reg_edges = 0;

  always @(posedge reg_clk) begin
    if (!test_mode) port_edge_time = $realtime;
    if (!rst_n) core_reset_reg_edges++;
    else core_reset_reg_edges = 0;
  end

  always @(posedge clk) begin
    if (test_mode) port_edge_time = $realtime;
  end

  // In test mode rst_n clears the port at once, so only a port out of reset is held to its clock edges.
  always @(rp_ack) begin
    if (armed && (test_mode ? rst_n : reg_rst_n) && $realtime != port_edge_time)
      fail($sformatf("rp_ack changed between rising edges of %s", test_mode ? "clk in test mode" : "reg_clk"));
  end

  always @(negedge reg_clk) begin
    #(0.5);
    if (armed && !reg_rst_n && rp_ack !== 1'b0) fail("rp_ack is not low during a register port reset");
    if (armed && reg_rst_n && !rst_n && core_reset_reg_edges >= 3 && rp_ack !== 1'b0)
      fail("rp_ack is not low three reg_clk edges into a core reset");
  end

  // interface rules
  out_hold: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_i) && $stable(out_q)))
    else $error("out_valid fell or out_i/out_q changed before the sample was taken");

  ack_needs_request: assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n)
    $rose(rp_ack) |-> $past(rp_req))
    else $error("rp_ack rose without a request");

  read_data_stable: assert property (@(posedge reg_clk) disable iff (!armed || !reg_rst_n || !rst_n)
    (rp_ack && $past(rp_ack) && host_reading) |-> $stable(rp_rdata))
    else $error("rp_rdata changed while rp_ack was high");

  // end of a case
  task automatic wait_outputs(input int count, input int limit);
    int start;
    start = cycle;
    while (out_index < count && cycle - start < limit) @(negedge clk);
    if (out_index < count) fail($sformatf("%0d of %0d outputs after %0d cycles", out_index, count, limit));
  endtask

  task automatic expect_quiet(input int cycles);
    int start;
    start = out_index;
    repeat (cycles) @(negedge clk);
    if (out_index != start) fail($sformatf("%0d outputs after the last expected one", out_index - start));
  endtask

  task automatic check_status(input logic [5:0] expected, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data !== {26'd0, expected}) fail($sformatf("%s: STATUS is 0x%08x, expected 0x%08x", what, data, {26'd0, expected}));
  endtask

  task automatic check_counters(input int blocks);
    reg_expect(ADDR_SAMPLE_COUNT, samples_sent, "SAMPLE_COUNT");
    reg_expect(ADDR_BLOCK_COUNT, blocks, "BLOCK_COUNT");
    reg_expect(ADDR_DELAY, {8'd0, delay_expected}, "DELAY");
  endtask

  task automatic start_checking(input int mode);
    check_mode = mode;
    out_index = 0;
    received_blocks = 0;
  endtask

  // one case from reset to its last output, every sample compared
  task automatic run_case(input string name);
    load_case(name);
    load_settings();
    start_checking(CHECK_STRICT);
    send_stream(0, samples_count);
    wait_outputs(expect_count, 4000);
    expect_quiet(700);
    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, name);
    check_counters(expect_count / BLOCK);
  endtask

  // Both resets are pulsed twice at power-up. The reset synchronizers start
  // low in a two-state simulator, so only the second pulse gives a falling
  // reset edge to flops whose clock gate is closed during reset.
  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drive_idle();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    armed = 1'b1;
    fork
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      core_reset_release();
    join
  endtask

  // runs
  task automatic test_workload();
    int k;
    int blocks;
    int latency;
    int worst;
    int window_start;
    int window_end;
    real per_sample;
    run_case("workload");
    blocks = expect_count / BLOCK;
    worst = 0;
    for (k = 0; k < blocks; k++) begin
      latency = first_seen[BLOCK * k] - in_cycle[BLOCK * k + BLOCK - 1];
      if (latency > worst) worst = latency;
    end
    per_sample = real'(first_seen[BLOCK * (blocks - 1)] - first_seen[0]) / real'(BLOCK * (blocks - 1));
    $display("FIGURE cycles_per_sample %0.4f", per_sample);
    $display("FIGURE latency_cycles %0d", worst);

    // full-duty window of the stream
    // Only a bound is known for the forward start, FORWARD_START_MAX cycles after a block's last
    // sample, so the window opens at that bound and closes F + 2N cycles after the last block's
    // last sample. It then lies inside the first forward and the last inverse pass.
    window_start = in_cycle[BLOCK - 1] + FORWARD_START_MAX;
    window_end = in_cycle[BLOCK * blocks - 1] + INVERSE_START + LEN;
    $display("FIGURE stream_start_ns %0.3f", edge_ns(window_start));
    $display("FIGURE stream_end_ns %0.3f", edge_ns(window_end));
    if (per_sample > 3.0) fail($sformatf("%0.4f cycles a sample, above 3.0", per_sample));
    if (worst > LATENCY_MAX) fail($sformatf("latency of %0d cycles, above %0d", worst, LATENCY_MAX));
  endtask

  task automatic test_backpressure();
    int blocks;
    int outputs;
    int remaining;
    int gap_middle;
    int stalled;
    load_case("backpressure");
    load_settings();
    blocks = expect_count / BLOCK;
    start_checking(CHECK_DROPS);
    accepted_count = 0;
    predicted_drops = 0;
    fork
      send_stream(0, samples_count);
      begin
        // calibrate the late decision point on the first block
        wait (out_index > 0);
        decision_late = first_seen[0] - in_cycle[BLOCK - 1] + 2;
        predict_drops(blocks);
      end
      begin
        // bursts of up to 150 cycles, below the overflow point
        stalled = 6;
        burst_base = cycle;
        ready_mode = READY_BURSTS;
        wait (out_index >= stalled * BLOCK);
        ready_mode = READY_ALWAYS;
        drops_before_stall = predicted_drops;
        check_status(6'b000000, "after the short stalls");

        // One stall then drops blocks. The drain of the stalled block is placed
        // in the middle of the gap between the decision windows of the third
        // and fourth blocks after it, measured from the later one's last sample.
        wait (out_index >= stalled * BLOCK + 60);
        gap_middle = (decision_late - FRAME + INVERSE_START) / 2;
        remaining = (stalled + 1) * BLOCK - out_index;
        stall_release = planned_in_cycle(BLOCK * (stalled + 4) + BLOCK - 1) + gap_middle - remaining;
        ready_mode = READY_STALL;
        wait (cycle >= stall_release);
        ready_mode = READY_ALWAYS;
      end
    join
    outputs = (blocks - predicted_drops) * BLOCK;
    wait_outputs(outputs, 4000);
    expect_quiet(700);
    if (drops_before_stall != 0) fail("a block was predicted lost during the short stalls");
    if (predicted_drops == 0) fail("the long stall dropped no block");
    $display("%0d blocks output, %0d dropped", received_blocks, predicted_drops);
    check_status({clamp_high_expected, 2'b00, predicted_drops != 0, clamp_expected, cadence_expected}, "after the long stall");
    check_counters(received_blocks);
  endtask

  // full-scale samples with SCALE set so that the engine and the weighting saturate
  task automatic test_saturation();
    int j;
    int full;
    full = 0;
    load_case("saturation");
    for (j = 0; j < expect_count; j++) begin
      if (expect_mem[1 + j][31:16] == 16'h7FFF || expect_mem[1 + j][31:16] == 16'h8000) full++;
      if (expect_mem[1 + j][15:0] == 16'h7FFF || expect_mem[1 + j][15:0] == 16'h8000) full++;
    end
    if (full == 0) fail("the saturation case has no output at full scale");
    run_case("saturation");
  endtask

  task automatic test_drain();
    run_case("drain");
  endtask

  // The carrier loop averages the step noise of these cases (uniform, +-200)
  // over about 64 samples, so its estimate lies well within 100 of the step.
  task automatic check_carrier(input int step, input string name);
    logic [31:0] data;
    logic signed [15:0] error;
    reg_read(ADDR_CARRIER, data);
    error = 16'(data[23:8] - step);
    $display("%s: carrier step estimate %0d", name, data[23:8]);
    if (data[31:24] !== 8'd0 || error > 100 || error < -100)
      fail($sformatf("%s: CARRIER reads 0x%08x, a step of %0d, expected %0d", name, data, data[23:8], step));
  endtask

  task automatic test_carrier();
    run_case("carrier90");
    check_carrier(16400, "carrier90");
    core_reset(6);
    run_case("carrier179");
    check_carrier(32586, "carrier179");
  endtask

  task automatic test_delays();
    same_cycle_delays = 1'b1;
    run_case("delays");
    same_cycle_delays = 1'b0;

    // hold-off streams on REF_FREQ 0xFC_0FFF
    // The first delay is taken in the cycle of sample 256, so samples 256 and 257 both start a
    // chirp. The second stream reads DELAY between a transfer and the sample that applies it.
    holdoff_offset(3);
    holdoff_cadence();
  endtask

  task automatic test_cadence();
    int stop;
    run_case("cadence");

    // A late sample in the middle of block 2, while the engine works on block 1,
    // drops block 2. Blocks 0 and 1 come out whole and nothing follows.
    core_reset(6);
    load_case("drain");
    load_settings();
    start_checking(CHECK_STRICT);
    stop = 2 * BLOCK + BLOCK / 2;
    send_stream(0, stop);
    @(negedge clk);
    drive_sample(stop);
    @(negedge clk);
    drive_idle();
    wait_outputs(2 * BLOCK, 4000);
    expect_quiet(2000);
    check_status(6'b000001, "after a late sample while the engine is busy");
    check_counters(2);
  endtask

  task automatic test_weights();
    int blocks;
    int entry;
    int second_blocks;
    logic [31:0] data;
    load_case("weights");
    if (weights_alt_count != 256 || expect_alt_count != expect_count) fail("the weights case has no second weight set");
    load_settings();
    blocks = expect_count / BLOCK;
    start_checking(CHECK_WEIGHTS);
    weights_change_start = 0;
    weights_change_end = 0;
    fork
      send_stream(0, samples_count);
      begin
        // blocks 0 and 1 read the old weights first, and only the first LEN weights are used
        wait (samples_sent >= 2 * BLOCK);
        while (cycle < in_cycle[2 * BLOCK - 1] + INVERSE_START) @(negedge clk);
        weights_change_start = cycle;
        for (entry = 0; entry < LEN; entry++) begin
          reg_write(ADDR_WEIGHT + 10'(entry), weights_alt_mem[1 + entry]);
          reg_read(ADDR_WEIGHT + 10'(entry), data);
          if (data !== weights_alt_mem[1 + entry]) fail($sformatf("WEIGHT[%0d] reads 0x%08x, written 0x%08x", entry, data, weights_alt_mem[1 + entry]));
        end
        weights_change_end = cycle;
        $display("new weights written and read back in cycles %0d to %0d", weights_change_start, weights_change_end);
      end
    join
    wait_outputs(expect_count, 4000);
    expect_quiet(700);
    $display("blocks: %0d old, %0d new, %0d during the change", blocks_old, blocks_new, blocks_mixed);
    if (blocks_old < 2) fail("fewer than two blocks used the old weights");
    if (blocks_new < blocks / 4) fail($sformatf("only %0d of %0d blocks came after the weight change", blocks_new, blocks));
    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "weights");
    check_counters(blocks);

    // the new set survives a core reset, checked on the first blocks of a second stream
    second_blocks = 12;
    core_reset(6);
    load_registers();
    start_checking(CHECK_STRICT);
    use_alternate = 1'b1;
    send_stream(0, second_blocks * BLOCK);
    wait_outputs(second_blocks * BLOCK, 4000);
    expect_quiet(700);
    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "second weight set");
    check_counters(second_blocks);
  endtask

  task automatic test_regreset();
    int offset;
    logic [31:0] previous;
    int frame;
    int phase;
    int best_phase;
    int best_cycles;
    int least_cycles;
    int access_start;
    logic [31:0] data;
    logic [31:0] value_a;
    logic [31:0] value_b;
    bit done;
    logic [9:0] addr_a;
    logic [9:0] addr_b;

    // held-off weight write, with the engine running on deskewed traffic
    load_case("workload");
    load_settings();
    start_checking(CHECK_STRICT);
    addr_a = ADDR_WEIGHT + 10'd40;
    addr_b = ADDR_WEIGHT + 10'd41;
    value_a = weights_mem[1 + 40] ^ 32'h0001_0001;
    value_b = weights_mem[1 + 41] ^ 32'h0002_0002;
    fork
      send_stream(0, samples_count);
      begin
        // find the phase of the frame at which a weight write waits longest
        best_phase = 0;
        best_cycles = 0;
        least_cycles = 1 << 30;
        wait (samples_sent > 0);
        for (frame = 1; frame <= 5; frame++) begin
          phase = FRAME / 10 + FRAME / 5 * (frame - 1);
          while (cycle < planned_in_cycle(BLOCK * frame + BLOCK - 1) + phase) @(negedge clk);
          reg_write(ADDR_WEIGHT + 10'd7, weights_mem[1 + 7]);
          $display("weight write at phase %0d took %0d cycles", phase, last_access_cycles);
          if (last_access_cycles > best_cycles) begin
            best_cycles = last_access_cycles;
            best_phase = phase;
          end
          if (last_access_cycles < least_cycles) least_cycles = last_access_cycles;
        end
        if (best_cycles < least_cycles + LEN / 2) fail("no weight write was held off by the engine");

        // reset the port while the write to A waits, then write B at once
        while (cycle < planned_in_cycle(BLOCK * 7 + BLOCK - 1) + best_phase) @(negedge clk);
        check_mode = CHECK_NONE;
        access_start = cycle;
        fork
          reg_access(1'b1, addr_a, value_a, data, done);
          begin
            repeat (6) @(negedge reg_clk);
            reg_reset(2);
            reg_write(addr_b, value_b);
          end
        join
        if (done) fail("the write to A was acknowledged before the port reset, so the reset missed it");
        $display("write after the port reset took %0d cycles, %0d after the held write began", last_access_cycles, cycle - access_start);
        reg_expect(addr_a, value_a, "write held through the port reset");
        reg_expect(addr_b, value_b, "write in the first cycle after the port reset");
        stream_stop = 1'b1;
      end
    join
    core_reset(6);

    // port reset alone in mid-traffic, with every output compared
    load_case("drain");
    load_settings();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        while (samples_sent < 500) begin
          reg_expect(ADDR_ID, ID_VALUE, "read during traffic");
        end
        fork
          reg_access(1'b0, ADDR_SAMPLE_COUNT, '0, data, done);
          begin
            repeat (3) @(negedge reg_clk);
            reg_reset(3);
          end
        join
        reg_expect(ADDR_ID, ID_VALUE, "read in the first cycle after the port reset");
        reg_expect(ADDR_REF_FREQ, regs_mem[1][31:0], "REF_FREQ after a port reset");
      end
    join
    wait_outputs(expect_count, 4000);
    expect_quiet(700);
    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "after the port reset");
    check_counters(expect_count / BLOCK);

    // CLAMP_HIGH is core state, which a port reset leaves alone
    lone_delay(24'hFF_F000);
    repeat (4) @(negedge clk);
    check_status(6'b100010, "after a delay above range");
    reg_reset(3);
    reg_expect(ADDR_STATUS, 32'h22, "STATUS in the first cycle after a port reset");

    // A port reset up to 8 ns after the port takes a write withdraws the request
    // while the core may have seen it for one cycle. The write then completes or
    // is lost, and is never acknowledged.
    previous = regs_mem[1][31:0];
    for (offset = 1; offset <= 16; offset++) begin
      value_a = 32'h0000_4400 + offset;
      fork
        reg_access(1'b1, ADDR_REF_FREQ, value_a, data, done);
        begin
          wait (rp_req === 1'b1);
          @(posedge reg_clk);
          @(posedge reg_clk);
          #(0.5 * offset);
          reg_rst_n = 1'b0;
          repeat (2) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      if (done) fail($sformatf("write acknowledged through a port reset %0.1f ns after it was taken", 0.5 * offset));
      repeat (3) @(negedge reg_clk);
      reg_read(ADDR_REF_FREQ, data);
      if (data !== previous && data !== value_a)
        fail($sformatf("REF_FREQ is 0x%08x after a write cut off by a port reset, not 0x%08x or 0x%08x", data, previous, value_a));
      previous = data;
    end
  endtask

  task automatic test_corereset();
    int offset;
    int outputs;
    logic [31:0] data;
    logic [31:0] scale_value;
    bit done;
    bit read_id;

    // core reset at many points of a register read
    for (offset = 0; offset < 48; offset = offset + 3) begin
      read_id = (offset % 2) == 1;
      scale_value = 32'h0000_5A00 | offset;
      reg_write(ADDR_SCALE, scale_value);
      fork
        reg_access(1'b0, read_id ? ADDR_ID : ADDR_SCALE, '0, data, done);
        begin
          wait (rp_req === 1'b1);
          repeat (offset) @(negedge clk);
          core_reset(12);
        end
      join
      if (!done) fail($sformatf("read held over a core reset at offset %0d did not complete", offset));
      else if (read_id && data !== ID_VALUE) fail($sformatf("ID read over a core reset at offset %0d gave 0x%08x", offset, data));
      else if (!read_id && data !== scale_value && data !== SCALE_RESET)
        fail($sformatf("SCALE read over a core reset at offset %0d gave 0x%08x, not 0x%08x or 0x%08x", offset, data, scale_value, SCALE_RESET));
    end

    // core reset in mid-traffic
    load_case("drain");
    load_settings();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        wait (out_index >= 40);
        stream_stop = 1'b1;
        check_mode = CHECK_NONE;
        core_reset_assert();
        repeat (10) @(negedge clk);
        core_reset_release();
      end
    join

    // a sample, a delay and a request in the first cycle out of reset
    outputs = out_index;
    fork
      begin
        drive_sample(0);
        wd_valid = 1'b1;
        wd_delay = 24'h0C_8000;

        // the delay waits out the hold-off while samples go on at the steady cadence
        while (wd_ready !== 1'b1) begin
          @(negedge clk);
          drive_idle();
          if (cycle == in_cycle[0] + 3 * samples_sent) drive_sample(samples_sent);
        end
        @(negedge clk);
        wd_valid = 1'b0;
        repeat (6) begin
          while (cycle < in_cycle[0] + 3 * samples_sent) @(negedge clk);
          drive_sample(samples_sent);
          @(negedge clk);
          drive_idle();
        end
      end
      reg_expect(ADDR_ID, ID_VALUE, "read in the first cycle after a core reset");
    join
    repeat (6) @(negedge clk);
    reg_expect(ADDR_SAMPLE_COUNT, samples_sent, "SAMPLE_COUNT after a sample in the first cycle out of reset");
    reg_expect(ADDR_DELAY, 32'h000C_8000, "DELAY offered in the first cycle out of reset");
    reg_expect(ADDR_REF_FREQ, 32'h0, "REF_FREQ after a core reset");
    reg_expect(ADDR_SCALE, SCALE_RESET, "SCALE after a core reset");
    check_status(6'b000000, "after the first samples out of reset");
    wait_outputs(outputs + samples_sent / BLOCK * BLOCK, 4000);
    expect_quiet(700);

    // CLAMP_HIGH through a core reset
    lone_delay(24'hFF_F000);
    repeat (4) @(negedge clk);
    check_status(6'b100010, "after a delay above range");
    core_reset(6);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS in the first cycle after a core reset");

    // the whole case again from a quiet reset
    run_case("drain");
  endtask

  // March C- makes ten accesses a word, (w0) up(r0,w1) up(r1,w0) down(r0,w1)
  // down(r1,w0) (r0), through port A and then port B. The rest of the time from
  // the release of rst_n to bist_done is a constant of the controller, measured.
  localparam int MARCH_ACCESSES = 10;
  localparam int MACRO_WORDS = 256;
  localparam int BIST_OVERHEAD = 18;
  localparam int BIST_CYCLES = 2 * MARCH_ACCESSES * MACRO_WORDS + BIST_OVERHEAD;

  int bist_done_cycle = 0;

  always @(negedge clk) begin
    if (!rst_n) bist_done_cycle = 0;
    else if (bist_done === 1'b1 && bist_done_cycle == 0) bist_done_cycle = cycle;
  end

  // Runs the self-test from a core reset with samples, a window delay and
  // register accesses going on, and checks when bist_done rises.
  task automatic run_self_test(input int expected_cycles);
    int n;
    core_reset_assert();
    bist_mode = 1'b1;
    repeat (6) @(negedge clk);
    core_reset_release();
    out_seen_in_bist = 1'b0;
    stream_stop = 1'b0;
    fork
      begin
        // samples and a window delay keep coming and must all be ignored
        wd_valid = 1'b1;
        wd_delay = 24'h10_0000;
        for (n = 0; !stream_stop; n = (n + 1) % samples_count) begin
          @(negedge clk);
          drive_sample(n);
          @(negedge clk);
          drive_idle();
          @(negedge clk);
        end
        wd_valid = 1'b0;
      end
      begin
        reg_expect(ADDR_ID, ID_VALUE, "ID during the self-test");
        reg_write(ADDR_SCALE, 32'h0000_A5C3);
        reg_expect(ADDR_SCALE, 32'h0000_A5C3, "SCALE during the self-test");
        reg_write(ADDR_WEIGHT + 10'd7, 32'hCAFE_F00D);
        reg_expect(ADDR_WEIGHT + 10'd7, 32'h0, "weight read during the self-test");
        if (bist_done === 1'b1) fail("the self-test finished before the register accesses");
        check_status(6'b000000, "during the self-test");
        while (bist_done !== 1'b1 && cycle - core_release_cycle < 4 * BIST_CYCLES) @(negedge clk);
        stream_stop = 1'b1;
      end
    join
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done did not rise within %0d cycles", 4 * BIST_CYCLES));
    end else begin
      $display("self-test took %0d cycles from the release of rst_n", bist_done_cycle - core_release_cycle);
      if (bist_done_cycle - core_release_cycle != expected_cycles)
        fail($sformatf("bist_done rose %0d cycles after the release of rst_n, expected %0d", bist_done_cycle - core_release_cycle, expected_cycles));
    end
    if (out_seen_in_bist) fail("out_valid rose during the self-test");
    repeat (200) @(negedge clk);
    if (bist_done !== 1'b1) fail("bist_done fell before the next reset");
    reg_expect(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after samples during the self-test");
  endtask

  task automatic test_bist();
    // enter the self-test from live traffic, so that the macros' outputs hold data
    load_case("drain");
    load_settings();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        wait (out_index >= 40);
        stream_stop = 1'b1;
        check_mode = CHECK_NONE;
      end
    join
    run_self_test(BIST_CYCLES);
    if (bist_fail !== 1'b0) fail("bist_fail is high on good memories");
    check_status(6'b001000, "after the self-test");
    reg_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT");

    core_reset_assert();
    bist_mode = 1'b0;
    repeat (2) @(negedge clk);
    if (bist_done !== 1'b0) fail("bist_done stays high in core reset");
    repeat (4) @(negedge clk);
    core_reset_release();
    repeat (20) @(negedge clk);
    if (bist_done !== 1'b0) fail("bist_done is high after a reset without self-test");
    check_status(6'b000000, "after the reset that ends the self-test");

    // the march leaves the weights overwritten, so only check that access works again
    reg_write(ADDR_WEIGHT + 10'd7, 32'h1234_5678);
    reg_expect(ADDR_WEIGHT + 10'd7, 32'h1234_5678, "weight after the self-test");

    // test mode: the port domain runs on clk and rst_n acts without synchronizers
    core_reset_assert();
    test_mode = 1'b1;
    repeat (6) @(negedge clk);
    core_reset_release();
    reg_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    reg_write(ADDR_SCALE, 32'h0000_3C5A);
    reg_expect(ADDR_SCALE, 32'h0000_3C5A, "SCALE in test mode");

    // a disabled weight memory returns the last weight written, at any address
    reg_write(ADDR_WEIGHT + 10'd3, 32'h0F1E_2D3C);
    reg_write(ADDR_WEIGHT + 10'd77, 32'h8796_A5B4);
    reg_expect(ADDR_WEIGHT + 10'd3, 32'h8796_A5B4, "weight read in test mode");

    // No march can pass on disabled macros, so every macro must fail. The
    // reset synchronizer is bypassed, which takes its two cycles off the time.
    run_self_test(BIST_CYCLES - 2);
    if (bist_fail !== 1'b1) fail("bist_fail is low after a self-test on disabled macros");
    check_status(6'b011000, "after the self-test in test mode");
    reg_expect(ADDR_BIST_RESULT, 32'h0000_1FFF, "BIST_RESULT in test mode");
  endtask

  // hold-off of the window delay after a core reset
  task automatic check_first_rise(input string what);
    if (wd_settle_cycle < 0) fail($sformatf("%s: sample 255 was never taken", what));
    else if (wd_first_rise != wd_settle_cycle + 2)
      fail($sformatf("%s: wd_ready first rose in cycle %0d, sample 255 was at the pins in cycle %0d", what, wd_first_rise, wd_settle_cycle));
  endtask

  task automatic check_transfer(input int entry, input int expected, input string what);
    if (delay_next <= entry) fail($sformatf("%s: delay %0d was never taken", what, entry));
    else if (transfer_cycle[entry] != expected)
      fail($sformatf("%s: delay %0d was taken in cycle %0d, expected %0d (sample 255 in cycle %0d)", what, entry, transfer_cycle[entry], expected, wd_settle_cycle));
  endtask

  // The first delay is held on the port from the cycle in which the caller stands,
  // the first out of reset.
  task automatic offer_at_reset();
    wd_valid = 1'b1;
    wd_delay = delays_mem[1][23:0];
  endtask

  task automatic finish_holdoff(input string what);
    $display("%s: sample 255 in cycle %0d, wd_ready rose in cycle %0d, delays taken %0d", what, wd_settle_cycle, wd_first_rise, delay_next);
    wait_outputs(expect_count, 4000);
    expect_quiet(300);
    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, what);
    check_counters(expect_count / BLOCK);
    check_first_rise(what);
  endtask

  // delay offered at a given cycle from sample 255, whose smp_valid is at c
  task automatic holdoff_offset(input int shift);
    string what;
    if (shift < 0) what = $sformatf("delay offered at c-%0d", -shift);
    else what = $sformatf("delay offered at c+%0d", shift);
    core_reset(6);
    load_case(shift <= 2 ? "holdoff/early" : "holdoff/late");
    load_registers();
    start_checking(CHECK_STRICT);
    first_offer_timed = 1'b1;
    first_offer_shift = shift;
    send_stream(0, samples_count);
    first_offer_timed = 1'b0;
    check_transfer(0, wd_settle_cycle + (shift < 2 ? 2 : shift), what);
    finish_holdoff(what);
  endtask

  // The first delay is taken as the hold-off ends, and the input then pauses before sample 256,
  // which restarts the stream. The second delay comes after the restart.
  task automatic holdoff_cadence();
    core_reset(6);
    load_case("holdoff/cadence");
    load_registers();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        wait (samples_sent == HOLD_OFF_SAMPLES && delay_next > 0);
        reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after a transfer and before the next sample");
        if (samples_sent != HOLD_OFF_SAMPLES) fail("sample 256 came before DELAY was read");
      end
    join
    check_transfer(0, wd_settle_cycle + 2, "cadence error");
    finish_holdoff("cadence error");
  endtask

  task automatic test_holdoff();
    int shift;

    // delay offered in the first cycle out of reset, register port resets during and after the hold-off
    load_case("holdoff/early");
    offer_at_reset();
    load_registers();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        wait (samples_sent >= 100);
        reg_reset(3);
        reg_expect(ADDR_REF_FREQ, regs_mem[1][31:0], "REF_FREQ after a port reset in the hold-off");
        wait (samples_sent >= 300);
        reg_reset(3);
        reg_expect(ADDR_REF_FREQ, regs_mem[1][31:0], "REF_FREQ after a port reset past the hold-off");
      end
    join
    check_transfer(0, wd_settle_cycle + 2, "delay offered at reset");
    finish_holdoff("delay offered at reset");

    // no delay at all, so sample 256 takes the default chirp again
    core_reset(6);
    load_case("holdoff/none");
    load_registers();
    start_checking(CHECK_STRICT);
    send_stream(0, samples_count);
    finish_holdoff("no delay");

    // core reset in mid-traffic after the hold-off has ended, which arms it again
    core_reset(6);
    load_registers();
    start_checking(CHECK_STRICT);
    fork
      send_stream(0, samples_count);
      begin
        wait (samples_sent >= 300);
        stream_stop = 1'b1;
        check_mode = CHECK_NONE;
        core_reset_assert();
        repeat (10) @(negedge clk);
        core_reset_release();
      end
    join
    load_case("holdoff/early");
    offer_at_reset();
    load_registers();
    start_checking(CHECK_STRICT);
    send_stream(0, samples_count);
    check_transfer(0, wd_settle_cycle + 2, "delay offered after a core reset in mid-traffic");
    finish_holdoff("delay offered after a core reset in mid-traffic");

    // delays offered around samples 254 to 256 and the first rise of wd_ready
    for (shift = -4; shift <= 4; shift++) holdoff_offset(shift);

    holdoff_cadence();

    // self-test, then a core reset that starts the hold-off from sample 0
    run_self_test(BIST_CYCLES);
    if (bist_fail !== 1'b0) fail("bist_fail is high on good memories");
    core_reset_assert();
    bist_mode = 1'b0;
    repeat (6) @(negedge clk);
    core_reset_release();
    load_case("holdoff/early");
    offer_at_reset();
    load_registers();
    start_checking(CHECK_STRICT);
    send_stream(0, samples_count);
    check_transfer(0, wd_settle_cycle + 2, "delay offered after the self-test");
    finish_holdoff("delay offered after the self-test");
  endtask

  // A high-clamp transfer is moved one clk cycle a step across a write of 0x22 to STATUS, so that in one
  // step the event and the clearing write meet in the same cycle. The ports do not show that cycle, but
  // CLAMP (bit 1) has the same event and the same write, so CLAMP_HIGH must read like it after every step.
  localparam int SWEEP_FIRST = -4;
  localparam int SWEEP_LAST = 6;

  task automatic clamp_high_sweep();
    int shift;
    int target;
    int first_set;
    bit broken;
    realtime launch_ns;
    realtime after_edge_ns;
    logic [31:0] data;

    first_set = SWEEP_LAST + 1;
    broken = 1'b0;
    for (shift = SWEEP_FIRST; shift <= SWEEP_LAST; shift++) begin
      lone_sample(6);

      // The host raises rp_req on the next falling reg_clk edge, and the port passes it to the core on the
      // second rising edge after that, 50 ns from here. The transfer is counted from the first clk edge
      // after that rising edge, so the meeting falls on the same shift in every step. A start whose edge
      // lies within 0.5 ns of a clk edge is skipped, because the order of the two would be a race.
      do begin
        @(negedge reg_clk);
        launch_ns = $realtime + 50.0;
        target = int'($floor((launch_ns - edge_ns(0)) / period_ns)) + 1;
        after_edge_ns = launch_ns - edge_ns(target - 1);
      end while (after_edge_ns < 0.5 || edge_ns(target) - launch_ns < 0.5);
      target += shift;

      fork
        reg_write(ADDR_STATUS, 32'h22);
        begin
          do @(negedge clk); while (cycle < target);
          if (cycle != target || wd_ready !== 1'b1)
            fail($sformatf("sweep shift %0d: no transfer in cycle %0d (cycle %0d, wd_ready %b)", shift, target, cycle, wd_ready));
          wd_valid = 1'b1;
          wd_delay = 24'hFF_F000;
          @(negedge clk);
          wd_valid = 1'b0;
        end
      join

      reg_read(ADDR_STATUS, data);
      if (data[STATUS_CLAMP_HIGH] !== data[STATUS_CLAMP])
        fail($sformatf("sweep shift %0d: STATUS is 0x%08x, CLAMP_HIGH differs from CLAMP", shift, data));
      if (data[STATUS_CLAMP_HIGH] === 1'b1 && first_set > SWEEP_LAST) first_set = shift;
      if (data[STATUS_CLAMP_HIGH] !== 1'b1 && first_set <= SWEEP_LAST) broken = 1'b1;
    end

    $display("CLAMP_HIGH sweep: cleared up to shift %0d, set from shift %0d", first_set - 1, first_set);
    if (first_set == SWEEP_FIRST || first_set > SWEEP_LAST)
      fail($sformatf("the sweep from shift %0d to %0d did not cross the clearing write", SWEEP_FIRST, SWEEP_LAST));
    if (broken) fail("CLAMP_HIGH was cleared by a write that came before its event");
  endtask

  task automatic test_registers();
    int entry;
    int n;
    logic [9:0] reserved [0:9];
    int spacings [0:3] = '{1, 2, 4, 5};
    logic [31:0] observe_first;
    logic [31:0] observe_second;
    logic [31:0] data;
    bit done;
    logic [31:0] history_observe [0:3];
    logic [11:0] reference_i [0:3] = '{12'h400, 12'h000, 12'h300, 12'hC00};
    logic [11:0] reference_q [0:3] = '{12'h000, 12'h400, 12'h300, 12'h100};
    bit bank0_flipped;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "reset value");
    reg_expect(ADDR_CONTROL, 32'h0, "reset value");
    reg_expect(ADDR_REF_FREQ, 32'h0, "reset value");
    reg_expect(ADDR_SCALE, SCALE_RESET, "reset value");
    reg_expect(ADDR_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_BIST_RESULT, 32'h0, "reset value");
    reg_expect(ADDR_SAMPLE_COUNT, 32'h0, "reset value");
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "reset value");
    reg_expect(ADDR_CARRIER, 32'h0, "reset value");
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "reset value");
    reg_expect(ADDR_OBSERVE, 32'h0, "reset value");
    reg_expect(ADDR_LENGTH, LENGTH_VALUE, "reset value");

    // read and write, reserved bits read as zero
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0000_0001, "CONTROL all ones");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL bit 0 clear");
    reg_write(ADDR_REF_FREQ, 32'hFFFF_FFFF);
    reg_expect(ADDR_REF_FREQ, 32'h00FF_FFFF, "REF_FREQ all ones");
    reg_write(ADDR_REF_FREQ, 32'h5A96_C3A5);
    reg_expect(ADDR_REF_FREQ, 32'h0096_C3A5, "REF_FREQ pattern");
    reg_write(ADDR_REF_FREQ, 32'h0096_C3A5);
    reg_expect(ADDR_REF_FREQ, 32'h0096_C3A5, "REF_FREQ written twice");
    reg_write(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCALE, 32'h0000_FFFF, "SCALE all ones");
    reg_write(ADDR_SCALE, 32'h1234_A55A);
    reg_expect(ADDR_SCALE, 32'h0000_A55A, "SCALE pattern");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(ADDR_SAMPLE_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_DELAY, 32'hFFFF_FFFF);
    reg_write(ADDR_CARRIER, 32'hFFFF_FFFF);
    reg_write(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_OBSERVE, 32'hFFFF_FFFF);
    reg_write(ADDR_LENGTH, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT after a write");
    reg_expect(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after a write");
    reg_expect(ADDR_CARRIER, 32'h0, "CARRIER after a write");
    reg_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    reg_expect(ADDR_LENGTH, LENGTH_VALUE, "LENGTH after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write of ones");

    // reserved addresses, including aliases of the used ones
    reserved[0] = 10'h00C;
    reserved[1] = 10'h055;
    reserved[2] = 10'h0FF;
    reserved[3] = 10'h200;
    reserved[4] = 10'h201;
    reserved[5] = 10'h203;
    reserved[6] = 10'h2AA;
    reserved[7] = 10'h301;
    reserved[8] = 10'h381;
    reserved[9] = 10'h3FF;
    reg_write(ADDR_WEIGHT + 10'h081, 32'h0BAD_CAFE);
    for (entry = 0; entry < 10; entry++) reg_write(reserved[entry], 32'hFFFF_FFFF);
    for (entry = 0; entry < 10; entry++) reg_expect(reserved[entry], 32'h0, "reserved address");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes to reserved addresses");
    reg_expect(ADDR_REF_FREQ, 32'h0096_C3A5, "REF_FREQ after writes to reserved addresses");
    reg_expect(ADDR_SCALE, 32'h0000_A55A, "SCALE after writes to reserved addresses");
    reg_expect(ADDR_WEIGHT + 10'h081, 32'h0BAD_CAFE, "WEIGHT[129] after writes to reserved addresses");

    // every weight
    for (entry = 0; entry < 256; entry++) reg_write(ADDR_WEIGHT + 10'(entry), {8'(entry), 8'(~entry), 8'(entry * 37), 8'(entry ^ 8'h5A)});
    for (entry = 0; entry < 256; entry++) reg_expect(ADDR_WEIGHT + 10'(entry), {8'(entry), 8'(~entry), 8'(entry * 37), 8'(entry ^ 8'h5A)}, "weight");

    // OBSERVE folds the registered inputs of each macro, so a second write to
    // the same word with one data bit changed flips the weight memory's bit alone
    reg_write(ADDR_WEIGHT + 10'd9, 32'h1357_9BDE);
    reg_read(ADDR_OBSERVE, observe_first);
    reg_write(ADDR_WEIGHT + 10'd9, 32'h1357_9BDF);
    reg_read(ADDR_OBSERVE, observe_second);
    if ((observe_first ^ observe_second) !== 32'h0000_1000)
      fail($sformatf("OBSERVE is 0x%08x and then 0x%08x after writes one weight bit apart", observe_first, observe_second));

    // status events: a late sample and clamped delays
    reg_write(ADDR_SCALE, SCALE_RESET);
    samples_mem[0] = 48'd16;
    for (n = 1; n <= 16; n++) samples_mem[n] = {36'd0, 12'(n * 64)};
    // the delays below wait for the end of the hold-off
    @(negedge clk);
    for (n = 0; n < HOLD_OFF_SAMPLES; n++) begin
      drive_sample(n % 16);
      @(negedge clk);
      drive_idle();
      repeat (2) @(negedge clk);
    end
    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES, "SAMPLE_COUNT");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at a steady cadence");

    lone_delay(24'hFF_F000);
    lone_sample(4);
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MAX}, "DELAY after 1023.75");
    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a late sample and a delay above range");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a write of zero");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h22, "STATUS after clearing CADENCE");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h20, "STATUS after clearing CLAMP");

    // bit 5 written at every address one bit away from STATUS, and a read of STATUS with bit 5 on rp_wdata
    for (entry = 0; entry < 10; entry++) reg_write(ADDR_STATUS ^ (10'd1 << entry), 32'h20);
    reg_access(1'b0, ADDR_STATUS, 32'h20, data, done);
    if (data !== 32'h20) fail($sformatf("STATUS read with bit 5 on rp_wdata gives 0x%08x, expected 0x00000020", data));
    reg_expect(ADDR_STATUS, 32'h20, "STATUS after writes of bit 5 near its address and a read");
    reg_write(ADDR_STATUS, 32'h20);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing CLAMP_HIGH");

    lone_delay(24'h00_4000);
    lone_sample(5);
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after 1.0");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a late sample and a delay below range");
    reg_write(ADDR_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing both");
    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES + 2, "SAMPLE_COUNT");

    // A steady train with CADENCE cleared, then one sample 1, 2, 4 or 5 cycles
    // after the one before it, which must be taken and set CADENCE.
    for (entry = 0; entry < 4; entry++) begin
      fork
        begin
          for (n = 0; n < 60; n++) begin
            repeat (2) begin
              @(negedge clk);
              drive_idle();
            end
            @(negedge clk);
            drive_sample(6 + n % 8);
          end
          repeat (spacings[entry] - 1) begin
            @(negedge clk);
            drive_idle();
          end
          @(negedge clk);
          drive_sample(6);
          @(negedge clk);
          drive_idle();
        end
        begin
          repeat (12) @(negedge clk);
          reg_write(ADDR_STATUS, 32'h1);
          reg_expect(ADDR_STATUS, 32'h0, "STATUS during a steady train");
        end
      join
      repeat (40) @(negedge clk);
      reg_expect(ADDR_STATUS, 32'h1, $sformatf("STATUS after a sample %0d cycles after the one before", spacings[entry]));
    end
    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES + 246, "SAMPLE_COUNT after the trains");
    reg_write(ADDR_STATUS, 32'h1);

    // CLAMP_HIGH at the upper bound itself, and cleared alone
    lone_delay(DELAY_MAX);
    lone_sample(4);
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MAX}, "DELAY after 1019.0");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a late sample and a delay of 1019.0");
    lone_delay(24'hFF_F000);
    lone_sample(5);
    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a second delay above range");
    reg_write(ADDR_STATUS, 32'h20);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after clearing CLAMP_HIGH alone");
    reg_write(ADDR_STATUS, 32'h3);

    clamp_high_sweep();

    // a core reset returns every register but the weights to its reset value
    core_reset(6);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
    reg_expect(ADDR_REF_FREQ, 32'h0, "REF_FREQ after a core reset");
    reg_expect(ADDR_SCALE, SCALE_RESET, "SCALE after a core reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    reg_expect(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a core reset");
    reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after a core reset");
    reg_expect(ADDR_WEIGHT + 10'h081, {8'h81, 8'h7E, 8'(129 * 37), 8'h81 ^ 8'h5A}, "weight after a core reset");

    // One sample after a core reset writes history bank 0 alone. Registered
    // macro inputs hold between their own accesses, so samples of different
    // phase may change the bank 0 bit of OBSERVE but never the bits of banks 1 to 3.
    for (entry = 0; entry < 4; entry++) begin
      core_reset(6);
      samples_mem[7] = {reference_i[entry], reference_q[entry], 24'd0};
      lone_sample(6);
      repeat (200) @(negedge clk);
      reg_read(ADDR_OBSERVE, history_observe[entry]);
    end
    bank0_flipped = 1'b0;
    for (entry = 1; entry < 4; entry++) begin
      if (((history_observe[entry] ^ history_observe[0]) & 32'h0000_000E) !== 32'h0)
        fail($sformatf("OBSERVE is 0x%08x and 0x%08x after one sample each, with banks 1 to 3 never written",
                       history_observe[0], history_observe[entry]));
      if (history_observe[entry][0] !== history_observe[0][0]) bank0_flipped = 1'b1;
    end
    if (!bank0_flipped) fail("the one-sample runs never changed the bank 0 bit of OBSERVE, so banks 1 to 3 went untested");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    $display("test %s, cases from %s", test_name, case_root);
    power_up();
    if (test_name == "workload") test_workload();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "drain") test_drain();
    else if (test_name == "carrier") test_carrier();
    else if (test_name == "delays") test_delays();
    else if (test_name == "cadence") test_cadence();
    else if (test_name == "weights") test_weights();
    else if (test_name == "regreset") test_regreset();
    else if (test_name == "corereset") test_corereset();
    else if (test_name == "bist") test_bist();
    else if (test_name == "registers") test_registers();
    else if (test_name == "saturation") test_saturation();
    else if (test_name == "holdoff") test_holdoff();
    else fail($sformatf("unknown test %s", test_name));
    finish_test();
  end

endmodule
