Testbench at 256 points
=======================

The testbench of release 2.0 (commit 7722752) was changed only in its
length and the figures derived from it, in the reads of ``ID`` and the new
``LENGTH`` register, and in the two window figures that the workload run
prints. Every check stays. The sample and block limits follow the length
(64 *N* samples and *N* blocks), so that the weights run's rewrite of all
256 weights with read-back (cycles 9,857 to 36,768) has 37 of its 85
blocks after it, where the check needs 21. With the old limit of 8,192
samples the same run failed with none of 42 blocks after the change. The
registers run was also seen to fail once with ``LENGTH`` expected as 7,
and once with 0x00B read as a reserved address.

On the RTL at 6.667 ns all twelve runs and the drain run passed in the
simulator and in sign-off's Verilator build, in 4.9 s of simulation for
the twelve runs against the description's 40 s. The workload run gave
3.0 cycles a sample, a latency of 1,148 cycles, and the window from
56,559.495 to 105,828.625 ns. The reset bench needed no change.

The window is bounded from the ports: it opens 34 cycles (30 + 4, the
latency table's bound on the forward start) after block 0's last new
sample, and closes *F* + 2 *N* = 1,088 cycles after the last block's
last sample. A probe beside the bench, not committed, read the engine's
own first forward start at 28 cycles and its last inverse read 27 cycles
after the window's end, so the window lies inside the full-duty span.

The diff below is ``git diff 7722752 -- tb/pnc_tb.sv`` at the release
commit.

.. code-block:: diff

   diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
   index 4029338..3a9b781 100644
   --- a/tb/pnc_tb.sv
   +++ b/tb/pnc_tb.sv
   @@ -3,17 +3,18 @@
    module pnc_tb;
    
      // transform length, the default of the RTL
   -  localparam int LOG2_LEN = 7;
   +  localparam int LOG2_LEN = 8;
      localparam int LEN = 1 << LOG2_LEN;
      localparam int BLOCK = LEN - LEN / 4;
      localparam int FRAME = 3 * BLOCK;
    
      // forward start to inverse start, and the latency bound of the specification
   +  localparam int FORWARD_START_MAX = 30 + 4;
      localparam int INVERSE_START = FRAME + LEN;
   -  localparam int LATENCY_MAX = 30 + 4 + INVERSE_START + (LEN - 1) + 24 + 4 + 4 + 2;
   +  localparam int LATENCY_MAX = FORWARD_START_MAX + INVERSE_START + (LEN - 1) + 24 + 4 + 4 + 2;
    
   -  localparam int MAX_SAMPLES = 8192;
   -  localparam int MAX_BLOCKS = 128;
   +  localparam int MAX_SAMPLES = 64 * LEN;
   +  localparam int MAX_BLOCKS = LEN;
      localparam int BREAK_PAUSE = 3000;
      localparam int REG_TIMEOUT = 600;
      localparam int HOLD_OFF_SAMPLES = 256;
   @@ -29,9 +30,11 @@ module pnc_tb;
      localparam logic [9:0] ADDR_CARRIER = 10'h008;
      localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h009;
      localparam logic [9:0] ADDR_OBSERVE = 10'h00A;
   +  localparam logic [9:0] ADDR_LENGTH = 10'h00B;
      localparam logic [9:0] ADDR_WEIGHT = 10'h100;
    
   -  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
   +  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
   +  localparam logic [31:0] LENGTH_VALUE = LOG2_LEN;
      localparam logic [31:0] SCALE_RESET = 32'h0000_00FF;
      localparam logic [23:0] DELAY_MIN = 24'h01_0000;
      localparam logic [23:0] DELAY_MAX = 24'hFE_C000;
   @@ -139,9 +142,19 @@ module pnc_tb;
      end
    
      int cycle = 0;
   +  realtime first_edge_ns = 0.0;
    
      always @(posedge clk) cycle <= cycle + 1;
    
   +  always @(posedge clk) begin
   +    if (cycle == 0) first_edge_ns = $realtime;
   +  end
   +
   +  // the rising edge at which the design takes what the bench drove in that cycle
   +  function automatic realtime edge_ns(input int count);
   +    return first_edge_ns + count * period_ns;
   +  endfunction
   +
      // reporting
      int errors = 0;
      int watchdog_cycles = 200000;
   @@ -893,6 +906,8 @@ module pnc_tb;
        int blocks;
        int latency;
        int worst;
   +    int window_start;
   +    int window_end;
        real per_sample;
        run_case("workload");
        blocks = expect_count / BLOCK;
   @@ -904,6 +919,15 @@ module pnc_tb;
        per_sample = real'(first_seen[BLOCK * (blocks - 1)] - first_seen[0]) / real'(BLOCK * (blocks - 1));
        $display("FIGURE cycles_per_sample %0.4f", per_sample);
        $display("FIGURE latency_cycles %0d", worst);
   +
   +    // full-duty window of the stream
   +    // Only a bound is known for the forward start, FORWARD_START_MAX cycles after a block's last
   +    // sample, so the window opens at that bound and closes F + 2N cycles after the last block's
   +    // last sample. It then lies inside the first forward and the last inverse pass.
   +    window_start = in_cycle[BLOCK - 1] + FORWARD_START_MAX;
   +    window_end = in_cycle[BLOCK * blocks - 1] + INVERSE_START + LEN;
   +    $display("FIGURE stream_start_ns %0.3f", edge_ns(window_start));
   +    $display("FIGURE stream_end_ns %0.3f", edge_ns(window_end));
        if (per_sample > 3.0) fail($sformatf("%0.4f cycles a sample, above 3.0", per_sample));
        if (worst > LATENCY_MAX) fail($sformatf("latency of %0d cycles, above %0d", worst, LATENCY_MAX));
      endtask
   @@ -1563,6 +1587,7 @@ module pnc_tb;
        reg_expect(ADDR_CARRIER, 32'h0, "reset value");
        reg_expect(ADDR_BLOCK_COUNT, 32'h0, "reset value");
        reg_expect(ADDR_OBSERVE, 32'h0, "reset value");
   +    reg_expect(ADDR_LENGTH, LENGTH_VALUE, "reset value");
    
        // read and write, reserved bits read as zero
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
   @@ -1588,6 +1613,7 @@ module pnc_tb;
        reg_write(ADDR_CARRIER, 32'hFFFF_FFFF);
        reg_write(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF);
        reg_write(ADDR_OBSERVE, 32'hFFFF_FFFF);
   +    reg_write(ADDR_LENGTH, 32'hFFFF_FFFF);
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT after a write");
   @@ -1595,10 +1621,11 @@ module pnc_tb;
        reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after a write");
        reg_expect(ADDR_CARRIER, 32'h0, "CARRIER after a write");
        reg_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
   +    reg_expect(ADDR_LENGTH, LENGTH_VALUE, "LENGTH after a write");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write of ones");
    
        // reserved addresses, including aliases of the used ones
   -    reserved[0] = 10'h00B;
   +    reserved[0] = 10'h00C;
        reserved[1] = 10'h055;
        reserved[2] = 10'h0FF;
        reserved[3] = 10'h200;
