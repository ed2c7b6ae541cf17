Power grid at the peak load
===========================

The requirements define the peak load as the sustained run with
full-scale, noise-like inputs and the engine at full duty. Up to release
2.0 the sign-off power analysis had no window, so it averaged the whole
workload run. That run writes the weights over the register port first,
about 8,200 core cycles with the engine and the phase path idle, and then
streams. The 58.5 mW of release 1.2 and the 63.1 mW of release 2.0 were
therefore averages over a run that was idle about half the time.

The workload run now prints the start and end of its full-duty stream
window (``stream_start_ns`` and ``stream_end_ns``, derived in the
Verification plan, Workload figures), and the power analysis takes that
window (``from_ns`` and ``to_ns`` of the sign-off configuration). Drop and
current are judged by the project's grid check at 1.25 times that power.

Releases 1.2 and 2.0 on the window
----------------------------------

Both layouts were rebuilt from fresh clones (release 2.0 from commit
7722752, final DEF equal to run 74's; release 1.2 from commit f41e614 with
its ECO), and their testbenches were given only the window's figure lines
of the 256-point testbench, at their own length. The configurations got
the two window keys. The sign-off command then ran ``--only power,ir`` on
each (runs 80 and 81), and the grid check read the results::

    @@ tb/pnc_tb.sv (release 2.0, and release 1.2's patched copy)
    +  localparam int FORWARD_START_MAX = 30 + 4;
    +  realtime first_edge_ns = 0.0;
    +  always @(posedge clk) begin
    +    if (cycle == 0) first_edge_ns = $realtime;
    +  end
    +  function automatic realtime edge_ns(input int count);
    +    return first_edge_ns + count * period_ns;
    +  endfunction
    ...
    +    window_start = in_cycle[BLOCK - 1] + FORWARD_START_MAX;
    +    window_end = in_cycle[BLOCK * blocks - 1] + INVERSE_START + LEN;
    +    $display("FIGURE stream_start_ns %0.3f", edge_ns(window_start));
    +    $display("FIGURE stream_end_ns %0.3f", edge_ns(window_end));
    @@ signoff/pnc.toml, [power]
    +from_ns = "stream_start_ns"
    +to_ns = "stream_end_ns"

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, whole run
     - Release 1.2, window (run 81)
     - Release 2.0, whole run
     - Release 2.0, window (run 80)
   * - Window
     - all 115,579 ns
     - 54,897 to 107,739 ns
     - all 109,339 ns
     - 54,639 to 102,202 ns
   * - Power
     - 58.46 mW
     - 99.09 mW
     - 63.09 mW
     - 110.61 mW
   * - of it macros, clock
     - not recorded
     - 31.47, 13.14 mW
     - 16.4 mW (run 71), not recorded
     - 34.95, 14.22 mW
   * - Drop at 1.25 times, ``VDD`` and ``VSS``
     - 8.02, 9.63 mV
     - 12.27, 14.78 mV
     - 8.55, 9.95 mV
     - 13.48, 15.90 mV
   * - Worst tap at 1.25 times, ``VDD`` and ``VSS``
     - 41.2% at worst
     - 70.2%, 69.4%
     - 44.4%, 44.6%
     - 78.2%, 78.4%
   * - Worst Metal1 rail at 1.25 times
     - 32.6%
     - 33.3%
     - 30.9%
     - 33.6%
   * - Grid check
     - pass
     - FAIL (``VDD`` tap)
     - pass
     - FAIL (both taps)

The peak is 1.70 and 1.75 times the run averages. Drop stays well within
24 mV on both layouts, but each tap of 2 um carries more than 70% of
TopMetal2's DC limit at 1.25 times the peak: release 2.0's worst tap
carries 25.07 mA (78.4%), and release 1.2's worst ``VDD`` tap 22.45 mA
(70.2%). Both releases therefore miss the current target at their peak
load, which their sign-offs did not see. Neither layout was changed. The
busiest tap carried 1.09 times a fifth of its rail's current in release
2.0.

The 256-point layout
--------------------

The first complete 256-point layout (run 82, 2 um taps) drew 120.64 mW
over its window (56,559 to 105,829 ns), 34.04 mW of it in the macros and
16.21 mW in the clock. Drop was 14.65 and 16.84 mV at 1.25 times, and the
worst tap carried 28.28 mA, 88.4% of the limit and 1.13 times a fifth of
its rail. The self-test of release 2.0 drew 75.5 mW, so the workload's
window is the larger load and sizes the grid.

Only the taps bind. At 1.25 times the peak every other layer and cut stays
under 34% (Metal1 rails), and the straps and via arrays under 11%, so
their widths and pitches stay. The specification (Power grid) derives the
tap width: 121 mW times 1.25 at 1.2 V over five taps, times a share of
1.15 for the busiest tap, is 29.0 mA, which needs 2.6 um of TopMetal2 at
70% of 16 mA/um and rounds up to 3 um. The via arrays under each tap grow
with it. The release's figures on that grid are in the runs record
Release 3.0.

Not done here: the power of releases 1.2 and 2.0 with the self-test on
the window was not rerun, and their grids were not changed. The window
includes the first frame's inverse slot and the last frame's forward
slot, which carry zeros, so it slightly understates the sustained load.
