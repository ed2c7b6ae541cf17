Interface of the phase-noise compensator
========================================

The block ``pnc`` takes reference-interferometer and beat samples at
50 MSa/s, one every three cycles of the 150 MHz core clock ``clk``, and
returns the compensated and deskewed beat signal as a 16-bit I/Q
valid/ready stream. Software loads parameters and the 256 deskew weights
through a request/acknowledge register port on its own 50 MHz clock
``reg_clk``. This document gives everything that is seen at the ports and
registers. The arithmetic and the schedule behind it are in the
specification (Phase-noise compensator specification).

Ports
-----

Every input is sampled, and every output is driven, by a register next to
its pin. All buses are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``out_i``, ``out_q``
     - out
     - 16, 16
     - clk
     - north
     - compensated sample, I and Q
   * - ``out_valid``
     - out
     - 1
     - clk
     - north
     - ``out_i``/``out_q`` hold a sample
   * - ``out_ready``
     - in
     - 1
     - clk
     - north
     - the sink takes the sample in a cycle with ``out_valid`` high
   * - ``wd_delay``
     - in
     - 24
     - clk
     - north
     - window delay, unsigned, 10 integer and 14 fraction bits, in samples
   * - ``wd_valid``, ``wd_ready``
     - in, out
     - 1, 1
     - clk
     - north
     - window delay handshake
   * - ``smp_ref_i``, ``smp_ref_q``
     - in
     - 12, 12
     - clk
     - north
     - reference-interferometer sample
   * - ``smp_beat_i``, ``smp_beat_q``
     - in
     - 12, 12
     - clk
     - north
     - beat sample
   * - ``smp_valid``
     - in
     - 1
     - clk
     - north
     - both sample pairs are valid, one cycle in three
   * - ``rp_req``
     - in
     - 1
     - reg_clk
     - west
     - register request, four-phase
   * - ``rp_write``
     - in
     - 1
     - reg_clk
     - west
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 10
     - reg_clk
     - west
     - word address
   * - ``rp_wdata``
     - in
     - 32
     - reg_clk
     - west
     - write data
   * - ``rp_ack``
     - out
     - 1
     - reg_clk
     - west
     - register acknowledge, four-phase
   * - ``rp_rdata``
     - out
     - 32
     - reg_clk
     - west
     - read data, valid while ``rp_ack`` is high after a read
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 150 MHz; also the scan shift clock (25 MHz) in test
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - scan test: ``reg_clk`` domain on ``clk``, reset synchronizers
       bypassed, macros disabled and bypassed
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - west
     - scan chains; ``scan_out`` reads 0 until the chains are stitched
   * - ``bist_mode``
     - in
     - 1
     - static
     - west
     - memory self-test after reset
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - clk
     - west
     - self-test finished, and its result

The north edge holds, from west to east, the output, window delay,
reference and beat interfaces, with the I and Q bits of each sample
interface alternating (``out_i[0]``, ``out_q[0]``, ``out_i[1]``, ...).
``out_valid`` and ``out_ready`` stand at the east end of the output group,
``wd_valid`` and ``wd_ready`` at the east end of theirs, and ``smp_valid``
between the reference and beat groups.

Sample input
------------

``smp_valid`` must be high on exactly one cycle in three. A sample is
taken on each such cycle unless the core is in reset, ``bist_mode`` is
high or the queue below is full. The first sample after reset may come at
any time. Every later one must follow the previous taken sample by exactly
three cycles. Any other spacing sets the sticky ``CADENCE`` status bit,
and the deskew restarts as described under Stream restart.

A sample enters the phase path a multiple of three cycles after the
previous one, or 12 or more cycles after it, and waits for that slot in a
queue of two. A sample that comes while two wait and no slot opens is
ignored, as in reset. Every sample taken is processed exactly.

Window delay
------------

A window delay is transferred in a cycle in which ``wd_valid`` and
``wd_ready`` are both high. ``wd_ready`` is low while the core is in
reset, after a core reset until 256 samples have been taken, and from a
transfer until the delay has been applied, which is at the next sample
taken. It rises again in the cycle after the one in which that sample's
``smp_valid`` is high. It is high at all other times, so a delay offered
between two samples is taken at once.

After a core reset the carrier loop settles over the first samples, so
``wd_ready`` stays low until sample 255 (the 256th) has been taken. When
sample 255's ``smp_valid`` is high in cycle *c*, ``wd_ready`` first rises
in cycle *c* + 2, unless ``bist_mode`` is high. A delay offered earlier
waits, is transferred then, and applies from sample 256 when that sample
comes at the nominal spacing. Sample 256 starts a new chirp in any case,
with the delay transferred before it or else with the current one (4.0
after reset). The hold-off ends once per core reset. A register port
reset, a cadence error and the self-test do not start it again.
Release 1.1 had no hold-off, so with it the range processor had to wait
256 samples after the start before sending the first window delay.

A delay transferred in cycle *t* applies to every beat sample taken in a
cycle after *t*, until the next delay applies. A sample taken in the same
cycle as the transfer still uses the old delay. Delays below 4.0 are
applied as 4.0, and above 1,019.0 as 1,019.0, and either sets the sticky
``CLAMP`` status bit. A delay above 1,019.0 also sets ``CLAMP_HIGH`` in
the same cycle. After a core reset the delay is 4.0 until the first
transfer.

Output stream
-------------

A sample is transferred in a cycle in which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` stays high, and the sample
unchanged, until it is transferred. The stream carries 192 samples a block
in order, as the specification describes, and ``out_valid`` may fall
between samples. ``out_valid`` is low while the core is in reset.

The output holds two banks of 256 words. A block whose inverse transform
starts writing while both banks still hold samples that have not been
transferred is dropped whole, and the sticky ``OVERFLOW`` status bit is
set. Otherwise no block is lost, however long ``out_ready`` stays low.
Every block that is output is whole and in order.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

1. The host drives ``rp_addr``, ``rp_write`` and ``rp_wdata`` and raises
   ``rp_req``. It holds all four until ``rp_ack`` is high.
2. The block performs the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid from the first cycle in which ``rp_ack`` is high
   until ``rp_ack`` falls.
3. The host lowers ``rp_req``. It may change the other inputs from then on.
4. The block lowers ``rp_ack``. The host may raise ``rp_req`` again in any
   cycle after it sees ``rp_ack`` low.

At the rated clocks (``clk`` 6.667 or 7.407 ns, ``reg_clk`` 20 ns) and
with ``test_mode`` low, ``rp_ack`` rises at most 5 ``reg_clk`` cycles plus
4 ``clk`` cycles after ``rp_req`` rises, or after the port takes the
request following a reset (Resets), whichever is later. A weight access
takes at most 260 ``clk`` cycles more, of which up to 256 are spent
waiting while the engine reads weights.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words. Reserved bits read as 0 and ignore writes.
Addresses 0x00C to 0x0FF and 0x200 to 0x3FF are reserved, read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E_4303
     - block identifier of the 256-point part with ``CLAMP_HIGH``
       (releases 3.2 and 4.0; releases 3.0 and 3.1 read 0x504E_4302 and
       have ``STATUS`` bit 5 reserved, and the 128-point part of releases
       1.0 to 2.0 reads 0x504E_4301); the same RTL built at 128 points
       reads 0x504E_4301 and has ``CLAMP_HIGH``
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``DESKEW_EN``: weighting on; when 0 the spectrum passes with
       unit weight
   * - 0x002
     - ``REF_FREQ``
     - RW
     - 0
     - bits 23:0, nominal reference beat, in turns per sample times 2^24
   * - 0x003
     - ``SCALE``
     - RW
     - 0x0000_00FF
     - bits 7:0 halve the forward transform at levels 0 to 7, bits 15:8 the
       inverse transform
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``CADENCE``, bit 1 ``CLAMP``, bit 2 ``OVERFLOW``, bit 5
       ``CLAMP_HIGH`` (sticky, a write of 1 clears), bit 3
       ``BIST_DONE``, bit 4 ``BIST_FAIL``
   * - 0x005
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 12:0, one fail bit a macro, in the order of the memory table
       of the specification
   * - 0x006
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples taken since reset, modulo 2^32; it wraps and is not the
       status of the window delay hold-off, which ``wd_ready`` shows
   * - 0x007
     - ``DELAY``
     - RO
     - 0x01_0000
     - window delay now applied (after clamping)
   * - 0x008
     - ``CARRIER``
     - RO
     - 0
     - bits 23:0, carrier step estimate, in turns per sample times 2^24
   * - 0x009
     - ``BLOCK_COUNT``
     - RO
     - 0
     - blocks output since reset, counted when the block's last sample is
       transferred, modulo 2^32
   * - 0x00A
     - ``OBSERVE``
     - RO
     - 0
     - bits 12:0, the macro input observe registers, in the bit order of
       ``BIST_RESULT``; a bit changes only with an access of its macro or
       a self-test
   * - 0x00B
     - ``LENGTH``
     - RO
     - 0x0000_0008
     - bits 3:0 ``LOG2_LEN``, the base-2 logarithm of the transform
       length (8 for 256 points)
   * - 0x100 to 0x1FF
     - ``WEIGHT[m]``
     - RW
     - none
     - weight of bin *m*: bits 31:16 real, bits 15:0 imaginary, 16384
       for 1.0; all 256 bins are in use, and the weights have no reset.
       At 128 points the engine uses bins 0 to 127, and ``WEIGHT[128]``
       to ``WEIGHT[255]`` are read and written like the others

Every access is idempotent: a read has no side effect, and a write of
the same value twice leaves the same state as one write. The sticky
``STATUS`` bits (0, 1, 2 and 5) are set by events in the core. A write of
1 to a set bit clears it and leaves the others, and an event in the same
cycle as the clearing write wins. Only a core reset clears them, and a
register port reset leaves them as they are.

Clamp status
~~~~~~~~~~~~

``CLAMP`` is set by a delay clamped at either bound, and ``CLAMP_HIGH``
only by one clamped at 1,019.0, in the same cycle as ``CLAMP``. The two
bits point to different faults in the range processor.

.. list-table::
   :header-rows: 1

   * - ``CLAMP``
     - ``CLAMP_HIGH``
     - Delays clamped since both bits were last cleared
     - Points to
   * - 0
     - 0
     - none
     -
   * - 1
     - 0
     - only delays below 4.0
     - a window that starts too early
   * - 1
     - 1
     - at least one delay above 1,019.0, and possibly delays below 4.0
     - a target beyond the history

Software should clear the two bits together, with a write of 0x22,
because a bit cleared alone leaves the other one holding events from
before. With both bits set, delays below 4.0 may have come as well.
They show only after the next clear, as ``CLAMP`` set without
``CLAMP_HIGH``. On a part whose ``ID`` reads 0x504E_4302, bit 5 reads 0 and ``CLAMP`` alone
cannot tell the bounds apart.

Weight accesses
~~~~~~~~~~~~~~~

The weights are held in a single-port memory that the transform engine
reads during every forward pass. An access from the register port waits
for a cycle in which the engine does not read, and is then performed in
one cycle. A weight written during a forward pass is used by that pass for
the bins that follow the write, and by every later pass. The order between
a weight write and the engine's read of the same bin within one pass is
free. Weights are not initialized by reset. ``DESKEW_EN`` must be set only
after all 256 have been written.

While ``bist_mode`` is high, a weight access is acknowledged without
effect, and a read returns 0.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain.

A core reset (``rst_n`` low) clears the data path, every register except
the weights, the self-test controller and the history of samples. While it
lasts, ``out_valid`` and ``wd_ready`` are low, samples are ignored and no
register access is taken. ``rp_ack`` changes only on ``reg_clk`` edges,
and is low from the third rising edge of ``reg_clk`` after ``rst_n`` falls
(at once in test mode). An access is complete when ``rp_ack`` rises. One
whose ``rp_ack`` rose before ``rst_n`` fell took effect before the reset,
which then clears it like any other register. No acknowledge of an access
from before the reset rises after ``rst_n`` falls: a request that was not
acknowledged by then is taken again once the core leaves reset, if it is
still held on ``rp_req``, and completes. So is an acknowledged request
that the host still holds after ``rp_ack`` has fallen in the reset, which
then takes effect again after it. Because accesses are idempotent, the
repeated access is harmless. A sample whose ``smp_valid`` is high in the
cycle in which ``rst_n`` rises, or in the next one, is ignored, and every
later one is taken. The core leaves reset on the second ``clk`` edge after
``rst_n`` rises. A register request raised before the first ``reg_clk``
edge after that is held until that edge and then completes normally. The
first window delay is taken once 256 samples have been taken (Window
delay). A core reset starts that hold-off again, and only a core reset
does.

A register port reset (``reg_rst_n`` low) clears only the ``reg_clk``
handshake and ``rp_ack``. The request to the core is withdrawn. An access
that the core has already started is completed from the core's own copy
of address and data and is not acknowledged. After ``reg_rst_n`` rises,
the port takes a new request from its third ``reg_clk`` cycle on, so that
the core sees the request low in between. A request raised earlier is
held until then and completes normally. The data path is not affected.

Stream restart
--------------

After a cadence error, the block being collected is dropped. Blocks whose
forward transform has already started are completed and output. Samples
are then still taken by the phase path, which keeps its state, but are not
passed to the deskew until the transform engine is idle. The first sample
taken after that starts a new stream, exactly as after reset: its first
block has 64 zero samples of overlap. When the input stops, the last
blocks are completed in the same way. The engine is idle at most 1,800
cycles after the last sample of a stream.

Memory self-test
----------------

``bist_mode`` is held static for a whole self-test. With it high, the
self-test starts when the core leaves reset. It runs March C- on every
macro in parallel, first through port A and then through port B.
``bist_done`` rises 5,138 cycles after ``rst_n`` rises (5,136 in test
mode, where the reset synchronizer is bypassed) and stays high until the
next core reset, and ``bist_fail`` is high if any macro failed. A
self-test outside test mode leaves every weight at 0. ``BIST_RESULT``
gives one bit a macro. During the self-test, samples are ignored and
``out_valid`` and ``wd_ready`` stay low, and other registers may be read
and written as usual.

Test mode
---------

``test_mode`` is held static. With it high, the ``reg_clk`` domain is
clocked by ``clk``, both reset synchronizers are bypassed so that
``rst_n`` resets every register, every macro is disabled, and each macro's
capture register loads the macro's registered input data in place of its
read data. ``scan_en`` high shifts the eight scan chains from
``scan_in`` to ``scan_out`` on ``clk``.
