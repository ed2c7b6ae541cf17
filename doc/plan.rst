Phase-noise compensator specification
=====================================

The block removes laser phase noise from the beat signal of a coherent
FMCW lidar receiver. A reference interferometer with a delay of one sample
period gives the phase of the reference beat each sample. The nominal
beat is taken off, and what is left, the laser phase step plus a constant
carrier step, is integrated into a laser phase history of 1,024 samples.
For each chirp the range processor gives a window delay. The phase at that
delay is interpolated from the history, and each beat sample is rotated by
the difference between the current and the delayed phase, and by the
sweep of a target at the window delay. This removes the phase noise
exactly for a target at the window delay and moves that target to zero
frequency. A deskew filter then aligns in time every range bin within
*N*/8 samples of the window delay, where *N* is the transform length. It
is an overlap-save filter on *N*-point blocks, built on one pipelined FFT engine that alternates forward and
inverse transforms around a weighting by the spectrum's bin.

The block is hardened flat in IHP SG13G2 as the level ``pnc``. Everything
but the register port handshake runs on the 150 MHz clock ``clk``.
Samples arrive once every three cycles, so the sample-rate units share
their arithmetic over three cycles, and the FFT engine runs at one sample
a cycle. The ports and registers are given in the interface document
(Interface of the phase-noise compensator).

Sizes
-----

The transform length *N* is the sizing parameter (``LOG2_LEN``). The
requirements plan it at 256 points and accept 128 to 256, with the
overlap and the deskew window scaling with it. The block is built at 256
points (``LOG2_LEN`` 8), which aligns every range bin within 32 samples
of the window delay, as receivers that range over a longer window need.
The RTL and the reference model take either length. Releases 1.0 to 2.0
were built at 128 points, the length whose first synthesis came nearer
the requirements' estimate of about 31,000 standard cells (45,153 logic
cells against 47,556 at 256 points).

The planned size is 48,000 logic cells. Flat synthesis at 6.667 ns
(``make synth``) gives 47,689 logic cells (buffers and ties aside),
49,054 with buffers and ties, and 8,125 flops, against 45,361, 46,734
and 7,036 for release 2.0 at 128 points. The table splits the size by
unit from a synthesis that keeps every module (``make unit-cells``,
48,647 logic cells, 2.0% above the flat netlist). Beside it stand the
same command's figures for release 2.0's RTL (commit 7722752) and the
first estimate, which was made for 256 points.

Release 3.1's twiddle tables build only the words that the multipliers
address (FFT engine arithmetic). Kept as modules, the three tables fall
from 1,615 to 1,042 logic cells, and all units from 48,647 to 47,832. The
flat netlist, which is laid out, gives 47,700 logic cells, 49,045 with
buffers and ties, and 8,125 flops, so the saving does not show there
(runs record Twiddle tables without the unread words). The table below
keeps release 3.0's figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - 256 points
     - Release 2.0, 128 points
     - Modules counted
   * - FFT engine
     - 15,000
     - 21,282
     - 18,750
     - three twiddle multipliers (11,532), eight butterflies (seven at
       128 points), register delay lines, twiddle tables, engine control
   * - weighting
     - 3,000
     - 4,893
     - 4,932
     - ``pnc_weight``
   * - reference CORDIC
     - 1,800
     - 3,314
     - 3,358
     - ``pnc_cordic_vec``
   * - rotator
     - 2,000
     - 5,153
     - 5,184
     - ``pnc_rotator``
   * - Farrow interpolator
     - 1,500
     - 3,348
     - 3,371
     - ``pnc_farrow``
   * - self-test with the macro wrappers
     - 2,200
     - 5,273
     - 5,249
     - 13 macro wrappers (5,040) and ``pnc_mbist``
   * - ring, reorder and schedule
     - 1,600
     - 644
     - 645
     - ``pnc_ring``, ``pnc_reorder``, ``pnc_deskew_ctrl``, ``pnc_deskew``
   * - registers and crossings
     - 1,300
     - 842
     - 837
     - ``pnc_regport``, ``pnc_regs``, synchronizers, reset
       synchronizers, clock multiplexer
   * - history control
     - 900
     - 639
     - 630
     - ``pnc_history``
   * - beat alignment
     - 600
     - 1,712
     - 1,723
     - ``pnc_window``, with the sweep ramp of the window delay
   * - ports and test points
     - 800
     - 1,043
     - 1,039
     - ``pnc_sample_in``, ``pnc_out``, clock gates, top level,
       ``pnc_phase_path``
   * - integrator
     - 300
     - 504
     - 497
     - ``pnc_phase_acc``
   * - total
     - 31,000
     - 48,647
     - 46,215
     -
   * - flops
     -
     - 8,125
     - 7,036
     -

The engine grows by 2,532 cells, while the design as a whole grows by
2,432, because the other units move by a few cells either way. Its
eighth butterfly adds 801 cells, the register delay lines grow from
31 to 63 samples (1,024 flops more), and the three twiddle tables double
from 96, 24 and 6 entries to 192, 48 and 12 (745 cells more). Every unit
that moved by more than 2% takes the length as a parameter, except the
reorder banks (4 cells, 2.7%). Their RTL does not depend on the length,
but at 128 points bit 7 of every bank address was a constant that
synthesis folded into them, and the 128-point unit netlist gives the
reorder module a 7-bit write address port.

The estimate was low in the arithmetic. The three twiddle products and
the weighting already take three real multipliers each, but on full
16-bit operands at one sample a cycle. The Farrow interpolator has its
own multiplier, and both CORDICs are pipelined at two iterations a stage although
a sample comes only every third cycle. These units take about 28,000
cells against about 8,300 estimated. Each macro wrapper also holds its
capture, observe and self-test registers, which the estimate left out.
Folding the sample-rate arithmetic of both CORDICs and the Farrow
interpolator over its three cycles is the known reduction. Release 1.1
built it for both CORDICs and did not take it, because it saved 1,979
logic cells against the plan's floor of 2,000 (runs record CORDIC
sharing). The locked cell figure of 62,000 is a ceiling
at twice the first estimate, since synthesis settings alone move a count
by about half, and not the plan. Sign-off passes a synthesized netlist
of up to 1.5 times it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - *N* = 256
     - Derivation
   * - core clock
     - 150 MHz, 6.667 ns
     - three times the 50 MSa/s sample rate
   * - overlap
     - 64 samples
     - *N*/4
   * - new samples a block, *B*
     - 192
     - *N* minus the overlap
   * - kept samples of a block
     - 32 to 223
     - *N*/8 to *N*/8 + *B* - 1
   * - frame, *F*
     - 576 cycles
     - *B* samples at three cycles each
   * - engine duty
     - 512 of 576 cycles
     - one forward and one inverse pass of *N* cycles a frame
   * - inverse start after forward start
     - 832 cycles
     - *F* + *N*, the next inverse slot
   * - deskew window
     - ±32 samples
     - *N*/8, half the overlap
   * - history
     - 1,024 samples
     - four banks of 256
   * - window delay
     - 4.0 to 1,019.0 samples
     - newest tap 3 samples back, oldest tap 1,021 back

At release 2.0's 128 points the same rules gave 32 samples of overlap, a
frame of 288 cycles and a window of ±16 samples.

Data path
---------

Every format below is two's complement unless stated. Phases are 16-bit
binary angles (65,536 is one turn) and wrap. A right shift ``>>`` is
arithmetic, so it rounds toward minus infinity. ``wrap16(v)`` is *v*
reduced modulo 65,536 into -32,768 to 32,767. ``sat16(v)`` limits *v* to
-32,768 to 32,767. The arithmetic below is the reference: the RTL and the
reference model give the same bits for every sample.

Sample input
~~~~~~~~~~~~

``pnc_sample_in`` registers the sample ports and takes the samples that
the interface (Sample input) says are taken, by the rule given there.
Samples are numbered *n* = 0, 1, 2, ... from the first one taken after
reset. A sample taken at a spacing other than three cycles from the
previous one sets the sticky cadence error and is marked as a stream break
(sample 0 is always a stream start). The number of samples taken is kept
in ``SAMPLE_COUNT``.

The issue grid of that rule comes from the interpolator: its Horner loop
is four registers long and each sample goes round it three times.
``pnc_sample_in`` issues samples on the grid. A sample taken off it waits,
with the delay and chirp flag that ``pnc_window`` gave it when it was
taken, in a queue of two registers, and leaves at the next open slot;
``take`` is low while both registers are full and no slot opens. An
assertion in ``pnc_farrow`` checks that a new sample never meets a pass
still in the loop.

Reference phase
~~~~~~~~~~~~~~~

``pnc_cordic_vec`` gives the angle *a(n)* of the reference sample
(*I*, *Q*) by a vectoring CORDIC of 14 iterations on 16-bit values::

    X = 4*I;  Y = 4*Q;  Z = 0
    if X < 0:  X = -X;  Y = -Y;  Z = 32768
    for i in 0..13:
        if Y >= 0:  X, Y, Z = X + (Y >> i), Y - (X >> i), Z + T[i]
        else:       X, Y, Z = X - (Y >> i), Y + (X >> i), Z - T[i]
    a = Z mod 65536

The three updates of one iteration use the values from before it. *T*
holds atan(2^-i) in binary angles, rounded to nearest::

    T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

*X* and *Y* stay within 16 bits (at most 4 x 2,048 x 1.4143 x 1.6468 =
19,079).

Phase integrator
~~~~~~~~~~~~~~~~

``pnc_phase_acc`` takes the nominal reference beat off and integrates the
rest. ``REF_FREQ`` (24 bits) is the nominal beat in turns a sample times
2^24. With *A(0)* = 0 and *phi(-1)* = 0::

    nominal(n) = A(n) >> 8                      (bits 23:8)
    step(n)    = wrap16(a(n) - nominal(n))
    phi(n)     = wrap16(phi(n-1) + step(n))
    A(n+1)     = (A(n) + REF_FREQ) mod 2^24

The step is the laser phase step over one sample plus the carrier step,
the constant phase of the reference arm that ``REF_FREQ`` does not remove.
The carrier step is estimated by a first-order loop with a time constant
of 64 samples, with *C(-1)* = 0 (24 bits, 2^24 a turn)::

    e(n) = wrap16(step(n) - (C(n-1) >> 8))
    C(n) = (C(n-1) + 4*e(n)) mod 2^24

The loop follows the step around the circle, so it works for a carrier
step anywhere, half a turn included. ``CARRIER`` reads *C*.

``phi(n)`` is written to the history, and ``phi(n)`` and ``C(n)`` go on to
the interpolator and rotator with sample *n*. The recurrence of *phi* is
one 16-bit addition and closes within one sample.

Window delay
~~~~~~~~~~~~

``pnc_window`` holds the window delay *D* (24 bits, 10 integer and 14
fraction bits). A delay transferred on the ``wd_`` port is clamped to 4.0
to 1,019.0 (raw 0x01_0000 to 0xFE_C000) and applied from the next sample
taken, as the interface document states. At the first sample *s* that
uses a new delay (and at sample 0, with *D* = 4.0) the chirp state is set:

* *Dint* = *D* >> 14 and *mu* = *D* mod 2^14,
* the held carrier step *Ch* = *C(s-1)* >> 8, taken as a signed 16-bit
  step (0 at sample 0),
* the sweep step *Rstep* = (``REF_FREQ`` x *D*) >> 14, modulo 2^24, with
  the ``REF_FREQ`` value of that moment,
* the sweep phase *R(s)* = 0, and *R(n+1)* = (*R(n)* + *Rstep*) mod 2^24.

The carrier loop needs about 200 samples after reset to settle. A chirp
whose delay applies before that (the default delay at sample 0 among them)
holds a poor carrier step, so with a carrier step near half a turn its
taps can be unwrapped wrongly. The block therefore holds window delays
off until 256 samples have been taken after a core reset. A flag
(``settled``), cleared by the core reset, is set by the taken sample that
carries ``SAMPLE_COUNT`` into bit 8 (sample 255). ``wd_ready`` takes the
flag's next state, so when sample 255's ``smp_valid`` is high in cycle
*c*, ``wd_ready`` can first be high in cycle *c* + 2 and otherwise
follows its usual rule. A delay offered earlier waits and is transferred
in that cycle, which is in time for it to apply from sample 256 at the
nominal cadence. Sample 256 starts a chirp in every stream, with the
delay transferred before it or else with the current delay, so *Ch*, the
sweep step and *R* are taken again from the settled loop.

Only a core reset arms the hold-off, and it ends once per core reset. A
register port reset, a cadence error with its stream restart, and the
self-test leave the flag as it is, since the phase path keeps its state
through them, and no sample is counted while ``bist_mode`` is high. The
flag stays set when ``SAMPLE_COUNT`` wraps.

A clamped transfer raises ``clamp_event`` for one cycle, from the same
edge that loads the clamped delay into the pending register
(``pending_delay``), and the register unit sets ``CLAMP`` from it. The
bound applied gives the direction, since 1,019.0 (0xFE_C000) has bit 23
set and 4.0 (0x01_0000) has it clear. ``clamp_high_event`` is therefore
``clamp_event`` and ``pending_delay[23]``, with no register of its own
in the window unit. ``pnc_regs`` holds ``CLAMP_HIGH`` in one flop beside
the other sticky status bits, on ``clk`` and the core reset. The flop is
set by ``clamp_high_event`` and cleared by a register write of 1 to bit
5 of ``STATUS``, and the event wins over a write in the same cycle. An
assertion in the unit checks that an event leaves the bit set in the
next cycle. The same change sets the constant that ``ID`` reads to
release 3.2's (Interface of the phase-noise compensator, Register map).
The bit came with release 3.2, because ``CLAMP`` alone does not tell
software which bound the range processor crossed.

Phase history
~~~~~~~~~~~~~

``pnc_history`` writes ``phi(n)`` to bank *n* mod 4 at address
(*n* div 4) mod 256. For sample *n* with *p* = *n* - *Dint* it reads the
four taps ``phi(p+1)``, ``phi(p)``, ``phi(p-1)`` and ``phi(p-2)``, one
from each bank, and rotates them from bank order into tap order with a
4:1 multiplexer per bit behind the banks' capture registers. A tap of a
sample before sample 0 reads as 0, so no output depends on memory
contents from before the reset. The newest tap is at least three samples
old, so it has been written before it is read.

Interpolator
~~~~~~~~~~~~

``pnc_farrow`` interpolates the history at *n* - *D*, which lies between
``phi(p)`` and ``phi(p-1)`` at the fraction *mu* from ``phi(p)``. The taps
ramp by the carrier step, which may be near half a turn, so consecutive
differences are unwrapped around the held carrier step *Ch* first (18-bit
results)::

    u(x)  = Ch + wrap16(x - Ch)
    e1 = u(phi(p-1) - phi(p-2));  e2 = u(phi(p) - phi(p-1));  e3 = u(phi(p+1) - phi(p))
    y0 = e3;  y2 = -e2;  y3 = -(e1 + e2)          (taps relative to phi(p))

The cubic Lagrange interpolator through the points at -1, 0, 1 and 2
(y0, 0, y2, y3), evaluated at *t* = *mu* / 2^14, is computed in Farrow
form, scaled by six, with three multiplications in Horner order::

    C1 = -2*y0 + 6*y2 - y3
    C2 =  3*y0 + 3*y2
    C3 = -y0 - 3*y2 + y3
    h2 = ((C3 * mu) >> 14) + C2
    h1 = ((h2 * mu) >> 14) + C1
    h0 =  (h1 * mu) >> 14
    delta = (h0 * 21845 + 65536) >> 17          (h0 / 6, rounded)
    phid(n) = wrap16(phi(p) + delta)

The values need at most 22 bits (``|C1| < 10 x 2^16``), and no step
overflows. One multiplier serves the three products, one a cycle.

Rotator
~~~~~~~

``pnc_rotator`` delays the beat sample (*bI*, *bQ*) to meet its phases and
rotates it by minus the angle::

    theta(n) = wrap16(phi(n) - phid(n) + (R(n) >> 8))

with a rotating CORDIC of 14 iterations on 16-bit values::

    X = 4*bI;  Y = 4*bQ;  Z = wrap16(-theta)
    if Z >= 16384 or Z < -16384:  X = -X;  Y = -Y;  Z = wrap16(Z - 32768)
    for i in 0..13:
        if Z >= 0:  X, Y, Z = X - (Y >> i), Y + (X >> i), Z - T[i]
        else:       X, Y, Z = X + (Y >> i), Y - (X >> i), Z + T[i]
    rotated sample = (X, Y)

The result is 16-bit I/Q with a gain of 4 x 1.6468 over the input, and
never more than 19,079 in magnitude. It goes to the input ring with the
sample's stream-break mark.

Deskew
~~~~~~

The rotated samples of one stream are numbered *s* = 0, 1, ... from its
first sample, and *r(s)* = 0 for *s* < 0. With *B* = 3*N*/4 new samples a
block and *E* = *N*/8, block *k* holds the *N* samples
``x[i] = r(B*k - N/4 + i)``, *i* = 0..N-1, so its first *N*/4 samples
repeat the end of block *k* - 1, and the first block of a stream starts
with *N*/4 zeros. Each block is transformed forward, weighted by bin, and
transformed back, and samples *E* to *E* + *B* - 1 of the result are
output as output samples *B*k* to *B*k* + *B* - 1 of the stream::

    X = FFT(x);  Y[m] = weight(X[m], m);  y = IFFT(Y)
    output(B*k + j) = y[E + j],  j = 0..B-1

Output sample *q* therefore belongs to rotated sample *q* - *E*, and the
first *E* outputs of a stream are the filter's response to its leading
zeros. At 256 points, *B* = 192 and *E* = 32.

FFT engine arithmetic
~~~~~~~~~~~~~~~~~~~~~

The engine is a radix-2^2 single-path delay-feedback pipeline of
``LOG2_LEN`` butterfly levels with decimation in frequency. It takes a
pass's *N* samples in natural order and gives them in bit-reversed order. Between
levels the data is 16-bit I/Q.

At 256 points a forward pass is the following recursion, applied to the
whole block with *M* = 256 (levels 0 and 1) and then to each quarter with *M* = 64
(levels 2 and 3), 16 (levels 4 and 5) and 4 (levels 6 and 7). The delay
lines of the eight levels hold 128, 64, 32, 16, 8, 4, 2 and 1 samples.
The two longest are held in macros (Memories), and the other six, 63
samples in all, in registers (``pnc_fft_delay``). ``S_L(v)`` is the
result of level *L*: with bit *L* of the pass's scale set it is
``sat16((v + 1) >> 1)``, otherwise ``sat16(v)``, on each of I and Q::

    first level:   for n in 0..M/2-1:
                       u[n]       = S_L(x[n] + x[n + M/2])
                       u[n + M/2] = S_L(x[n] - x[n + M/2])
    second level:  for h in 0,1 and n in 0..M/4-1, with b = h*M/2:
                       q = u[b + n + M/4], times -j when h = 1   (exact: (qI, qQ) -> (qQ, -qI))
                       v[b + n]        = S_L+1(u[b + n] + q)
                       v[b + n + M/4]  = S_L+1(u[b + n] - q)
    twiddle:       for h, g in 0,1 and n in 0..M/4-1, with i = h*M/2 + g*M/4 + n:
                       w[i] = tw(v[i], W_M^(n*(h + 2g)))        (not for M = 4)
    recursion:     each quarter w[q*M/4 .. q*M/4 + M/4 - 1], q = 2h + g, is the input for M/4

Quarter *i* = *h*M/2 + g*M/4* carries the frequencies *k* with *k* mod 4 =
*h* + 2*g*, which is why the output comes in bit-reversed order. The sums
and the -j product are exact before ``S``. The twiddle is a complex
product with a 16-bit factor in which 16,384 is 1.0::

    W_M^e = (round(16384 cos(2 pi e / M)), round(-16384 sin(2 pi e / M)))
    tw(v, W) = (sat16((vI*WI - vQ*WQ + 8192) >> 14),
                sat16((vI*WQ + vQ*WI + 8192) >> 14))

Each of the three twiddle levels (*M* = 256, 64 and 16) reads its factors
from a table (``pnc_twiddle_rom``) indexed by the exponent *n*(*h* + 2*g*),
which ranges up to 3*M*/4 - 1. Only the exponents *n* times *k*, with
*n* below *M*/4 and *k* up to 3, are ever read: 127, 31 and 7 of the
192, 48 and 12 words. The table holds those words alone, and every other
exponent falls to a don't-care default that synthesis need not build. The
table's output is registered.

An inverse pass swaps I and Q of every input sample, runs the forward
recursion with the inverse scale, and swaps I and Q of every output
sample. Bits 7:0 of ``SCALE`` are the forward scale and bits 15:8 the
inverse scale. The default (forward halving at every level, inverse at
none) keeps a full-scale block in range and returns it at its input
amplitude.

Release 2.0 ran the same RTL with ``LOG2_LEN`` 7, where the recursion
runs with *M* = 128, 32 and 8 and ends with one radix-2 level on pairs.

Weighting
~~~~~~~~~

With ``DESKEW_EN`` set, bin *m* of each forward result is multiplied by
weight *m* (``WEIGHT[m]``, 16-bit real and imaginary, 16,384 for 1.0)
with the rounding and saturation of ``tw``. With ``DESKEW_EN`` clear the
bin passes unchanged. ``DESKEW_EN`` and ``SCALE`` are taken at the start
of each pass and hold for the whole pass. The weighting of a block uses
the ``DESKEW_EN`` taken at the start of its forward pass.

Deskew schedule
---------------

Cycles are counted from the forward start of block *k*. The forward pass
of block *k* reads its 256 samples from the input ring at one a cycle,
starting at most 4 cycles after the block's last new sample is written to
the ring. The engine then runs, in each frame of *F* = 576 cycles, the
forward pass of block *k* (cycles 0 to 255), the inverse pass of block
*k* - 1 (cycles 256 to 511) and 64 cycles without a pass. The inverse
pass of block *k* needs the whole weighted spectrum. Its last bin leaves
the engine at cycle 529 (the engine's latency of 274 cycles, then 255
more bins) and is written to the spectrum reorder 7 cycles later, after
the weighting, so the inverse pass takes the next inverse slot, at cycle
*F* + *N* = 832.

The engine's results leave only while data follows them in, so the
engine is clocked in every cycle of a frame and its delay lines shift in
every cycle. Each stage takes its control from a pass marker that travels
with the data and carries the pass's direction and scale, because the
frame is not a multiple of the stages' periods. A slot with no block (the
inverse slot of a stream's first frame) runs a pass of zeros whose results
are discarded. After the last block of a stream the engine is clocked
with zeros until the last real pass has left it, and its clock is gated
off after that.

A new frame starts when a block is complete. In a continuous stream this
is exactly *F* cycles after the previous frame started.

The forward result is weighted and written, in bit-reversed order, to one
bank of the spectrum reorder. The inverse pass reads it in natural order.
The inverse result is written, in bit-reversed order, to one bank of the
output reorder, and ``pnc_out`` takes the kept samples from it in natural
order, each as soon as it has been written and the sink is ready. A
block's first outputs therefore come with gaps, the stream averages one
sample every three cycles, and a short stall of the sink is made up.

Latency
~~~~~~~

From the input port cycle of a block's last new beat sample to the output
port cycle of that block's first sample:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - phase path, port to ring write
     - 30 at most
   * - ring write to forward start
     - 4 at most
   * - forward start to inverse start, *F* + *N*
     - 832
   * - inverse fill, *N* - 1
     - 255
   * - engine pipeline registers of the inverse pass
     - 24 at most
   * - reorder write and read
     - 4 at most
   * - bit-reversed slot of kept sample 32
     - 4
   * - output stage
     - 2 at most
   * - total
     - 1,155 at most, against 1,200

The engine's registers take 19 cycles at 256 points (``FFT_LATENCY`` of
274 is the fill and 19), so that row holds 5 cycles in hand. Only 45
cycles of the limit remain for a stage added on the inverse pass's way to
the output. Release 2.0's total at 128 points was 611 cycles at most, and
603 in its workload run.

Stream restart
~~~~~~~~~~~~~~

A sample marked as a stream break drops the block being collected. Blocks
whose forward pass has started are completed and output. Rotated samples
are then discarded until the engine is idle, and the first rotated sample
that reaches the ring after that starts a new stream, with a first block
of *N*/4 zeros of overlap. The decision is made when a sample reaches the
ring, about 30 cycles after it is taken at the port. The phase path is
not restarted: the integrator, history, carrier estimate and chirp state
carry on.

Output overflow
~~~~~~~~~~~~~~~

The output reorder has two banks, used in turn by the blocks that are
written. When the results of a real block's inverse pass start to leave
the engine and the next bank still holds samples of its block that have not been transferred, the
block is dropped whole, the ``OVERFLOW`` bit is set, and the bank stays
free for the next block. Every block that is output is therefore whole
and in order.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Use
     - Port A
     - Port B
   * - ``u_hist_bank0`` .. ``3``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - phase history
     - write, 1 in 12 cycles
     - read, 1 in 3
   * - ``u_ring0``, ``u_ring1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - input ring, 512 samples
     - write, 1 in 3
     - read, 256 in 576 cycles
   * - ``u_delay128``, ``u_delay64``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - engine delay lines of levels 0 and 1, 128 and 64 samples
     - write, every cycle
     - read, every cycle
   * - ``u_spec0``, ``u_spec1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - spectrum reorder
     - write
     - read
   * - ``u_outro0``, ``u_outro1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output reorder
     - write
     - read, up to 1 a cycle
   * - ``u_weights``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - weights
     - engine read, register write and read
     -

At 256 points every word of the spectrum and output reorder banks and of
the weight macro is in use. Each reorder bank holds one block of 256
samples, and the weight macro holds the 256 weights.

The bit order of ``BIST_RESULT`` follows this table: bits 0 to 3 the
history banks, 4 and 5 the ring, 6 ``u_delay128``, 7 ``u_delay64``, 8 and
9 the spectrum reorder, 10 and 11 the output reorder, 12 the weights.

Every macro stands in a wrapper (``pnc_sram_2p_256x16``,
``pnc_sram_2p_256x32``, ``pnc_sram_1p_256x32``) with the macro instance
``u_mem``. Port A of a two-port wrapper only writes and port B only
reads. The wrapper registers every macro input and captures every macro
output in a register beside the pins, with no logic ahead of it but the
test bypass multiplexer. The macro's read takes 5.1 to 5.3 ns at the
slow corner, which leaves no time for logic in that cycle. A read
presented to the wrapper in cycle *c* is therefore available in cycle
*c* + 3, and a write presented in cycle *c* is seen by a read presented in
cycle *c* + 1 or later. A read presented in the same cycle as a write to
the same address returns undefined data. ``A_DLY`` and ``B_DLY`` are tied
high and the bit masks to all ones.

While ``bist_mode`` is high the wrapper holds every functional ``MEN``
low, and in test mode it holds every ``MEN`` low and loads each capture
register from the registered write data in place of ``DOUT``. It folds
every registered macro input by XOR into one observe register, which
``OBSERVE`` reads in the bit order of ``BIST_RESULT``. The registered
address and data of a port change only with an access of that port.

Unit boundaries
---------------

The units that the top connects, and the signals between them, are fixed
here so that each unit can be written and tested alone. A strobe is high
for one cycle. All are on ``clk`` and the core reset.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``pnc_regs``
     - data path
     - ``ref_freq[23:0]``, ``scale_forward[7:0]``, ``scale_inverse[7:0]``,
       ``deskew_enable``
   * - phase path (``pnc_rotator``)
     - ``pnc_ring``, ``pnc_deskew_ctrl``
     - ``rotated_valid`` (strobe), ``rotated_data[31:0]`` (I in 31:16),
       ``rotated_break`` (with the strobe)
   * - ``pnc_sample_in``, ``pnc_window``, ``pnc_phase_acc``
     - ``pnc_regs``
     - ``cadence_event``, ``clamp_event`` and ``clamp_high_event``
       (strobes, the last only with ``clamp_event``),
       ``sample_count[31:0]``, ``delay_now[23:0]``, ``carrier[23:0]``
   * - ``pnc_deskew_ctrl``
     - ``pnc_fft``
     - ``fft_in_data[31:0]`` (every cycle), ``fft_in_start`` (strobe on
       sample 0 of a pass), ``fft_in_inverse`` and ``fft_in_scale[7:0]``
       (with the start), ``fft_run`` (clock enable)
   * - ``pnc_fft``
     - ``pnc_weight``, ``pnc_deskew_ctrl``
     - ``fft_out_data[31:0]``, ``fft_out_start``, ``fft_out_inverse``,
       with a fixed latency ``FFT_LATENCY`` from input to output start
   * - ``pnc_weight``
     - ``pnc_regs``
     - weight access: ``weight_req``, ``weight_write``,
       ``weight_addr[7:0]``, ``weight_wdata[31:0]`` in, ``weight_done``
       (strobe) and ``weight_rdata[31:0]`` out
   * - ``pnc_deskew_ctrl``, ``pnc_out``
     - ``pnc_regs``
     - ``overflow_event`` and ``block_event`` (strobes)
   * - ``pnc_mbist``
     - every wrapper
     - ``mbist_cmd[15:0]``, out ``mbist_fail`` and ``observe`` of each
   * - ``pnc_mbist``
     - ``pnc_regs``, ports
     - ``bist_active``, ``bist_done``, ``bist_fail``,
       ``bist_result[12:0]``

``mbist_cmd`` is, from bit 15 down: ``enable`` (high for the whole test),
``port_b``, ``men``, ``wen``, ``ren``, ``data`` (the background bit,
copied to every data bit), ``compare``, ``expect`` (the bit expected in
every data bit of the capture register), and ``addr[7:0]``. The wrapper
retimes it by one register before the macro, and compares in the cycle in
which the retimed ``compare`` is high. The controller therefore raises
``compare`` two cycles after the read command.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.667 ns (functional and self-test), 40 ns in scan shift
     - everything but the register port handshake
   * - ``reg_clk``
     - 20 ns, asynchronous
     - register port handshake and holding registers; on ``clk`` in test
       mode through ``pnc_clock_mux``

The ``reg_clk`` domain holds only the port's handshake flops and its
holding registers for address, write flag, write data and a request tag.
Register reads and writes happen in the ``clk`` domain. The request and
the acknowledge each pass through a two-flop synchronizer (``pnc_sync``).
Address, data and both tags are held stable by the handshake and are
qualified crossings. The core copies address and data when it takes a
request, because a weight access can wait about 260 cycles.

The request tag toggles with every request taken on ``reg_clk`` and is
never reset. The core returns it with its acknowledge, and the
``reg_clk`` side completes a request only on an acknowledge carrying its
own tag. The core also watches the synchronized request during an access.
If it falls, the access is finished without an acknowledge and the next
request is taken as new. After its own reset ends, the ``reg_clk`` side
keeps the request low for two cycles, so that the core always sees it
fall.

Each reset is asserted asynchronously and released through a two-flop
reset synchronizer (``pnc_reset_sync``) in its own domain. A core reset
also reaches the ``reg_clk`` side in two ways. A reset synchronizer on
``reg_clk`` (``u_regport.u_core_reset_sync``) clears the request flag
and the acknowledge synchronizer as soon as ``rst_n`` falls and releases
them two ``reg_clk`` edges after the core leaves reset, so an acknowledge
on its way when the reset falls never completes the request, which is
taken again after the reset. A two-flop synchronizer
(``u_regport.u_core_seen_sync``) clears ``rp_ack`` on the third
``reg_clk`` edge, so that ``rp_ack`` never changes between two edges. The
tag, holding and read data registers have no reset, and the request
decode holds the handshake reset itself, so that a reset closes it
directly. In the core, ``pnc_regs`` likewise holds the core reset in the
decode that loads its copy of the request. In test mode the reset
synchronizers are bypassed and ``rst_n`` resets every register.

Every crossing path is bounded by a maximum delay of one core period
(6.667 ns), with no hold check.

Test
----

Scan is full, in eight chains balanced within 5%, shifted at 25 MHz on
``clk``. ``test_mode`` is static in test. It puts the ``reg_clk`` domain
on ``clk``, bypasses the reset synchronizers, disables every macro and
turns on the macro bypass. The scan ports stand in the RTL with
``scan_out`` tied low. The flow swaps flops for scan flops after the
floorplan and stitches the chains by location after the first global
placement, so that no chain ends on a synchronizer's first stage or on a
register of the ``reg_clk`` domain, because ``scan_out`` is timed on
``clk`` in every mode. A cut that falls among the port's registers takes
the next register on ``clk`` as the chain's last.

Clock gates are ``pnc_clock_gate`` instances around ``sg13g2_slgcp_1``,
with ``scan_en`` on the test enable. They gate the sample-rate registers
(on one cycle in three), the engine (off once the last pass has left
it), the ring, reorder and schedule control, the register file and the
self-test controller.

With ``bist_mode`` high, ``pnc_mbist`` runs March C- after reset on every
macro in parallel through port A and then port B, with a solid
background of zeros and ones. ``BIST_EN`` of both ports rises once at the
start and stays high, so neither port takes functional accesses during the
test. It takes the time from the release of ``rst_n`` that the interface
gives (Memory self-test): two marches of ten accesses on 256 words, and
the cycles of start and hand-over. In test mode the macros are disabled, so a self-test then
fails every macro. The wrappers retime the
controller's command and compare locally, so the controller's fan-out
does not cross the die in one cycle.

Compensation residual
---------------------

The rotation removes the laser phase noise exactly for a target at the
window delay. For a target *d* samples away it leaves the residual
``phi(n - D) - phi(n - D - d)``, which the all-pass deskew moves in time
but does not remove. Removing it would need the delayed phase taken off
after the deskew, and so a history of about 1,240 samples at 2 km, against
the 1,024 that the requirements fix. The residual stays an open question
for the customer. The reference model reports it.

Floorplan
---------

The RTL was frozen at commit 188ab00, and a later RTL change needs a
reason from a report, a review or a failing test. The move to 256 points
has the requirements' nominal length as its reason (Sizes), and the
outline is derived from the placed 256-point design, as the outline at
RTL freeze was derived from the design placed at that commit.

Release 4.0's measures add their own cells (Power). Placed on release
3.1's outline (1,746.72 by 2,445.66 um), the first placement of release
4.0 filled 53.5% of the core, outside 52% within one point, so the
outline is derived again from that placement, as release 3.0's was. It
held 1,033,000 um2 of standard cells after scan and repair, besides
about 23,000 um2 of spare cells. With the 13 macros' 1,049,704 um2, a
utilization of 52% needs a core of 4.006 mm2. The ring takes 40.32 um on
the east and west sides and 41.58 um on the north and south sides (40 um
rounded up to whole sites and rows), and with the die 1.4 times as tall
as wide its width *W* follows from (*W* - 80.64)(1.4 *W* - 83.16) =
4.006 mm2. Snapped to sites of 0.48 um and rows of 3.78 um, the core is
1,680.96 by 2,381.40 um and the die 1,761.60 by 2,464.56 um (1.399,
4,341,600 um2), within the ceiling of 4,400,000 um2 in the
specification's limits. With its spares the design fills 52.7% of the
core in the floorplan check, which holds placed utilization to 52% within
one point. Releases 3.0 to 3.2 had a die of 1,746.72 by 2,445.66 um, and
release 2.0, the 128-point part, 1,693.44 by 2,370.06 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - north strip
     - full width, top 60 um
     - port registers of the four north interfaces
   * - west column
     - x 0 to 713 um, 1,500 um down from the north strip
     - the eight 256x32 two-port macros in four face-to-face pairs,
       north to south: output reorder, input ring, spectrum reorder,
       delay lines
   * - east column
     - east edge, below the north strip
     - the four history banks in two face-to-face pairs, under the sample
       pins
   * - centre
     - between the columns
     - phase path in the north, ring and reorder control further south
   * - south band
     - full width, about 790 um
     - FFT engine with its register delay lines, weighting with the
       weight macro at the east end facing north, self-test controller,
       register port and clock entry at the west end

A face-to-face pair shares a channel of 80 um that holds its capture,
address, observe and self-test registers and its hold cells. The delay
pair's channel is 125 um, because it also holds the first two butterfly
levels, which read and write its two macros (runs record Layout of
release 2.0). The room comes from the gaps between the pairs, which are
5 um, so the column is no taller.
Every macro keeps a halo of 10 um, and soft blockages
30 um deep keep the channel mouths free for routing. Outside each mouth a
further soft blockage reaches 30 um past the halo and 30 um above and
below the channel, where the channel's routes fan out along the column. The north pins sit on
Metal2 and the west pins on Metal3, below the west column. Signals route
on Metal1 to Metal5.

The west column keeps its four pairs and its height, so the south band
takes all of the added height (it was about 715 um in release 2.0) and
holds the added butterfly level and the longer register delay lines.
Every pin keeps its side and order. The north pins are spread over the
wider edge, and the west pins over the taller south band. On release
4.0's core the supply taps stand at x = 115.32, 415.32, 815.32, 1,115.32
and 1,515.32 um for ``VDD`` and 265.32, 665.32, 965.32, 1,265.32 and
1,665.32 um for ``VSS`` (release 3.2 had its fifth ``VDD`` tap at
1,415.32 um).

Spare cells
-----------

Spare gates and flops stand in the base layers over the whole
standard-cell area, so that a logic fix after the base layers are made
can be wired to spares a short way off in the metal layers alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Count
     - Area
   * - full
     - two inverters, two 2-input NANDs, two 2-input NORs, a 2-input AND
       and OR, an XOR and an XNOR, a 2-to-1 multiplexer, an AND-OR-invert
       (``a21oi``) and an OR-AND-invert (``o21ai``), a 3-input NAND, a 4x
       buffer, two scan flops (``sdfrbpq_1``), two antenna diodes, a
       tie-high and a tie-low cell
     - 21 cells
     - 299.4 um2
   * - small
     - two inverters, a NAND, a NOR, a multiplexer, a 4x buffer, a scan
       flop, an antenna diode, a tie-high and a tie-low cell
     - 10 cells
     - 141.5 um2

Every standard cell must lie within 240 um of wire, measured rectilinear,
of a spare inverter, NAND, NOR, multiplexer and flop, and the floorplan
check fails on any cell farther away. The groups stand about 220 um apart
(below), so a cell is at most 104 + 107 = 211 um from the middle of the
nearest group. A full group's cells fill about 42 um of each of two rows,
so a spare of a given kind may stand up to 21 um from the group's middle,
and legalization moves a group by a few microns, which gives 240 um. The
weakest spare sets the bound on that distance. A 1x inverter reaches the
0.5 ns transition limit at 79 fF at the slow corner, and a fix wire out
to a cell 240 um away and back, at about 0.14 fF a micron, takes about
67 fF, which leaves room for two or three pins.

Full groups stand in the open rows of the centre column and the south
band, one in each tile of a grid of 8 by 11 tiles over the core (208.26
by 214.77 um). A group stands at the middle of its tile's open rows, so
it reaches the tile's corners within 104 + 107 = 211 um. Where the first
placement filled a tile's open rows beyond 60%, which is the placement
density that the placer aims at, the tile is split across its longer
side and holds two groups, so that the groups are denser where the logic
is dense. The west and east columns leave only their channels, so each
channel between two macros, and the north strip above each column, holds
a small group about every 220 um along its centre line: three in each of
the west column's four channels and its north strip, two in each of the
history banks' two channels and their north strip, and one beside the
weight macro's west edge. One more small group stands in the north strip
midway between each two neighbouring north interfaces' pins (``out_*``,
``wd_*``, ``smp_ref_*`` and ``smp_beat_*``), between their port-register
blocks. On the centre
line a small group is 41 um from either pin edge of an 80 um pair
channel and 64 um in the delay pair's, clear of the rows next to the
pins where the capture registers stand. That is within 50 um of the pins
in the 80 um channels, which have no row farther away.

Release 4.0's placement holds 66 full and 25 small groups, 1,636 cells
of 23,297 um2, which is 0.58% of the core, and places at 52.7%. The
farthest cell from a spare is 215 um (inverter), 213 um (NAND), 211 um
(NOR), 215 um (multiplexer) and 204 um (flop). Release 3.1's layout held
68 full and 25 small groups, 1,678 cells, and its farthest cell was
223 um from an inverter.

Every input of a spare gate is tied to its group's tie-low cell, and
every output is left open. The gates and ties are marked dont_touch, so
no repair resizes or removes them. The tie-high cell is left for a fix
that needs a constant one. A spare flop is a scan flop of the kind that
synthesis maps to. Its clock is the ungated ``clk`` net, so the tree
builder gives it a leaf of the ungated tree, its reset is the core reset
that the ungated registers take, its data input is its own output, and
it is stitched into one of the eight chains. It therefore holds its reset
value in every mode, is tested by scan and adds no unconstrained
endpoint, and a fix rewires only its data input and output, because a
metal-only fix can add no buffer to a full clock, reset or scan enable
net. The spare flops are not marked dont_touch, since the tree builder
will not clock a fixed sink, and the repair may size them. The diodes
give a metal-only fix a way to mend an antenna on a long new wire.

Each spare's name starts with ``spare_x``\ *X*\ ``y``\ *Y*, where *X*
and *Y* are its group's planned place in whole microns, followed by the
cell and its index (``spare_x0402y2155_mux2_1_0``). The groups are made by
a flow stage after the first global placement, before the chains are
stitched and the tree is built. The stage finds the macro columns, their
channels and the open rows from the database. The groups hold their
places through the timing-driven placement and are legalized with the
other cells.

Power
-----

Power is judged over the workload run's full-duty stream window, on the
final netlist with its extracted parasitics, at the typical corner. The
bound is 111.0 mW at 150 MHz and 100.0 mW at 135 MHz, at least 10% below
release 3.2's 123.55 and 111.24 mW. Release 4.0 keeps release 3.2's
function, cycle for cycle at every port, and takes the power down with
the measures below.

Where release 3.2's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The classes are the sign-off run's own figures. The units come from its
per-instance report, with every flattened cell given to the unit of the
nearest named cell that it drives (``flow/power_split.py``, runs record
Power recovery).

.. list-table::
   :header-rows: 1

   * - Class
     - 150 MHz (mW)
     - 135 MHz (mW)
   * - clock network
     - 17.53
     - 15.79
   * - sequential
     - 54.38
     - 48.97
   * - combinational
     - 17.59
     - 15.84
   * - macro
     - 34.04
     - 30.64
   * - leakage
     - 0.02
     - 0.02
   * - internal
     - 98.94
     - 89.08
   * - switching
     - 24.60
     - 22.15
   * - total
     - 123.55
     - 111.24

The flops draw 44% of the total, and the register delay lines of the
engine alone 18.7 mW of it at 150 MHz. Their 2,016 flops shift in every
engine cycle with noise-like data: 9.29 mW in the 32-sample line of level
2, 4.67 mW in the 16-sample line, 2.36, 1.20, 0.61 and 0.31 mW in the
lines of 8, 4, 2 and 1 samples. The wrappers' capture registers draw
4.48 mW and their self-test retiming registers 1.43 mW, although most of
them hold the same value from one cycle to the next. The clock tree
draws about 2.1 uW for each of the 8,286 register clock pins that it
drives. The two engine delay macros draw 9.1 mW each, one write and one
read in every engine cycle (33.4 and 26.0 pJ at the kit's typical
figures), which no measure here reduces. The twiddle multipliers of
levels 1, 3 and 5 draw about 5 mW a level, with 2.2 mW of it in their
operand and product registers.

Measures
~~~~~~~~

Each measure is estimated from that breakdown and the kit's Liberty
(about 0.011 pJ a clock edge of the scan flop, 30.8 um2 for a clock
gate), and its own cells from synthesis. They are taken in order of
saving against added area, because the die-area bound leaves about
30,000 um2 for all of them.

.. list-table::
   :header-rows: 1

   * - Measure
     - Added area (um2)
     - Estimated saving at 150 MHz (mW)
     - mW a 1,000 um2
     - Taken
   * - wrapper capture and retiming gates, port enables
     - 3,300
     - 5.7
     - 1.7
     - yes
   * - delay line of 32 samples
     - 12,500
     - 8.5 (and about 2 in the tree)
     - 0.8
     - yes
   * - delay line of 16 samples
     - 6,000
     - 3.9 (1)
     - 0.8
     - yes
   * - delay line of 8 samples
     - 2,500
     - 1.7 (0.5)
     - 0.9
     - yes
   * - delay line of 4 samples
     - 1,200
     - 0.5
     - 0.4
     - no
   * - trivial twiddle bypass
     - 9,000 or more
     - 2.5 to 3.5
     - 0.3
     - no
   * - sizing recovery on the routed database
     - none (it removes area)
     - 1 to 2
     -
     - yes

The delay lines of 2 and 1 samples would save nothing, since their one
row is written in every cycle. The trivial-twiddle bypass must hold all
three products' operand registers to stop their multipliers from
toggling, so the sample needs a register path of its own to the output
register (at least 32 flops, a clock gate and 32 multiplexers a level,
with the twiddle table's register zeroed or held). With the delay lines
and wrappers, that takes the derived die past the 4,400,000 um2 bound,
and it saves the least for its area, so it is not taken. The 4-sample
line is left for the same reason.

Delay lines
~~~~~~~~~~~

The register delay lines of 32, 16 and 8 samples are circular buffers. A
line of *L* samples holds *L* - 1 rows of 32 bits and an output register,
so it keeps its *L* x 32 flops and adds a pointer of 5, 4 or 3 bits. Each
row stands behind a clock gate of its own, whose scan enable is
``scan_en``, so scan shift clocks every row. The pointer counts from 0
to *L* - 2 on the engine's clock and is reset by ``rst_n``, and one row is
written in each engine cycle. In the same cycle the output register loads
the row being overwritten, which is the oldest one, so the line's delay
and the engine's latency are unchanged. One decode of the pointer opens
the row gates and selects the row for a one-hot AND-OR read. Only one
row, the output register and the pointer are then clocked in a cycle.
The rows are not reset, as the shift registers were not, so for *L*
cycles after a core reset the line gives stale samples that no valid
output uses.

Assertions check that exactly one row gate is open in every cycle, and
that the output equals the input of *L* engine cycles before (case
equality, so that a four-state simulator passes the unknown samples of
the first passes). Both start *L* + 1 cycles after reset or after
``scan_en`` falls, because shift loads every row and the pointer, which
may then point past the last row for a cycle.

Memory wrappers
~~~~~~~~~~~~~~~

A port's ``DOUT`` changes only at the macro edge that takes a read
(``MEN`` and ``REN`` high, self-test reads and write-through included),
and the capture register loads one edge later. Each port's capture
registers therefore stand behind one clock gate, enabled by a register
that holds the port's read request of the cycle before: ``read_men`` or
the retimed self-test read of port B for ``read_capture``, and the
self-test read of port A for ``port_a_capture``, which normal operation
never reads. These enable registers have no reset, so a read cut short
by a core reset is still captured. The self-test controller changes its
command only at an edge that follows a cycle with ``bist_mode`` high, so
the retiming registers stand behind a gate enabled by ``bist_mode``
registered once, which also passes the last command after ``bist_mode``
falls. Core reset still clears them. Every wrapper gate takes
``test_mode`` on its scan enable, so that shift and the capture of the
test bypass clock in every cycle. No enable multiplexer is used, and the
capture registers keep the test bypass multiplexer as their only logic.

``WEN`` and ``REN`` of every functional port follow that port's ``MEN``
register, and the self-test pins follow the port's own self-test
``MEN``, so an idle port draws nothing in its cycle. The macro clocks
and their advance are unchanged.

The weight wrapper's registers ahead of the functional pins have no
reset, so a core reset never changes the macro's pins between clock
edges. A write takes ``A_ADDR`` and ``A_DIN`` from ``pnc_regs``' copy of
the request, which no reset changes, selected by the registered write
flag, so a write started as the reset falls can only write the request's
own data to its own address, and the request is written again after the
reset. The registered write data serves only the test bypass and
``OBSERVE``.

Assertions check that a port's ``DOUT`` never changes while its capture
gate is closed, that the retiming gate is open in the cycle after
``bist_mode`` is high, and that the command never changes while it is
closed. ``test_mode`` opens every gate, and the assertions take it into
account.

Sizing recovery
~~~~~~~~~~~~~~~

After fill, the routed database goes through a power recovery step
before the first repair round (stage ``6_3_recover``). Cells on paths
with setup margin are downsized in the mission mode on the fill stage's
extracted parasitics, down to 0.23 ns of setup at the slow corner at
150 MHz, while the 0.1 ns hold margin is kept, and the step is judged
against 0.2 ns once the resized cells' nets are routed again. The margin
covers the 0.04 ns by which sign-off read release 3.2's setup below the
flow's extraction, the hold cells of the later rounds and a cushion, and
the 0.03 ns above it covers the new routes. The clock
network, clock gates, spare cells, ties, antenna diodes and cells marked
dont_touch are left alone, and only the nets of resized cells are routed
again. The self-test and scan shift modes are timed before and after,
and the step fails if any mode's setup ends below its bound or its hold
below zero (the later repair rounds take their hold to its margin), or if
a new transition, capacitance or fanout violation appears.

Clock gates
~~~~~~~~~~~

The placement leaves clock nets out, so a clock gate stands where its
enable net draws it, up to 1.5 mm from its registers on release 3.1's
placement. After the timing-driven placement every gate is moved to the
centre of the registers that it clocks and legalized with the other
cells, so that each gated branch of the tree is short. The placement
report gives each gate's distance from its sinks
(``4_place_gates.txt``). The tree's own power is the sign-off run's
clock network figure, given above for release 3.2 and in the runs
record for release 4.0.

Power grid
----------

The core ring is on TopMetal1 (east and west, 10 um) and TopMetal2 (north
and south). TopMetal1 straps of 20 um run north to south at a pitch of
100 um for each rail, TopMetal2 straps of 10 um run east to west at
200 um, and Metal5 straps of 2 um at a pitch of 20 um cross every macro
and join its Metal4 supply pins, leaving 75% of the Metal5 tracks over it
to signals. The Metal1 rails join TopMetal1 through via stacks, except
within 30 um of the inner edge of each macro column. There the routes to
and from the channel mouths turn, and a stack of four cuts under a strap
takes Metal2 to Metal5 tracks in every row, so the rails there join the
next strap of their net instead. Five taps
a rail leave the ring's south side on TopMetal2, each under a TopMetal1
strap of its own net.

The grid is sized on the peak load, the workload run's full-duty stream
window, at 1.25 times. The first complete layout at 256 points drew
120.6 mW over that window, against 75.5 mW for the memory self-test, so
the workload sizes the grid. Its busiest tap carried 1.13 times a fifth
of its rail's current. A tap therefore carries 121 mW times 1.25 at 1.2 V
over five taps, times 1.15, or 29 mA. At 70% of TopMetal2's 16 mA/um that
needs 2.6 um, so the taps are 3 um wide, and the via arrays under them
grow with them. At that load every other layer and cut of the grid stays
under 34% of its limit (the Metal1 rails) and the straps and their via
arrays under 11%, so their widths and pitches stay. The drop was 14.7 and
16.8 mV at 1.25 times, within 24 mV (2% of 1.2 V). The measurements are
in the runs record Power grid at the peak load, with releases 1.2 and
2.0 measured on the same window.

Clock tree
----------

``clk`` enters on the west edge and is carried to a root buffer at the
centre of the core. The flow puts an entry buffer for that trunk at the
port, and the tree builder buffers the port's net again: two of its
buffers drive the way in from the port, and the entry buffer comes to
stand beside the root. Below the root the tree is built in leaves of at
most eight sinks with a skew limit of 100 ps.

The builder prices clock wire by layer. The platform's figures put three
to six times the resistance on it that the flow's extraction gives the
routed clock nets (0.44 ohm and 0.10 to 0.14 fF a micron on Metal2 to
Metal5), so a tree balanced on them spread over 174 ps once routed. The
builder now takes the extracted figures of each layer, fitted to the
routed clock nets of the first layout at 6.667 ns (runs record Clock tree
at 150 MHz), and the nets above the leaves are balanced on them. It still
prices the leaf nets by the data wire figure, which no clock setting
reaches. The routed aim is 150 ps at the slow corner (Timing budget). On
the release layout the register sinks spread over 217 ps at the slow
corner and 141 ps at the typical one on sign-off's parasitics, because
the builder's own tree already held 166 ps against its limit, with nine
levels, and the sinks at the north end, whose leaves it priced too slow,
arrive about 100 ps early (runs record Layout of release 3.0). Release
2.0's layout, with the same cause on a die 75.6 um shorter, read 194 and
148 ps. The aim is not met, the skew takes 3.3% of the period, and the
project's clock check allows 300 ps. Hold is repaired on the routed
database in every mode (``func``, ``bist`` and ``shift``) up to the same
margin of 0.1 ns on the flow's extraction, with 1,442 hold cells in all.

Until the tree is built, the macro clock pins carry its planned advance
as an ideal latency of -0.85 ns, so that placement times and places the
read captures as they will be clocked.

The macro clock pins are taken off the clock before the
tree is built and fed afterwards through three buffers each, 0.85 ns ahead of
the register sinks' mean arrival at the slow corner. The first buffer
stands beside the driver of the tree net that it taps, so the register
tree carries only a short stub, a repeater stands halfway along the trunk,
which holds it to the clock transition limit, and the last buffer stands
at the macro's clock pins. The advance gives the macro read path more time and leaves the
macro input hold (up to 1.07 ns at the slow corner) to the channel
registers' clock-to-output and a few hundred hold cells (runs
macro_clock_advance, outline_at_rtl_freeze and macro_clock_feed). ``reg_clk`` drives
only the register port's handshake and holding registers. The constraints
are read again after the tree is built, so that the port budgets count
from the mean clock arrival.

Transition limits
-----------------

The constraints hold every data net to a transition of 0.5 ns and every
clock net to 0.25 ns, at each corner, so the slow corner binds. The
kit's own limit of 2.51 ns is the end of its tables and says nothing of
timing. At the slow corner a scan flop's setup time grows from 0.32 ns at
a sharp edge to 0.49 ns at 0.52 ns of transition on its D pin and
0.61 ns at 1.26 ns (``sg13g2_sdfrbpq_1``), and the gate that a slow edge
drives is slowed by about as much again. At 0.5 ns, the tables' second
point, an edge costs a flop at most 0.17 ns of setup. The clock limit
follows from the 150 ps that sign-off allows on register clock pins at
the typical corner: the tree's transitions at the slow corner are about
1.6 times those at the typical one, and the macro clock feeds, the
longest clock wires, are the nets that reach it.

Placement and the tree repair to 80% of each limit, because routes come
out longer than their estimates. The nets are repaired again on the
global routes, and on the routed database in every mode with 10% in hand,
since sign-off's extraction read transitions up to 8% above the flow's.
The test ports (``test_mode``, ``scan_en`` and ``bist_mode``) are held by
case analysis in each mode, but their nets switch on the tester, so the
electrical repair lifts that case analysis. Capacitance is left to the
kit's limits on each output pin, which no net reaches before its
transition limit. The limits are the sign-off command's too
(``max_slew_ns``), which reads transitions on its own extraction.

Timing budget
-------------

``clk`` runs at 150 MHz (6.667 ns) in ``func`` and ``bist``, three times
the 50 MSa/s sample rate, and at 25 MHz in ``shift``. ``reg_clk`` runs at
50 MHz. Setup is timed at the slow corner (1.08 V, 125 C) with 5% derates
on cells and nets, early and late, and with an uncertainty of 3% of each
period (0.200 ns on ``clk``). Hold is timed at every corner with 50 ps of
uncertainty.

The neighbours' delays do not shrink with this block's clock, so the
port budgets keep their figures in ns, and the block's own share of the
period falls by 0.740 ns at every core port against the 135 MHz grade:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Block's share
     - Share less uncertainty
   * - ``smp_*`` in
     - 2.96 ns
     - 3.707 ns
     - 3.507 ns
   * - ``wd_delay``, ``wd_valid`` in, ``wd_ready`` out
     - 3.70 ns
     - 2.967 ns
     - 2.767 ns
   * - ``out_ready`` in, ``out_*`` out
     - 3.33 ns
     - 3.337 ns
     - 3.137 ns
   * - resets and test ports on ``clk``
     - 40% of the period, 2.667 ns
     - 4.000 ns
     - 3.800 ns
   * - ``rp_*`` on ``reg_clk``
     - 9 ns
     - 11 ns
     - 10.4 ns

Every port is registered beside its pin, so a port path holds at most
one gate and the wire to the pin. The tightest is ``wd_valid`` into the
``wd_ready`` register, where the hold-off flag's next state also enters
the gate. ``wd_valid`` therefore enters at the last gate before the
register.

A register-to-register stage has 6.667 ns less 0.200 ns of uncertainty,
0.3 ns of placed margin, 0.5 ns of clock-to-output, 0.35 ns of setup of a
scan flop, 0.2 ns of skew and 0.25 ns of derate, which leaves about
4.9 ns of cell and wire delay at the slow corner. The twiddle and
weighting products, the butterflies, the CORDIC iteration pairs, the
rotator's start angle and the sweep step's product were the stages over
that budget (runs record Timing budget of the 150 MHz grade). No stage
was added, so every unit keeps its latency, and the schedule, the delay
lines and the latency count stand as given above. Each CORDIC stage
register carries three copies of the bit that turns the stage's first
iteration, one each for x, y and z, since that bit alone drove 48
selects. The weighting writes each rounding sum straight from its byte
products and adds the high and low words in its third stage, ahead of
the saturation. The butterflies take their combine and swap selects from
registers loaded a cycle ahead. The twiddle products, the rotator's start
angle and the sweep step's product keep their structure and meet the
aim once placed (runs record Layout of release 2.0).

At 256 points the engine's paths keep their depth, because the eighth
level repeats a butterfly and each larger twiddle table is read into a
register. Placed at the derived outline, the design holds a setup worst
slack of +0.71 ns at the slow corner with scan flops, clock gates, OCV
and uncertainty in, against the aim of +0.3 ns. The worst paths are
spread over the level 5 butterfly, the weighting, the twiddle products
and the CORDIC stages, and no RTL change was made for them.

The macros give read data 5.1 to 5.3 ns after their clock at the slow
corner (5.57 ns with the late derate). Their clock pins are fed 0.85 ns
ahead of the register sinks' mean arrival, so a read capture register
within 50 um of the pins keeps about 6.667 - (5.57 - 0.85) - 0.35 setup -
0.2 uncertainty - 0.3 of wire and buffer, about +1.3 ns. The registered
macro inputs have about 6.667 - 0.85 - 0.5 - 0.2, about 5.1 ns, before
the advanced edge. Their hold of up to 1.07 ns (``DIN``) and 0.92 ns
(``ADDR``) at the slow corner needs the data to change no earlier than
1.07 - 0.85, about 0.22 ns, after the register sinks' edge, which the
channel registers' clock-to-output of 0.35 to 0.5 ns gives. The advance
therefore stays at 0.85 ns, and the project's clock check holds it between
0.6 and 1.0 ns. The macros' shortest clock pulse of 0.4 ns lies far inside
either phase of 3.333 ns.

Each crossing between ``reg_clk`` and ``clk`` is bounded by one core
period, 6.667 ns. The handshake is four-phase, so it does not depend on
the ratio of the clocks. A first synchronizer stage has about
6.667 - 0.5 - 0.35, about 5.8 ns, to settle before the second samples
it. After a register port reset the request stays low for at least two
``reg_clk`` cycles, 40 ns or six core cycles, so the core's two-flop
synchronizer always sees it fall. The qualified data are held from the
taken request until its acknowledge, and the core copies them at least
two core cycles after they were last changed.

The routed skew of the register sinks is aimed at 150 ps at the slow
corner, 2.25% of the period, which leaves 50 ps of the stage budget's
0.2 ns for the spread between the flow's extraction and sign-off's. The
project's clock check keeps its limit of 300 ps.

The grid is judged at the peak load, the workload's full-duty stream
window, and not over the whole workload run, whose weight writes leave the
engine idle about half the time. Scaled from release 1.2's run average
(58.46 mW at 135 MHz, about 65 mW at 150 MHz), the grid looked ample,
but on the window release 2.0 draws 110.6 mW and the first 256-point
layout 120.6 mW, so the taps are sized on the measured peak (Power grid).
The memory self-test accesses all 13 macros in every cycle, about 420 pJ
a cycle at the kit's typical access energies (37.7 pJ for a 256x32
access, 20.3 pJ for a 256x16 one), or about 63 mW of macro power at
150 MHz, much of it in the history banks, the output reorder and the
ring, which lie farthest from the taps. It drew 75.4 mW in all, below the
workload's window, and drop and current are also run at 1.25 times its
activity.

No stage was added, so the latency stays within the bound of its table
(Latency), which is 7.7 us at 150 MHz.

The outline is derived from the placed 256-point design (Floorplan), so
the allowance of 3% more cell area that release 2.0 had in its kept
outline no longer applies.

Speed grades
~~~~~~~~~~~~

The layout is built and repaired at 150 MHz, and the same database,
netlist, parasitics and GDS are signed off again at 135 MHz (7.407 ns),
the requirements' own grade at 45 MSa/s. At 135 MHz ``clk`` in ``func``
and ``bist`` carries 3% setup uncertainty (0.222 ns) and 50 ps for hold,
``reg_clk`` stays at 50 MHz and ``shift`` at 25 MHz, the port budgets
keep their figures in ns, the resets and test ports take 40% of the
period (2.963 ns), and each crossing is bounded by one core period
(7.407 ns). No 135 MHz constraint is harder than its 150 MHz one but the
setup uncertainty, which grows by 0.022 ns against 0.740 ns of period, so
setup slack at 135 MHz is expected near the 150 MHz figure plus 0.72 ns,
and hold, which depends on neither, equal to it. Power over the
workload's full-duty window scales with the clock, about 109 mW at
135 MHz against 121 mW at 150 MHz, so the grid sized for 150 MHz keeps
more margin at 135 MHz. The self-test drop is analysed at 150 MHz, the
larger load.
