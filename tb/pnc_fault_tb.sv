`timescale 1ns / 1ps

module pnc_fault_tb;

  localparam int LOG2_LEN = 8;
  localparam int LEN = 1 << LOG2_LEN;
  localparam int BLOCK = LEN - LEN / 4;
  localparam int FRAME = 3 * BLOCK;

  localparam int MAX_SAMPLES = 64 * LEN;
  localparam int MAX_STREAMS = 64;
  localparam int REG_TIMEOUT = 300;

  localparam logic [9:0] ADDR_REF_FREQ = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h009;
  localparam logic [9:0] ADDR_WEIGHT = 10'h100;

  // weight macro window at the slow corner
  localparam real SETUP_NS = 0.3;
  localparam real HOLD_NS = 1.07;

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
  logic out_ready = 1'b1;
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
  real period_ns = 6.667;
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.667;
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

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

  always @(posedge clk) cycle <= cycle + 1;

  // failures
  string test_name;
  string case_root;
  int errors = 0;
  int watchdog_cycles;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR [%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  task automatic finish_test();
    repeat (4) @(negedge clk);
    $display("%s ended after %0d cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $error("%s: watchdog, still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // pseudo-random source
  logic [31:0] noise_state = 32'h2468_ACE1;

  function automatic logic [31:0] next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // resets
  bit armed = 1'b0;

  // The synchronizers start low in a two-state simulator, so both resets are pulsed twice.
  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    armed = 1'b1;
  endtask

  // register port host
  // The host drives 1 ns after a rising edge of reg_clk and samples rp_ack at the rising edge, before
  // the port's own registers take that edge.
  realtime ack_seen_ns = 0.0;
  realtime request_ns = 0.0;
  int host_linger = 0;

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = 'x;
    @(posedge reg_clk);
    #1.0;
    rp_addr = addr;
    rp_write = write;
    rp_wdata = wdata;
    rp_req = 1'b1;
    request_ns = $realtime;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (rp_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no rp_ack for the %s of 0x%03x requested at %0.3f ns", write ? "write" : "read", addr, request_ns));
        #1.0;
        rp_req = 1'b0;
        return;
      end
    end
    ack_seen_ns = $realtime;
    rdata = rp_rdata;
    repeat (host_linger) @(posedge reg_clk);
    #1.0;
    rp_req = 1'b0;
    rp_addr = ~addr;
    rp_write = ~write;
    rp_wdata = ~wdata;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (rp_ack === 1'b0) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("rp_ack stays high after the request for 0x%03x fell", addr));
        return;
      end
    end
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

  // case files
  logic [63:0] regs_mem [0:16];
  logic [47:0] samples_mem [0:MAX_SAMPLES];
  logic [63:0] delays_mem [0:16];
  logic [31:0] gaps_mem [0:MAX_SAMPLES];
  logic [63:0] streams_mem [0:MAX_STREAMS];
  logic [31:0] restarts_mem [0:MAX_STREAMS];
  logic [31:0] expect_mem [0:MAX_SAMPLES];
  int regs_count;
  int samples_count;
  int delays_count;
  int streams_count;
  int restarts_count;
  int expect_count;

  function automatic int entry_count(input logic [63:0] first, input int limit, input string file);
    if (^first === 1'bx || first > limit) begin
      fail($sformatf("%s is missing or has a bad count word", file));
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_early_case();
    string folder;
    int gaps_count;
    folder = {case_root, "/early_samples"};
    regs_mem[0] = '1;
    samples_mem[0] = '1;
    delays_mem[0] = '1;
    gaps_mem[0] = '1;
    streams_mem[0] = '1;
    restarts_mem[0] = '1;
    expect_mem[0] = '1;
    $readmemh({folder, "/regs.mem"}, regs_mem);
    $readmemh({folder, "/samples.mem"}, samples_mem);
    $readmemh({folder, "/delays.mem"}, delays_mem);
    $readmemh({folder, "/gaps.mem"}, gaps_mem);
    $readmemh({folder, "/streams.mem"}, streams_mem);
    $readmemh({folder, "/restarts.mem"}, restarts_mem);
    $readmemh({folder, "/expect.mem"}, expect_mem);
    regs_count = entry_count(regs_mem[0], 16, "regs.mem");
    samples_count = entry_count(samples_mem[0], MAX_SAMPLES, "samples.mem");
    delays_count = entry_count(delays_mem[0], 16, "delays.mem");
    gaps_count = entry_count(gaps_mem[0], MAX_SAMPLES, "gaps.mem");
    streams_count = entry_count(streams_mem[0], MAX_STREAMS, "streams.mem");
    restarts_count = entry_count(restarts_mem[0], MAX_STREAMS, "restarts.mem");
    expect_count = entry_count(expect_mem[0], MAX_SAMPLES, "expect.mem");
    if (gaps_count != samples_count) fail("gaps.mem and samples.mem differ in length");
    if (samples_count == 0 || streams_count == 0 || expect_count == 0) fail("the early samples case is empty");
    $display("case early_samples: %0d samples, %0d streams, %0d outputs", samples_count, streams_count, expect_count);
  endtask

  function automatic int stream_start(input int stream);
    return int'(streams_mem[1 + stream][63:32]);
  endfunction

  function automatic int stream_blocks(input int stream);
    return (int'(streams_mem[1 + stream][31:0]) - stream_start(stream)) / BLOCK;
  endfunction

  // sample driver
  int in_cycle [0:MAX_SAMPLES];
  int samples_sent = 0;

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

  task automatic send_schedule();
    int n;
    @(negedge clk);
    for (n = 0; n < samples_count; n++) begin
      repeat (int'(gaps_mem[1 + n]) - 1) begin
        @(negedge clk);
        drive_idle();
      end
      @(negedge clk);
      drive_sample(n);
    end
    @(negedge clk);
    drive_idle();
  endtask

  // The first delay is offered from the start and taken once the hold-off ends.
  task automatic offer_delay();
    if (delays_count == 0) return;
    @(negedge clk);
    wd_delay = delays_mem[1][23:0];
    wd_valid = 1'b1;
    forever begin
      @(negedge clk);
      if (wd_ready === 1'b1) break;
    end
    @(negedge clk);
    wd_valid = 1'b0;
  endtask

  // output sink, every word compared in order
  bit checking = 1'b0;
  int out_index = 0;
  int out_cycle [0:MAX_SAMPLES];
  int sample_errors = 0;
  int block_errors [0:MAX_SAMPLES / BLOCK];

  always @(negedge clk) begin
    if (checking && out_valid === 1'b1) begin
      if (out_index <= MAX_SAMPLES) out_cycle[out_index] = cycle;
      if (out_index >= expect_count) begin
        sample_errors++;
        fail($sformatf("output %0d (0x%08x) beyond the %0d expected", out_index, {out_i, out_q}, expect_count));
      end else if ({out_i, out_q} !== expect_mem[1 + out_index]) begin
        sample_errors++;
        block_errors[out_index / BLOCK]++;
        if (sample_errors <= 10)
          fail($sformatf("output %0d (block %0d, sample %0d) is 0x%08x, expected 0x%08x", out_index, out_index / BLOCK,
                         out_index % BLOCK, {out_i, out_q}, expect_mem[1 + out_index]));
      end
      out_index++;
    end
  end

  task automatic list_failed_blocks();
    int s;
    int k;
    int block;
    block = 0;
    for (s = 0; s < streams_count; s++) begin
      for (k = 0; k < stream_blocks(s); k++) begin
        if (block <= MAX_SAMPLES / BLOCK && block_errors[block] > 0)
          $display("stream %0d from sample %0d, block %0d: %0d of %0d outputs differ", s, stream_start(s), k,
                   block_errors[block], BLOCK);
        block++;
      end
    end
  endtask

  // block timing of each stream
  function automatic int first_block_of(input int stream);
    int s;
    int blocks;
    blocks = 0;
    for (s = 0; s < stream; s++) blocks += stream_blocks(s);
    return blocks;
  endfunction

  task automatic check_stream_timing();
    int s;
    int k;
    int j;
    int first;
    int spacing;
    for (s = 0; s < streams_count; s++) begin
      first = first_block_of(s) * BLOCK;
      if (first + stream_blocks(s) * BLOCK > out_index) continue;
      $display("stream %0d from sample %0d: %0d blocks, latency of block 0 %0d cycles", s, stream_start(s),
               stream_blocks(s), out_cycle[first] - in_cycle[stream_start(s) + BLOCK - 1]);

      // each sample of a block comes exactly one frame after the same sample of the block before
      for (k = 1; k < stream_blocks(s); k++) begin
        for (j = 0; j < BLOCK; j++) begin
          spacing = out_cycle[first + k * BLOCK + j] - out_cycle[first + (k - 1) * BLOCK + j];
          if (spacing != FRAME) begin
            fail($sformatf("stream %0d: sample %0d of blocks %0d and %0d came out %0d cycles apart, not %0d",
                           s, j, k - 1, k, spacing, FRAME));
            break;
          end
        end
      end
    end
  endtask

  // A stream that restarts where the engine goes idle is placed by its block 0, whose latency must
  // equal that of the reference stream, whose samples wait as long on the three-cycle grid.
  task automatic check_restarts();
    int r;
    int stream;
    int reference;
    int latency;
    int implied;
    int found;
    int nearest;
    int n;
    for (r = 0; r < restarts_count; r++) begin
      stream = int'(restarts_mem[1 + r][31:16]);
      reference = int'(restarts_mem[1 + r][15:0]);
      if ((first_block_of(stream) + 1) * BLOCK > out_index || (first_block_of(reference) + 1) * BLOCK > out_index) begin
        fail($sformatf("stream %0d or its reference %0d has no output, so its restart is not known", stream, reference));
        continue;
      end
      latency = out_cycle[first_block_of(reference) * BLOCK] - in_cycle[stream_start(reference) + BLOCK - 1];
      implied = out_cycle[first_block_of(stream) * BLOCK] - latency;
      found = -1;
      nearest = 0;
      for (n = 0; n < samples_count; n++) begin
        if (in_cycle[n] == implied) found = n - BLOCK + 1;
        if (in_cycle[n] <= implied) nearest = n;
      end
      if (found < 0)
        fail($sformatf("stream %0d: at the reference latency of %0d cycles its block 0 ends %0d cycles after sample %0d, on no sample",
                       stream, latency, implied - in_cycle[nearest], nearest));
      else if (found != stream_start(stream))
        fail($sformatf("stream %0d restarted at sample %0d, the case was made with sample %0d", stream, found, stream_start(stream)));
      else
        $display("stream %0d restarted at sample %0d, as in the case", stream, found);
    end
  endtask

  task automatic test_early();
    int entry;
    int start;
    int blocks;
    logic [31:0] data;
    load_early_case();
    for (entry = 0; entry < regs_count; entry++) reg_write(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0]);
    blocks = expect_count / BLOCK;
    checking = 1'b1;
    fork
      send_schedule();
      offer_delay();
    join
    start = cycle;
    while (out_index < expect_count && cycle - start < 4000) @(negedge clk);
    repeat (2000) @(negedge clk);
    if (out_index != expect_count) fail($sformatf("%0d outputs, expected %0d (%0d blocks)", out_index, expect_count, blocks));
    if (sample_errors > 0) begin
      fail($sformatf("%0d outputs differ from the reference model", sample_errors));
      list_failed_blocks();
    end
    check_stream_timing();
    check_restarts();
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS is 0x%08x, CADENCE not set", data));
    reg_expect(ADDR_SAMPLE_COUNT, samples_count, "SAMPLE_COUNT");
    reg_expect(ADDR_BLOCK_COUNT, blocks, "BLOCK_COUNT");
  endtask

  // core reset across a register access
  bit ack_watched = 1'b0;

  // faults of rp_ack by kind
  localparam int OFF_EDGE = 0;
  localparam int HIGH_IN_RESET = 1;
  localparam int EARLY_RISE = 2;
  localparam int NO_ACK = 3;
  localparam int EXTRA_RISE = 4;
  int ack_faults [5];

  task automatic ack_fault(input int kind, input string message);
    ack_faults[kind]++;
    fail(message);
  endtask

  // reset and release times
  realtime reset_fall_ns = 0.0;
  realtime reset_rise_ns = 0.0;
  realtime core_out_ns = 0.0;
  realtime port_release_ns = 0.0;
  int edges_in_reset = 0;
  int core_edges = 2;
  int port_edges = 2;

  always @(negedge rst_n) begin
    reset_fall_ns = $realtime;
    edges_in_reset = 0;
  end

  // The core leaves reset at the second clk edge after rst_n rises, and the port takes a held request
  // again from the second reg_clk edge after that.
  always @(posedge rst_n) begin
    reset_rise_ns = $realtime;
    core_edges = 0;
    port_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_edges < 2 && $realtime > reset_rise_ns) begin
      core_edges++;
      if (core_edges == 2) core_out_ns = $realtime;
    end
  end

  always @(posedge reg_clk) begin
    if (core_edges == 2 && port_edges < 2 && $realtime > core_out_ns) begin
      port_edges++;
      if (port_edges == 2) port_release_ns = $realtime;
    end
  end

  function automatic bit port_released(input realtime at_ns);
    return port_edges == 2 && port_release_ns > reset_fall_ns && at_ns > port_release_ns;
  endfunction

  // rp_ack changes
  realtime ack_changes [$];
  realtime ack_rises [$];
  realtime reg_rise_ns = -1.0;

  always @(rp_ack) begin
    if (ack_watched) begin
      ack_changes.push_back($realtime);
      if (rp_ack === 1'b1) ack_rises.push_back($realtime);
    end
  end

  // A change in the time-step of a rising edge is the edge's, whichever of the two came first in it.
  always @(posedge reg_clk) begin : ack_timing
    realtime changed_ns;
    while (ack_changes.size() > 0) begin
      changed_ns = ack_changes.pop_front();
      if (changed_ns != reg_rise_ns && changed_ns != $realtime)
        ack_fault(OFF_EDGE, $sformatf("rp_ack changed at %0.3f ns, %0.3f ns after the reg_clk edge at %0.3f ns",
                                      changed_ns, changed_ns - reg_rise_ns, reg_rise_ns));
    end
    reg_rise_ns = $realtime;
  end

  // The value is read 1 ps after the edge, once the edge's own update is in.
  always @(posedge reg_clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset++;
      if (ack_watched && edges_in_reset >= 3) begin
        #0.001;
        if (rst_n === 1'b0 && rp_ack !== 1'b0)
          ack_fault(HIGH_IN_RESET, $sformatf("rp_ack is high after reg_clk edge %0d of the core reset from %0.3f ns",
                                             edges_in_reset, reset_fall_ns));
      end
    end
  end

  task automatic reset_pulse(input real offset_ns, input int hold_cycles);
    #(offset_ns);
    rst_n = 1'b0;
    #(hold_cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // accesses by class: write or read, acknowledged before or after rst_n fell
  int class_counts [2][2];
  int value_faults = 0;

  task automatic reset_access_trial(input bit write, input real offset_ns, input int hold_cycles, input int trial);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    bit after;
    realtime rise_ns;
    string access;
    string rises;
    old_value = {8'd0, 4'h5, 8'(trial), 12'hC3A};
    value = {8'd0, 4'hA, 8'(trial), 12'h5C6};
    access = $sformatf("%s with rst_n low for %0d cycles from %0.2f ns after the request", write ? "write" : "read",
                       hold_cycles, offset_ns);
    if (!write) reg_write(ADDR_REF_FREQ, old_value);

    ack_rises.delete();
    fork
      reg_access(write, ADDR_REF_FREQ, value, data, done);
      begin
        wait (rp_req === 1'b1);
        reset_pulse(offset_ns, hold_cycles);
      end
    join
    repeat (4) @(posedge reg_clk);

    // a rise after the reset fell must come from the request taken again
    foreach (ack_rises[n]) begin
      if (ack_rises[n] > reset_fall_ns && !port_released(ack_rises[n])) begin
        ack_fault(EARLY_RISE, $sformatf("%s: rp_ack rose %0.3f ns after rst_n fell, before the port could take %s",
                                        access, ack_rises[n] - reset_fall_ns, "the request again"));
        return;
      end
    end

    // the four-phase handshake allows one rise an access
    if (!done) begin
      ack_fault(NO_ACK, $sformatf("%s was never acknowledged", access));
      return;
    end
    if (ack_rises.size() != 1) begin
      rises = "";
      foreach (ack_rises[n]) rises = {rises, $sformatf(" %0.3f", ack_rises[n] - reset_fall_ns)};
      ack_fault(EXTRA_RISE, $sformatf("%s: rp_ack rose %0d times, at%s ns from the fall of rst_n", access,
                                      ack_rises.size(), rises));
      return;
    end
    rise_ns = ack_rises[0];
    after = rise_ns > reset_fall_ns;
    class_counts[write][after]++;

    if (write) begin
      reg_read(ADDR_REF_FREQ, data);
      expected = after ? value : 32'd0;
    end else begin
      expected = after ? 32'd0 : old_value;
    end
    if (data !== expected) begin
      value_faults++;
      fail($sformatf("%s, acknowledged %0.3f ns %s rst_n fell: %s 0x%06x, expected 0x%06x", access,
                     after ? rise_ns - reset_fall_ns : reset_fall_ns - rise_ns, after ? "after" : "before",
                     write ? "REF_FREQ reads" : "read", data, expected));
    end
  endtask

  task automatic test_reset_access();
    real span_ns;
    real offset_ns;
    int hold;
    int trial;
    int kind;
    int linger;

    // the access without a reset sets the span of the sweep
    ack_watched = 1'b1;
    reg_write(ADDR_REF_FREQ, 32'h0012_3456);
    span_ns = ack_seen_ns - request_ns + 100.0;
    $display("an access takes %0.1f ns to its acknowledge, offsets swept to %0.1f ns", ack_seen_ns - request_ns, span_ns);

    // Offsets step by 2 ns from 0.37 ns, so rst_n never falls on a reg_clk edge. The second pass keeps
    // rp_req high one edge longer after rp_ack, which leaves rp_ack high until the reset clears it when
    // rst_n falls just after the rise. A longer wait would leave the request held past the core reset,
    // which the port may take as a new one.
    trial = 0;
    for (linger = 0; linger < 2; linger++) begin
      host_linger = linger;
      for (kind = 0; kind < 2; kind++) begin
        for (hold = 1; hold <= 9; hold++) begin
          for (offset_ns = 0.37; offset_ns < span_ns; offset_ns += 2.0) begin
            reset_access_trial(kind == 0, offset_ns, hold, trial);
            trial++;
          end
        end
      end
    end
    host_linger = 0;
    $display("%0d accesses with a core reset", trial);
    $display("writes acknowledged before rst_n fell: %0d, after: %0d", class_counts[1][0], class_counts[1][1]);
    $display("reads acknowledged before rst_n fell: %0d, after: %0d", class_counts[0][0], class_counts[0][1]);
    $display("rp_ack changes off a reg_clk edge: %0d, high from the third edge of a reset: %0d", ack_faults[OFF_EDGE],
             ack_faults[HIGH_IN_RESET]);
    $display("rp_ack rises after rst_n fell, before the request could be taken again: %0d", ack_faults[EARLY_RISE]);
    $display("accesses never acknowledged: %0d, acknowledged more than once: %0d", ack_faults[NO_ACK],
             ack_faults[EXTRA_RISE]);
    $display("values wrong for the class: %0d", value_faults);
  endtask

  // scan shift and a self-test in test mode
  task automatic shift_burst(input int high_cycles);
    scan_en = 1'b1;
    repeat (high_cycles) begin
      @(negedge clk);
      scan_in = next_noise()[7:0];
    end
    scan_en = 1'b0;
  endtask

  task automatic test_scan_shift();
    int length;
    int shifted;
    int bursts;

    // test_mode is high from power-up, so the resets reach every register at once
    shifted = 0;
    bursts = 0;
    while (shifted < 4000) begin
      length = 100 + next_noise()[8:0];
      shift_burst(length);
      shifted += length;
      repeat (1 + next_noise()[3:0]) @(negedge clk);
    end

    // self-test in test mode, with shift bursts during it
    @(negedge clk);
    rst_n = 1'b0;
    bist_mode = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6000) begin
      @(negedge clk);
      if (next_noise()[6:0] == 7'd0) begin
        shift_burst(20 + next_noise()[5:0]);
        bursts++;
      end
    end
    $display("%0d cycles shifted before the self-test, %0d shift bursts during it, bist_done %b, bist_fail %b",
             shifted, bursts, bist_done, bist_fail);
    bist_mode = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  // weight macro pins
  wire weight_clk = dut.u_deskew.u_weight.u_weights.u_mem.A_CLK;
  wire weight_men = dut.u_deskew.u_weight.u_weights.u_mem.A_MEN;
  wire weight_wen = dut.u_deskew.u_weight.u_weights.u_mem.A_WEN;
  wire weight_ren = dut.u_deskew.u_weight.u_weights.u_mem.A_REN;
  wire [7:0] weight_addr = dut.u_deskew.u_weight.u_weights.u_mem.A_ADDR;
  wire [31:0] weight_din = dut.u_deskew.u_weight.u_weights.u_mem.A_DIN;

  bit pins_watched = 1'b0;
  int pin_faults = 0;
  realtime pins_changed_ns = -100.0;
  string pins_changed_name = "";
  realtime men_fell_ns = -100.0;
  realtime active_edge_ns = -100.0;

  task automatic pin_fault(input string message);
    pin_faults++;
    fail(message);
  endtask

  // A change in the same step as the edge is the edge's own update. Any other change within the
  // window of an edge that takes an access can land the access elsewhere.
  task automatic pin_changed(input string name);
    if (!pins_watched) return;
    if ($realtime > active_edge_ns && $realtime <= active_edge_ns + HOLD_NS)
      pin_fault($sformatf("weight macro %s changed %0.3f ns after the A_CLK edge at %0.3f ns", name,
                          $realtime - active_edge_ns, active_edge_ns));
    pins_changed_ns = $realtime;
    pins_changed_name = name;
  endtask

  always @(weight_men) begin
    if (weight_men !== 1'b1) men_fell_ns = $realtime;
    pin_changed("A_MEN");
  end

  always @(weight_wen) pin_changed("A_WEN");
  always @(weight_ren) pin_changed("A_REN");
  always @(weight_addr) pin_changed("A_ADDR");
  always @(weight_din) pin_changed("A_DIN");

  always @(posedge weight_clk) begin
    if (pins_watched && (weight_men === 1'b1 || men_fell_ns >= $realtime - SETUP_NS)) begin
      if (pins_changed_ns < $realtime && pins_changed_ns >= $realtime - SETUP_NS)
        pin_fault($sformatf("weight macro %s changed %0.3f ns before the A_CLK edge at %0.3f ns", pins_changed_name,
                            $realtime - pins_changed_ns, $realtime));
      if (weight_men === 1'b1) active_edge_ns = $realtime;
    end
  end

  // weight values held by the bench
  logic [31:0] weights [0:LEN-1];

  task automatic read_all_weights(input string what);
    int m;
    int wrong;
    logic [31:0] data;
    wrong = 0;
    for (m = 0; m < LEN; m++) begin
      reg_read(ADDR_WEIGHT + 10'(m), data);
      if (data !== weights[m]) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: WEIGHT[%0d] reads 0x%08x, written 0x%08x", what, m, data, weights[m]));
      end
    end
  endtask

  // rst_n falls at offset_ns from the A_CLK edge that takes the write, or from the request
  task automatic weight_trial(input int trial, input bit at_edge, input real offset_ns, input int hold_cycles);
    int m;
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    m = (trial * 73 + 11) % LEN;
    value = next_noise();
    fork
      reg_access(1'b1, ADDR_WEIGHT + 10'(m), value, data, done);
      begin
        wait (rp_req === 1'b1);
        if (at_edge) begin
          wait (weight_men === 1'b1 && weight_wen === 1'b1);
          #(period_ns + offset_ns);
        end else begin
          #(offset_ns);
        end
        rst_n = 1'b0;
        #(hold_cycles * period_ns);
        rst_n = 1'b1;
      end
    join
    if (!done) fail($sformatf("weight write with a core reset at %0.2f ns did not complete", offset_ns));
    weights[m] = value;
    repeat (4) @(posedge reg_clk);
    read_all_weights($sformatf("core reset %0.2f ns from the %s", offset_ns, at_edge ? "write edge" : "request"));
  endtask

  task automatic test_weight_reset();
    int m;
    int trial;
    int step;
    real span_ns;
    for (m = 0; m < LEN; m++) begin
      weights[m] = {16'(m * 97 + 5), 16'(m * 131 + 7)};
      reg_write(ADDR_WEIGHT + 10'(m), weights[m]);
    end
    span_ns = ack_seen_ns - request_ns + 40.0;
    read_all_weights("after the first writes");
    pins_watched = 1'b1;

    // every 0.1 ns across the macro's window of the write edge, then across the whole access
    trial = 0;
    for (step = 0; step <= 30; step++) begin
      weight_trial(trial, 1'b1, -1.47 + 0.1 * step, 1 + trial % 4);
      trial++;
    end
    for (step = 0; 0.37 + 9.0 * step < span_ns; step++) begin
      weight_trial(trial, 1'b0, 0.37 + 9.0 * step, 1 + trial % 4);
      trial++;
    end
    $display("%0d weight writes with a core reset, %0d pin changes inside the macro's window", trial, pin_faults);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "early";
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    // about three times what each run takes
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      if (test_name == "early") watchdog_cycles = 300000;
      else if (test_name == "reset_access") watchdog_cycles = 1200000;
      else if (test_name == "scan_shift") watchdog_cycles = 60000;
      else watchdog_cycles = 1500000;
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    if (test_name == "scan_shift") test_mode = 1'b1;
    power_up();
    if (test_name == "early") test_early();
    else if (test_name == "reset_access") test_reset_access();
    else if (test_name == "scan_shift") test_scan_shift();
    else if (test_name == "weight_reset") test_weight_reset();
    else fail($sformatf("unknown test %s", test_name));
    finish_test();
  end

endmodule
