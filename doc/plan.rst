=========================
Rivulet-DAS specification
=========================

Rivulet-DAS turns the backscatter of one fiber into strain rate. The ADC delivers 12-bit I/Q samples at
80 MS/s, and a pulse marker opens each record of 4,096 samples (51.2 us). For every record the block sends
one frame of 1,024 channels of 16-bit strain rate to the link framer over AXI4-Stream. The interrogator
chip carries four copies, one per fiber. The block is one flat level, ``rivulet_das``, in IHP SG13G2, with
seven SRAM macros and four functional clocks.

What is seen at the ports and registers, the frame format, frame loss and the behaviour at resets are
specified in *Rivulet-DAS ports and registers*. The reference model is bit-exact with the RTL and follows
section Numerics to the bit.


Processing chain
================

The core runs at 120 MHz and takes one complex sample per cycle. A record is cut into segments of
SEG = 128 samples that overlap by a quarter, so each segment brings 96 new samples. Each segment gets a
128-point FFT along range, done as a 16-point pass, a twiddle multiply and an 8-point pass with a transpose
bank between the passes. From the 128 bins we keep the 32 around the programmed carrier bin ``k_c``, weight
them with a fixed taper and take a 32-point inverse FFT with the carrier at DC. That gives 32 baseband
samples at a quarter of the range rate. A CORDIC gives each sample's angle, the gauge stage differences it
against the channel ``G`` places back, and the unwrapper compares that gauge phase with the previous
pulse's and writes the strain rate.

Every unit has a fixed latency, and the chain never stalls. Latencies are counted from a unit's input start
to its output start.

.. list-table::
   :header-rows: 1
   :widths: 16 12 56 16

   * - Unit
     - Clock
     - Function
     - Latency (cycles)
   * - ``adc_capture``
     - clk_adc
     - pin registers, records, ring write, overrun
     - 2
   * - ``seg_reader``
     - clk_core
     - slot schedule, ring read in stride order, segment tag, ring clear, stop handshake
     - 4 (slot start to first beat)
   * - ``fft_pass16``
     - clk_core
     - 16-point radix-2\ :sup:`2` pass, single-path delay feedback
     - 23
   * - ``twiddle``
     - clk_core
     - W128 multiply
     - 4
   * - ``transpose``
     - clk_core
     - two single-port banks used in turn, band read order
     - 132
   * - ``fft_pass8``
     - clk_core
     - 8-point pass
     - 14
   * - ``band_select``
     - clk_core
     - 32 band bins in inverse-pass order, taper
     - 12
   * - ``ifft32``
     - clk_core
     - 32-point inverse pass, one beat every 4 cycles
     - 138
   * - ``cordic``
     - clk_core
     - vectoring CORDIC, 16-bit angle
     - 18
   * - ``gauge_diff``
     - clk_core
     - keep rule, 16-deep angle line, gauge difference
     - 2
   * - ``unwrapper``
     - clk_core
     - per-channel recursion, two state banks, frame history
     - 9
   * - ``out_writer``
     - clk_core
     - word pairing, frame admission, padding, output buffer write
     - 1
   * - ``axis_tx``
     - clk_out
     - output buffer read, AXI4-Stream port stage
     - 3 (pointer seen to port)
   * - ``apb_regs``
     - clk_apb, clk_core
     - APB4 slave, configuration transfer, status counters
     -
   * - ``rst_clk_ctrl``
     - all
     - clock muxes, reset sequencing, clock monitors, stop synchronizer
     -

Adding them up, output ``j`` of a segment leaves the CORDIC 345 + 4j cycles after its slot starts, and its
channel reaches the output buffer write port at 357 + 4j. The last kept output of a segment (j = 27) is
therefore written 465 cycles after its slot starts, which is 337 cycles after the slot ends.


Numerics
========

This section is the bit-exact definition. In it, ``>>>`` is an arithmetic shift, that is floor division by a
power of two, ``sat16`` clamps to [-32768, 32767] and ``wrap16`` keeps the low 16 bits as two's complement.

Samples and segments
--------------------

I and Q are 12-bit two's complement. A chain word is ``{Q[15:0], I[15:0]}`` with the imaginary part in the
upper half, and a sample enters the chain as ``x = {sample, 4'b0000}``, that is 16 times its value. Segment
``s`` (0 to 42) covers record samples ``96s + n`` for ``n`` = 0 to 127. Samples at record index 4,096 or
above read as zero, so the last segment ends 64 samples past the record.

The 128-point FFT
-----------------

The transform is split as ``n = 8 n1 + n2`` and ``k = k1 + 16 k2``::

   X[k1 + 16 k2] = sum over n2 of  W8^(n2 k2) W128^(n2 k1)  sum over n1 of  x[8 n1 + n2] W16^(n1 k1)

with the scaling below, which makes the result DFT/128.

A butterfly gives ``(a + b) >>> 1`` and ``(a - b) >>> 1`` on each component, with wide intermediates, so it
never saturates. ``-j v`` maps ``(re, im)`` to ``(im, -re)`` on the wide values before the add.

The forward twiddle ``W128^e`` (e = 0 to 127) has ``c = floor(16384 cos(2 pi e / 128) + 0.5)`` and
``s = floor(16384 sin(2 pi e / 128) + 0.5)``, and the product of ``a + jb`` is::

   re = sat16((a c + b s + 8192) >>> 14)
   im = sat16((b c - a s + 8192) >>> 14)

``W16^m`` is ``W128^(8m)`` and ``W8^m`` is ``W128^(16m)``. Every forward twiddle uses this formula, trivial
ones included, and ``e = 0`` passes a value through exactly.

The 16-point pass takes ``u[n1] = x[8 n1 + n2]`` in natural order of ``n1`` and runs four radix-2\ :sup:`2`
decimation-in-frequency stages:

1. Span 8: pairs ``(n, n + 8)`` for n = 0 to 7.
2. Span 4: in each half ``h`` (0 or 8), pairs ``(h + n, h + n + 4)`` for n = 0 to 3, with ``b = -j b`` in the
   half ``h = 8``. Then the element at ``n1 + 4r`` (n1, r = 0 to 3) is multiplied by
   ``W16^(n1 bitrev2(r))``.
3. Span 2: in each group ``4r`` to ``4r + 3``, pairs ``(4r + n, 4r + n + 2)`` for n = 0 and 1.
4. Span 1: pairs ``(4r, 4r + 1)`` plain and pairs ``(4r + 2, 4r + 3)`` with ``b = -j b``.

Output position ``q`` holds bin ``k1 = bitrev4(q)``, scaled DFT/16. The twiddle unit then multiplies column
``n2``, bin ``k1`` by ``W128^(n2 k1)`` (e = 0 to 105).

The 8-point pass takes ``y[n2]`` in natural order for each ``k1``:

1. Span 4: pairs ``(n, n + 4)`` for n = 0 to 3, then ``p[n + 4]`` is multiplied by ``W8^n``.
2. Span 2: in each half ``h`` (0 or 4), pairs ``(h + n, h + n + 2)`` for n = 0 and 1.
3. Span 1: pairs ``(h, h + 1)`` plain and pairs ``(h + 2, h + 3)`` with ``b = -j b``.

Output position ``q`` holds ``k2 = bitrev3(q)``, scaled DFT/8.

Band select
-----------

The band is the 32 bins ``(k_c + m) mod 128`` for m = -16 to 15. With ``t = m + 16`` the taper is
``w[t] = floor(32767 sin^2(pi (t + 0.5) / 32) + 0.5)`` and::

   Z[m] = ((X.re w + 16384) >>> 15,  (X.im w + 16384) >>> 15)

The inverse pass input is ``Y'[i] = Z[i]`` for i < 16 and ``Z[i - 32]`` for i >= 16, which puts the carrier
at DC.

The inverse FFT
---------------

The 32-point inverse pass is radix-2 decimation in time on bit-reversed input, so position ``p`` holds
``Y'[bitrev5(p)]``. Stage ``L`` = 1, 2, 4, 8, 16 takes each group ``g`` of ``2L`` and, for r = 0 to L - 1,
``a = v[g + r]`` and ``b = v[g + r + L]``::

   t = b W32^(-(16 r / L))
   v[g + r]     = (a + t) >>> 1
   v[g + r + L] = (a - t) >>> 1

The inverse twiddle ``W32^(-m)`` has ``c`` and ``s`` as above with angle ``2 pi m / 32``, and is applied
with saturation even for m = 0::

   re = sat16((a c - b s + 8192) >>> 14)
   im = sat16((a s + b c + 8192) >>> 14)

Output position ``p`` holds ``y[p]`` in natural order, scaled by 1/32.

Position ``2q`` carries ``Y'[bitrev4(q)]`` and ``2q + 1`` carries ``Y'[bitrev4(q) + 16]``. Both come from the
same 16-point bin ``k1 = (k_c + bitrev4(q)) mod 16``. The transpose therefore reads group ``q`` from
``k1 = (bitrev4(q) + b) mod 16`` with ``b = k_c mod 16``, and each 8-point group holds exactly the two band
bins that the inverse pass takes next, so band select needs only a small holding buffer.

CORDIC
------

The vectoring CORDIC takes the 16-bit ``(re, im)`` with 20-bit signed ``x`` and ``y`` and a 16-bit ``z``
that wraps::

   if re < 0:  x = -re * 4,  y = -im * 4,  z = 0x8000
   else:       x =  re * 4,  y =  im * 4,  z = 0
   for i = 0 to 15:
     if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
     else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

with ``A[i] = floor(atan(2^-i) 65536 / (2 pi) + 0.5)``. The angle is ``z``, and 0x4000 is +90 degrees.

Keep rule and gauge
-------------------

Output ``j`` (0 to 31) of segment ``s`` lies at range sample ``96s + 4j`` and is channel ``c = 24s + j``.
Overlap-save keeps these outputs:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Segment
     - Kept outputs
     - Channels
   * - 0
     - j = 0 to 27
     - 0 to 27
   * - 1 to 41
     - j = 4 to 27
     - 24s + 4 to 24s + 27
   * - 42
     - j = 4 to 15
     - 1,012 to 1,023

That is 28 + 41 x 24 + 12 = 1,024 channels, each exactly once.

With ``a[c]`` the angle of channel ``c``, the gauge phase is ``g[c] = wrap16(a[c] - a[c - G])``, with
``a[c - G] = 0`` for ``c < G``. ``G`` is 1 to 16 and is programmed as ``G - 1``. The line of the last 16 angles
is cleared at every frame start.

Unwrapper
---------

Each channel keeps a 64-bit state word:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - P
     - last gauge phase
   * - 31:16
     - R
     - last rate, signed
   * - 47:32
     - D
     - running deviation, unsigned, at most 32,768
   * - 51:48
     - RUN
     - outlier run count
   * - 63:52
     -
     - zero

A channel's age comes from the frame history (next section): 1 if ``c < H1``, otherwise 2 if ``c < H2``,
otherwise 0. For gauge phase ``g`` the update is::

   age 0 (prime):  out = 0x8000;  P' = g, R' = 0, D' = 2048, RUN' = 0

   age 1:  e    = wrap16(g - P - R) as signed
           rate = clamp(R + e, -32767, 32767),  mag = |e|
           if mag > T and RUN < L:    out = R,     R' = R,    D' = D,                              RUN' = RUN + 1
           else:                      out = rate,  R' = rate, D' = max(D + ((mag - D) >>> 3), 64), RUN' = 0
           P' = g

   age 2:  e2   = wrap16(g - P - 2R) as signed
           rate = clamp((2R + e2) >>> 1, -32767, 32767)
           out = rate,  R' = rate,  D' = D,  RUN' = 0,  P' = g

The value 0x8000 is never a rate and means "no estimate". Age 2 covers a channel that the previous frame did
not reach: we difference against the pulse before and report half the two-pulse rate.

The outlier threshold ``T`` and the run limit ``L`` differ between the two revisions of the block. Release
1.0 has them fixed at ``T = 4 D`` and ``L = 3``. In revision 1.1 they come from the register ``OUTLIER``
(*Rivulet-DAS ports and registers*, section APB4 registers), with ``T = D << (FACTOR + 1)`` and
``L = RUN_LIMIT``, so the factor on ``D`` is 2, 4, 8 or 16. ``T`` is exact: with ``D`` at most 32,768 it
needs 20 bits unsigned (at most 2\ :sup:`19`), and ``mag`` (0 to 32,768) is compared with it at that width, so
no setting wraps it. ``OUTLIER`` resets to ``FACTOR = 1`` and
``RUN_LIMIT = 3``, which is the 1.0 rule, and ``RUN_LIMIT = 0`` turns rejection off. A step is an outlier
only while ``RUN < L``, so a limit lowered under a count already reached lets the next outlier through.
A channel holds at most ``L`` outliers in a row, so ``RUN`` never passes 15.

In revision 1.1 one setting of ``OUTLIER`` judges every channel of a frame. It is taken from the working
configuration together with ``k_c`` and ``G`` when the frame's first slot is decided, travels in that
slot's tag (section Slot timeline and segment tag), and is latched by the unwrapper when that tag reaches it
as the frame start. Slots stay in order along the chain, so the previous frame's last channel has left the
unwrapper's pipeline by then, and no channel of one frame is judged with the next frame's setting. Note that
the working copy itself must not reach the unwrapper directly: at the next frame's decision the tail of the
previous frame is still some 100 cycles short of it. On ``por_n`` the held and working copies take the
register's reset value, so frames before the first APPLY use the 1.0 rule too. For example, a channel with ``D = 64`` that meets a phase error of 300 LSB holds it as an outlier at
``FACTOR = 0`` (``T = 128``) and ``FACTOR = 1`` (``T = 256``), and takes it at once at ``FACTOR = 2``
(``T = 512``).

Frame history, missed pulses and priming
----------------------------------------

The unwrapper keeps ``H1``, ``H2`` and ``K`` (11 bits each, 0 to 1,024) on the power-on reset only. ``K``
counts the channels whose state write has reached the macro in the current frame (``K = c + 1`` after
channel ``c``). At every frame start the history moves by the tag's prime and missed fields, and then
``K`` is cleared:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame start
     - History
   * - prime, or missed = 2
     - H1 = 0, H2 = 0
   * - missed = 0
     - H2 = H1, H1 = K
   * - missed = 1
     - H2 = K, H1 = 0

All three are 0 after power-on, so the first frame primes whatever the SRAMs hold. No sequence number is
stored per channel.

The segment reader times the interval ``T`` between this frame's start and the previous one's in clk_core
cycles, with a 15-bit saturating timer on the power-on reset that starts saturated. The nominal marker period
is 6,144 cycles, and:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interval
     - missed
   * - T < 9,216 (1.5 periods)
     - 0
   * - 9,216 <= T < 15,360 (2.5 periods)
     - 1
   * - T >= 15,360
     - 2 (two or more)

A frame starts at a slot decision, so ``T`` moves by a slot or two around the marker period. The
thresholds sit half a period away from it. Note that the timer counts clk_core cycles, so it does not advance
while clk_core is stopped.

A frame primes when it is the first after power-on, when its ``k_c`` or ``G`` differs from the previous
decided frame's (a new outlier setting alone primes nothing, and the change flag set by a load stays set
until the next first slot is decided, whatever later loads carry), or when
capture was lost while clk_core was stopped. That is an overrun or ADC reset seen while ``stop_ack`` is high,
or one that begins in the first 32 clk_core cycles after ``stop_ack`` falls. The window is needed because a
loss during the stop reaches clk_core only after the restart, through its synchronizers or the clock
monitor's 8 quiet cycles, and ``stop_req`` may fall as soon as clk_core runs.

Output words
------------

Output word ``w`` (0 to 511) is ``{rate[2w + 1], rate[2w]}``. In a frame that ends with ``K`` channels,
channels at or beyond ``K`` read 0x8000, so the padding word is 0x80008000, and the word that holds
channel ``K - 1`` is ``{0x8000, rate[K - 1]}`` when ``K`` is odd.


Segment length
==============

SEG is the sizing parameter. The model supports three values, and the RTL is built at 128.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 18 24

   * - SEG
     - Passes
     - Band
     - Segments
     - Last segment keeps
     - Core cycles per record
   * - 64
     - 8 x 8
     - 16 bins
     - 85
     - j = 2 to 15
     - 85 x 64 = 5,440
   * - 128
     - 16 x 8
     - 32 bins
     - 43
     - j = 4 to 15
     - 43 x 128 = 5,504
   * - 256
     - 16 x 16
     - 64 bins
     - 21
     - j = 8 to 63
     - 21 x 256 = 5,376

The planned size is 34,306 cells, the count of the first synthesis at SEG = 128 (6,485 registers, run
record placement 1). It replaces the earlier estimate of 31,000. SEG stays 128, because 64 would narrow the
band to 16 bins where the requirements ask for 32 tapered bins, and its estimate of about 28,000 cells,
scaled from the first synthesis's unit counts, lies no nearer 31,000 than 34,306 does.

Segments advance by ``3 SEG / 4`` samples, which is ``3 SEG / 16`` channels. Each segment gives ``SEG / 4``
outputs and discards ``SEG / 32`` at each end. The first segment keeps its leading outputs and
the last stops at channel 1,023, so every length gives 1,024 channels. At 256 each first-pass output holds
four band bins, and a three-word reorder replaces the one-word hold of band select.


Rates and margins
=================

A slot of 128 clk_core cycles reads one segment of 96 new samples, which is 96 / 128 x 120 MHz = 90 MS/s
against the ADC's 80 MS/s, a margin of 12.5%. A record needs ``ceil((4,096 - 128) / 96) + 1`` = 43
segments, or 43 x 128 = 5,504 cycles, and a marker period of 51.2 us is 6,144 cycles. That leaves 640
cycles, or five slots, in every period.

At 80 MS/s a slot brings 128 x 80 / 120 = 85.3 samples, and a reading slot takes 96. In the long run the
reader therefore reads 85.3 / 96 = 8 of 9 slots, and it leaves a slot empty whenever the next segment is
not yet in the ring. A frame counts as 5,504 cycles in ``FRAME_CYCLES`` however many empty slots fell inside
it, because only reading slots are counted.


Slot timeline and segment tag
=============================

The chain runs on a free-running slot of 128 clk_core cycles, counted from the release of the core reset.
Every slot carries one segment or is empty, and empty slots push earlier data through, so the chain drains
by itself.

At slot cycle 126 the reader compares the ring occupancy, and at cycle 127 it decides the next slot.
Segment ``s`` of the current record is read when all its samples are in the ring, that is when
``written - base >= min(96s + 128, 4,096)``. A new record is present when ``written != base``, and its first
segment is read once 128 of its samples are in. Beat ``b`` (0 to 127) of a reading slot reads sample
``8 n1 + n2`` with ``n2 = b[6:4]`` and ``n1 = b[3:0]``, at ring address ``base + 96s + 8 n1 + n2``
(modulo 1,024). Samples at record index 4,096 or above are not read and enter as zero.

Each slot's final tag is published on ``seg_tag`` with a one-cycle strobe at cycle 4 of the next slot, one
cycle after the slot's last beat, for every slot. The units before the transpose carry only a valid bit per
beat. The transpose pairs each published tag with the slot that it is writing and hands it on with the data,
and from the 8-point pass on every unit carries ``{start, valid, tag}`` aligned with its output.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``SEG_VALID``
     - the slot carries a segment of the frame
   * - 1
     - ``FIRST``
     - first slot of a frame (may have ``SEG_VALID`` = 0 when the frame aborted before its first segment)
   * - 2
     - ``LAST``
     - segment 42, the frame completes with 1,024 channels
   * - 3
     - ``ABORT``
     - the frame ends aborted after this slot, whose ``SEG_VALID`` is 0
   * - 9:4
     - ``SEG_INDEX``
     - segment index, 0 to 42 (revision 1.1: outlier setting when ``FIRST`` = 1)
   * - 10
     - ``PRIME``
     - with ``FIRST``, the frame primes
   * - 12:11
     - ``MISSED``
     - with ``FIRST``, pulses missed before the frame (0, 1, 2 = two or more)
   * - 19:13
     - ``KC``
     - carrier bin ``k_c``
   * - 23:20
     - ``GM1``
     - gauge length minus one

In revision 1.1, a slot with ``FIRST`` = 1 carries the frame's outlier setting in bits 9:4 in place of
``SEG_INDEX``, which is always 0 on such a slot: ``FACTOR`` in bits 5:4 and ``RUN_LIMIT`` in bits 9:6. Only
the gauge stage reads ``SEG_INDEX``, and it takes the index as 0 on a ``FIRST`` slot and hands the setting to
the unwrapper with the frame start. The overlay widens no tag register along the chain.

``k_c`` and ``G`` are taken from the working configuration when a frame's first slot is decided and travel
with every slot of that frame. Each unit switches when the first slot of a frame reaches it, so the tail of
the previous frame, still in the chain, keeps its own settings.

When the reader finds a marker bit in a fresh sample of a segment it reads (record index above 0, and not in
the 32 samples that overlap the previous segment), the slot becomes ``SEG_VALID = 0, ABORT = 1``. Its data is
discarded, and the next record is based at the marker. After an overrun or an ADC reset, a frame whose
remaining samples are not all in the ring ends with an abort slot at the first slot decision with
``stop_req`` low after the loss has been seen in clk_core for four cycles, so ``K`` counts the channels of
the segments read before it, even where later segments are already in the ring. A frame never starts before
the previous one has ended with ``LAST`` or ``ABORT``.

No sample enters the ring after the loss, so before the clear the reader searches the samples still in it for
markers. The abort slot reads the frame's next segment, and further slots read on 96 samples at a time up to
the write pointer. These search slots send no data and carry an empty tag, or the abort or first tag that they
were decided with, and they use the fresh-sample rule above. Each marker found bases a new record, whose frame
opens with a first slot that also aborts (``FIRST = ABORT = 1``, ``K`` = 0) and searches the record's first
128 samples. The clear starts once the search has reached the write pointer and its last slot has closed
with no marker. Every record whose marker was written therefore opens a frame, counted in ``FRAMES_STARTED``
and ``FRAMES_ABORTED``, and sent padded or counted in ``FRAMES_DROPPED``. A frame is finished in full after a
loss only when all 4,096 samples of its record are in the ring, since the reader finds an early marker only by
reading up to it.

The output writer pads an aborted frame to 512 words at one word every other cycle, which takes about 1,024
cycles, and somewhat longer while a queued frame's own words take write cycles in between. After an early marker the next frame can start one slot after the abort slot, while that padding is
still being written. The reader does not wait for it, because the writer queues the new frame behind the
padding (section Output buffer). The new record has the most samples in the ring when the abort comes soon
after a record boundary. Segment 41 of a record can be decided with 218 samples from the segment's start in
the ring, 58 of them already the next record's, and the slots of segments 41 and 42 and the empty slot that
always follows bring 256 more. The next record's segment 0 can therefore be decided with up to 314 of its
samples in the ring. An abort is decided with its slot's last beat, 132 cycles (88 samples) after its segment
was decided. An abort in segment 1, at its first fresh sample (record index 128), then finds at most
314 + 85.3 + 88 - 128 = 359 samples of the new record, and one in segment 0 at most 314 + 88 - 1 = 401, when
the aborted record holds one sample. Reading at the normal pace gains 10.7 samples a slot on the ADC, so the
ring holds the new record with room to spare.

That holds for one early marker. Each record that an early marker closes costs the slots that read it, its
abort slot and the slot before the next frame starts, which is two slots for a record shorter than 128
samples, three for one of 128 and four for one of 224. The ring keeps what those slots bring less the
record's length. A run starts from the 314 samples at its first record's segment 0 decision, and the next full
record frees nothing for a slot and the crossing after its own segment 0 is decided, while 91.3 samples
arrive. The run therefore overruns the ring once its records have added 1,024 - 314 - 91.3 = 618.7 samples.
At 120 MHz a record of 128 samples (3 x 85.3 - 128 = 128) followed by three of a few samples
(2 x 85.3 = 170.7 each, less their length) can do that, and so can four records of a few samples in a row or
six of a few hundred (at most 117.3 each, at 224 samples). At 140 MHz segment 0 is decided with at most 264.9
samples, an abort finds at most 285.4 in segment 1 and 339.3 in segment 0, and the wait for the next record
brings 78.6, which leaves 680.6. It then takes five records of a few samples (146.3 each), whether or not one
of 128 samples (91.4) comes first, or ten of a few hundred (at most 68.6 each). The overrun then ends as
*Rivulet-DAS ports and registers* gives in section Frame loss.


Ring
====

The frame buffer is a ring of 1,024 samples in two dual-clock 512x32 banks, written in clk_adc and read in
clk_core. Ring address ``A`` (10 bits) selects bank ``A[3]`` and word ``{A[9:4], A[2:0]}``, and a word is
``{7'b0, marker, Q[11:0], I[11:0]}``. Within a column the stride order adds 8 to the address from beat to
beat, so reads mostly alternate banks. Either bank can be read every cycle, so nothing depends on that,
and a record may start at any ring address.

Both pointers are 11-bit sample counts, binary inside each domain and Gray across, and only the power-on
reset of their own clock clears them. A complete record advances a pointer by 4,096, which is 0 modulo
2,048, so the next record starts at the same ring address. An early marker moves the base to the marker,
and a clear returns both pointers to 0.

``adc_capture`` writes a record's 4,096 samples one per clk_adc cycle and nothing outside a record. A marker
inside an open record closes it and opens a new one at that sample. A record sample that finds the ring
full (``wr_ptr - rd_ptr == 1,024``) sets the sticky overrun, closes the record and stops all writes until the
clear handshake. The reader publishes as read pointer the oldest sample it still needs and moves it one
step per clk_core cycle, so the Gray code never changes in more than one bit between two samples of the
synchronizer. An assertion checks this.

The ring holds 1,024 samples, which is 12.8 us at 80 MS/s. At a reading decision in steady state it holds
128 to 218 samples from the segment's start: the 128 that the segment needs, up to 85.3 that arrive during
one empty slot, and up to 4.7 more that are still in the pointer crossing. The reading slot adds 85.3 and
frees 96, so at most 207 samples wait when a slot ends.

A clear is a four-phase handshake. The core stops reading and raises ``ring_clr_req``. The ADC side, which
then writes nothing, clears its pointer and overrun and raises ``ring_clr_ack``. The core clears its own
pointer and drops the request, and the ADC side drops the acknowledgement. The handshake registers are on the
power-on resets, so no domain reset cuts a clear.


Output buffer
=============

The output buffer is one dual-clock 512x32 macro, written in clk_core and read in clk_out. Its pointers are
10-bit, Gray across, and on the power-on resets only, and it has the same clear handshake as the ring.
It holds data only, and ``axis_tlast`` is placed by counting words.

A reading slot produces 24 channels, which is 12 words in 128 cycles or at most 11.25 M words/s, and 10 M
words/s over a marker period. The port takes up to 100 M words/s. A depth of one frame, 512 words, lets the
framer pause for 512 / 11.25 M = 45.5 us without losing a word, so a pause of about 1 us at a frame
boundary costs nothing. What is lost beyond that is part of the frame-loss rules in *Rivulet-DAS ports and
registers*.

Every admitted frame owns the 512 buffer words from its base, and the next frame's base is 512 words
further on. A frame is admitted with no frame in hand if the buffer has room for its first word. It is also
admitted behind a frame that is padding after its end, once that frame's half word is written, because after
an early marker the next frame starts while up to 512 padding words are still owed. Its words then land
beyond the older frame's end as room allows, and the published write pointer steps over them one per cycle
once the older frame is complete. At most one older frame pads ahead of the frame in hand, so a frame that
starts while an older one still pads is not admitted. A frame cut by a full buffer pads before any other
frame is admitted, so backpressure refuses frames rather than cutting each one.

``out_writer`` writes a word and its Gray pointer on the same clk_core edge. In clk_out the pointer passes
two synchronizer flops, the read is issued in the next cycle, the macro output is registered at its pins,
and the port register takes the word on the edge after. A word is therefore on ``axis_tdata`` within one
clk_core cycle and five clk_out edges of its write while ``axis_tready`` is high, inside the required six.
This holds for every word written with no older frame padding ahead of it. Words queued behind padding
wait until that padding is published, so the latency limit does not apply to them. The output-path
testbench measures the latency at random clock phases. It also measures the longest wait of a queued word
from its write to the port, after an early marker, and fails above 1,033 clk_core cycles: 512 padding words
at one every other cycle, one cycle for the published pointer to step over the word, and the normal limit.
Over five seeds the longest wait was 995.7 cycles (``FIGURE queued_wait_cycles``).


State banks and SRAM read timing
================================

Channel ``c`` keeps its state in bank ``c mod 2`` at address ``c >> 1``. Channels enter the unwrapper on the
4-cycle beat of the inverse pass, and a slot is 32 beats long, so the entries into one bank are a multiple of 4
cycles and at least 8 cycles apart. The macro reads a channel's state on the second edge after the channel
enters and takes its write on the ninth. A read and a write in one bank would need two entries 7 cycles
apart, which is not a multiple of 4, so they never meet. Assertions check that no bank gets both in one
cycle, and the write lands before the same channel's next read, a frame later.

Read data goes straight from the macro into a register at its pins with no logic between, and the macro's
clock pin must not arrive later than that register's clock. The budget at the slow corner is an estimate,
because it rests on the SRAMs' Liberty models:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 512-word macros (ns)
     - 256-word macros (ns)
   * - clk_core period
     - 8.333
     - 8.333
   * - setup uncertainty, 3%
     - -0.250
     - -0.250
   * - read access at 1.08 V, 125 C
     - -6.9
     - -5.4
   * - the same with the 5% late derate
     - -7.245
     - -5.707
   * - left for register setup and clock skew
     - 0.84
     - 2.38

If the frame-buffer or state reads still miss after the clock tree, the two banks of a pair are read on
alternate cycles and their data taken as a two-cycle path. Macro inputs need 0.85 ns (address) to 1.2 ns
(DIN, BM) of hold at the slow corner, which is about 300 pins, and the cell budget carries about 800 delay
cells for them.


Stop and restart
================

clk_core stops only through the stop handshake. ``stop_req`` is synchronized into clk_core. The reader
finishes the slot in hand and then reads nothing more, and after ``D`` empty slots it raises ``stop_ack``
at a slot decision. While ``stop_req`` stays high, no segment is started. When it falls, ``stop_ack`` falls
and reading resumes at the next decision. The drain must cover the 337 cycles that the chain needs after
the slot in hand ends (section Processing chain), so ``D`` = 3 slots (384 cycles, ``CHAIN_DRAIN``).

While clk_core is stopped the ADC keeps filling the ring. With ``A`` = 85.3 samples per slot, the samples
that the ring must absorb are:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Phase
     - Samples
     - Derivation
   * - waiting when the slot in hand ends
     - 207.3
     - 218 + A - 96
   * - arriving during the drain
     - 256
     - D x A
   * - arriving after the restart before a segment frees any
     - 285.3
     - (131 + 3 x 128 + 9) x 2/3 - 64

The restart term is the worst case. ``stop_req`` takes up to 131 cycles to reach a decision, and then a
record's last segment, the empty slot that always follows it and the next record's first segment are read
before the first 96 samples are released, 9 cycles later at the ADC side. The last segment frees the 64
samples of its own record. The longest lossless stop, from ``stop_ack`` rising to ``stop_req`` falling with
clk_core running, is then::

   T = (1,024 - 207.3 - D A - 285.3) x 12.5 ns = 274.7 x 12.5 ns = 3.43 us

Each further slot of drain would cost 1.07 us of it, and a drain of 8 slots would leave no lossless stop at
all. A stop beyond the bound overruns the ring, and the frame whose record is still being written is aborted
with the channels read so far and padded. The next frame primes only when the ring fills while ``stop_ack``
is still high, since only that loss is seen as capture lost during the stop. The ring testbench measures a
stop at the bound and one beyond it.

The bound starts from the steady state, in which the reader waits for the ADC now and then. After a stop at
the bound the reader is behind. The ring is full when the first segment read after the restart frees its
samples, so at the end of that segment's slot it holds 1,024 - 9 x 2/3 = 1,018 samples from its record's
start. From there the reader reads in every slot, gaining 96 - A = 10.7 samples a slot on the ADC and
4,096 - 44 A = 341.3 over a record of 44 slots (43 segments and the empty slot after the last). The decision
for segment ``s`` of record ``c``, with ``c`` = 0 for that first segment's record, comes 44 c + s - 1 slots
after that slot's end, and the ring then holds::

   1,018 - A - 341.3 c - 10.7 s = 932.7 - 341.3 c - 10.7 s

samples from the segment's start. It first holds fewer than the 128 that a segment needs at ``c`` = 2,
``s`` = 12 (122.0), where the reader leaves a slot empty and has caught up. That decision comes
131 + 3 x 128 + (2 x 44 + 11) x 128 = 13,187 cycles, or 110 us, after ``stop_req`` fell. A further stop is
lossless up to the bound only once the reader has caught up from the one before.


Clock monitors
==============

clk_adc and clk_out are watched from clk_core. A toggle flop in each watched domain, on that domain's power-on
reset, feeds a two-flop synchronizer in clk_core. While the clock runs, changes are seen at most
three clk_core cycles apart, metastability included. After 8 clk_core cycles without a change the monitor
asserts that domain's reset, which it does within 12 clk_core cycles of the last clock edge. When toggles
return, the reset is released by the rules in section Resets.

A stop shorter than the window, or one that falls wholly while clk_core is stopped, is not seen. The
records then lose the samples of the stop without knowing it, so the rest of the record is shifted by that
many samples. The next marker arrives inside the open record and aborts it as an early marker. Such a stop
spoils the channels after the stop point in the interrupted frame and, because the next frame differences
against them, the same channels in the next frame. The ``adc_clk_ok`` input covers stops that the ADC knows
about.


Memories
========

Every macro sits behind a wrapper. DLY pins are tied to 1 and the BIST pins are tied off. Each macro enable
is a register on the power-on reset of its clock. It falls on the first edge of its domain's reset, or for
the ring write port on the second, after the write that the capture unit decided on the first, so no macro
input moves at an asynchronous reset edge. The output buffer's read-data register is on the output power-on
reset too, because it feeds the port registers.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Instance
     - Macro
     - Write port
     - Read port
   * - ``u_frame_buffer/u_bank0``, ``u_bank1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - clk_adc
     - clk_core
   * - ``u_transpose/u_bank0``, ``u_bank1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - clk_core
     - clk_core
   * - ``u_unwrapper/g_bank[0].u_state``, ``g_bank[1].u_state``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - clk_core
     - clk_core
   * - ``u_out_buffer``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - clk_core
     - clk_out

The frame buffer holds the 1,024-sample ring, the transpose banks hold one slot each and are used in turn
(128 of their 256 words), the state banks hold the even and odd channels, and the output buffer holds one
frame of words.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Clock
     - Period
     - Source
     - Domain
   * - clk_core
     - 8.333 ns
     - south pin, from the chip's clock pad
     - processing chain, ring read, output write, reset controller
   * - clk_adc
     - 12.5 ns
     - west pin, forwarded with the ADC data
     - capture and ring write
   * - clk_out
     - 10 ns
     - east pin, from the framer
     - output read and AXI4-Stream stage
   * - clk_apb
     - 20 ns
     - north pin, from the control MCU
     - APB4 slave and registers
   * - scan_clk
     - 40 ns
     - south pin
     - every register in ``shift``

The four functional clocks are mutually asynchronous. clk_adc stops and restarts at any phase without
notice, clk_out stops when the link drops, and clk_core stops only through the stop handshake. There are no
divided or generated functional clocks.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and the four functional clocks run. In
``shift``, both are 1, a test clock mux at each domain's root selects scan_clk, every generated reset is
replaced by ``por_n``, and every port is timed against scan_clk. Clock gates are sg13g2_slgcp_1 behind a
wrapper with their test enable on ``test_mode``. They gate the held and working configuration, the status
snapshot, and registers that move only on beats in band select, the inverse pass, the CORDIC and the gauge
line. A gate also opens while its registers are in reset, so they take their reset value on a clock
edge as well as at the asynchronous reset.


Resets
======

There are four domain resets (APB, core, ADC and output). Each asserts asynchronously and releases through a
two-flop synchronizer in its own clock, and the core, ADC and output resets then pass a 16-cycle release
counter. After ``por_n`` the domains are released in the order APB, core, then ADC and output, as required.
The exact counts, each domain's sources and what a reset of each domain alone does are specified in
*Rivulet-DAS ports and registers*, section Resets.

Each domain also has a power-on reset, ``por_n`` through a two-flop synchronizer in its clock. Only this
reset clears what two domains share or what must outlive a domain reset: the ring and output pointers, the
clear handshakes, the configuration transfer and the working configuration, the status counters, the frame
history and missed-pulse timer, the unwrapper's open-frame flag and decided frames, the port word counter, the clock-monitor
toggles and the macro enables. The capture unit and the output stage keep every register on this reset. Each
takes its domain reset through one flop sampled at its own clock edge (``running``, ``armed``) and clears the
rest synchronously from it, so every write, pointer and handshake decision changes only at a clock edge. A
domain reset therefore never makes a Gray pointer jump. The AXI4-Stream port answers the output reset at
once: ``axis_tvalid`` is gated by the reset net itself, the port word and spare entries are clocked through a
gate that the reset closes, and the word counter through a gate whose enable is the ``axis_tvalid`` net. The
port then shows nothing and holds its word from the assertion, even with clk_out stopped, and the counter
takes a transfer exactly when the port showed it, also when the reset falls at that edge. None of these
registers takes its next value from the reset net, so none can take a mixed value. After any reset
that touches a shared pointer pair, the core runs the clear handshake with the partner, and the partner is
released only when it is done.

A frame that a core reset cuts never gets its abort slot. The reader takes a frame's configuration, prime and
missed-pulse count when it decides the frame's first slot, about 350 cycles before that slot's tag reaches the
history, so the unwrapper keeps the frames in between too. Its open-frame flag marks the frame whose first tag
has arrived, and a queue holds each decided frame still in the chain with its prime and missed-pulse count
and whether the reader's tag close has already counted its start and abort. First slots are decided at least
two slots apart, so the queue holds at most two frames, which an assertion checks. In the first clk_core cycle
of a core reset, every cut frame is counted once in ``FRAMES_ABORTED``, and in ``FRAMES_STARTED`` and
``FRAMES_PRIMED`` where that had not happened yet. The queued frames then enter the history in order as
frames with ``K`` = 0, so the open frame's ``K`` moves into it as if each queued frame had started, and
``ABORT_CHANNELS`` takes the ``K`` of the last cut frame.

The core reset also resets the ADC and output domains, because both share a pointer pair with the core. An
ADC or output reset leaves the core running. Its source is caught by a reset synchronizer in clk_core that
holds it until clk_core has seen it, so a pulse of any length counts, even one that begins and ends while
clk_core is stopped. The partner's reset still asserts at once, and its release waits until clk_core runs
and has finished or aborted its frame and cleared the pointers. ``CTRL.CORE_RST`` is taken into clk_core
and asserts the core reset on a clk_core edge, so a core reset requested while clk_core is stopped takes
effect when clk_core runs again.

The core reset fans out to about 4,800 flops. Every unit re-times it with one flop of its own
(``reset_retime``), placed in the unit's region, so no reset net spans the die and every unit releases in the
same cycle, one clk_core cycle after the controller. The recovery path is one unit wide.

In ``shift`` a reset mux after every generated reset (each synchronizer output and each unit's re-timing
flop) selects ``por_n``, so no flop in a chain drives a reset pin while shifting.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - From
     - To
     - Signals
     - Scheme
   * - clk_adc
     - clk_core
     - ring write pointer (11-bit Gray), overrun, clear acknowledge, clock toggle
     - two-flop synchronizer
   * - clk_core
     - clk_adc
     - ring read pointer (11-bit Gray, one step a cycle), clear request
     - two-flop synchronizer
   * - clk_core
     - clk_out
     - output write pointer (10-bit Gray), clear request
     - two-flop synchronizer
   * - clk_out
     - clk_core
     - output read pointer (10-bit Gray), clear acknowledge, clock toggle
     - two-flop synchronizer
   * - clk_apb
     - clk_core
     - held configuration with a four-phase request
     - qualified by the request
   * - clk_core
     - clk_apb
     - status snapshot with a request toggle, apply acknowledgement
     - qualified by the toggle, two-flop synchronizer
   * - clk_core, clk_adc, clk_out
     - clk_apb
     - domain-in-reset levels, ``stop_ack``, clock-lost levels
     - two-flop synchronizer
   * - clk_apb, ports
     - clk_core
     - ``CTRL`` reset bits, ``adc_clk_ok``, ``por_n``, ``apb_rst_n``, ``stop_req``
     - reset synchronizer, then two-flop synchronizer
   * - clk_core
     - clk_adc, clk_out
     - release permits
     - reset synchronizer
   * - clk_core
     - port
     - ``stop_ack``
     - registered, read asynchronously

Every crossing and asynchronous port is bounded by ``set_max_delay -ignore_clock_latency`` of 6 ns with
``set_false_path -hold``, which keeps the bits of a Gray pointer within one capture period of each other.
Synchronizers are the two-flop ``sync2`` wrapper and reset synchronizers the ``reset_sync`` wrapper.


Floorplan
=========

The outline is a 1.6 : 1 rectangle, long side west to east, sized so that cells and macros fill 52% of the
core at the start of placement with the scan flops already swapped in. That rule, applied to the netlist at
RTL freeze, gives a die of 2,208.00 x 1,391.04 um around a core of 2,187.84 x 1,368.36 um, and the floorplan
holds the outline there, so that a later netlist or an ECO cannot move it. The flow still computes the 52%
sizing and reports it beside the fixed outline. The plan's estimate and the first placement compare as
follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Area (um\ :sup:`2`)
     - Estimate
     - First placement
   * - standard cells, scan flops swapped in
     - 627,500
     - 699,183
   * - seven macros
     - 851,130
     - 851,130
   * - total
     - 1,478,630
     - 1,550,315
   * - core at 52%
     - 2,843,520
     - 2,981,375
   * - core width x height (um)
     - 2,133 x 1,334
     - 2,184.0 x 1,364.6

The estimate counts 5,430 scan flops at 63.5 um\ :sup:`2` and 25,700 other cells at about 11 um\ :sup:`2`.
The first placement has 601,771 um\ :sup:`2` of synthesized cells (35,573 cells, 6,711 registers) and
97,412 um\ :sup:`2` more for the scan swap. The macros are 3 x 685.49 x 219.77 (2P 512x32), 2 x 416.64 x
118.78 (1P 256x32) and 2 x 784.48 x 191.34 (1P 512x64). The width is ``sqrt(1.6 x core area)`` in whole
sites, and the height follows in whole rows.

Data flows west to east through a logic band in the middle, and the macros line the north and south edges
with their pin edges facing the band. SRAM pins sit on the LEF bottom edge, so R0 faces south, MX faces north
and R270 faces west.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Macro
     - Orientation
     - Place
   * - frame buffer bank 1
     - R0
     - north-west corner
   * - frame buffer bank 0
     - MX
     - south-west corner
   * - transpose bank 1
     - R0
     - north edge, 40 um east of frame buffer bank 1
   * - transpose bank 0
     - MX
     - south edge, 40 um east of frame buffer bank 0
   * - state bank 1
     - R0
     - north-east corner
   * - state bank 0
     - MX
     - south-east corner
   * - output buffer
     - R270
     - east edge, 100 um above state bank 0

Each edge row takes 685.49 + 40 + 416.64 + 784.48 = 1,926.6 um of the 2,184.0, which leaves a gap of
256.8 um between the transpose bank and the state bank on each long edge. The north gap takes the 90 APB
pins and ``por_n`` at about 1 um pitch, and the south gap takes ``clk_core``, the stop pins and scan (22
pins). The 27 ADC pins sit in the middle of the west edge, in the 922 um between the frame buffers. The
output buffer spans 295 to 980 um on the east edge, so the 36 AXI4-Stream pins sit in the 191 um between it
and state bank 1. The 100 um channel below the output buffer leaves state bank 0's pins room for their
capture registers. Pins on the west and east edges are on Metal3 and those on the north and south edges on
Metal2.

Macros keep a 20 um halo, and channels between macros are at least 40 um. If the synthesized core is too
narrow for a 40 um gap, the transpose banks move into the band back to back, east of the frame buffers.

The units that face pins get a guide box against their pins, sized for 35% fill: ADC capture at the west
pins, the AXI4-Stream stage at the east pins, the APB registers under the north gap and the reset controller
in the south gap by ``clk_core``. The placer treats a guide as a fence that shuts out every other cell, repair
buffers included, so the processing chain gets no boxes. It follows the pin edges of its macros from west to
east: capture and ring read, the two passes between the frame buffers and transpose banks, band select,
inverse pass, CORDIC and gauge in the middle, the unwrapper between the state banks and the output stage at
the east.


Power grid
==========

Metal1 carries the standard-cell rails, and Metal4 straps between the macros (40 um pitch, no wider than
the narrowest row piece kept) carry them up to Metal5 straps across the whole core (40.32 um pitch). The
Metal5 straps cross the upright SRAMs' Metal4 supply pins and join TopMetal1 vertical straps (80 um pitch),
which are the block's supply pins. The output buffer is turned, so its
Metal4 supply pins run west to east, parallel to the Metal5 straps, and a macro grid joins them straight to
the TopMetal1 straps that cross them. The chip's TopMetal2 lands on TopMetal1. Signals route on Metal1 to
Metal5 only. Static IR drop is at most 3% on each rail at the workload's power, fed where the chip's
TopMetal2 straps will cross. 

Clocking
========

Each functional clock has its own tree, rooted at its test clock mux. Targets for every tree are a skew of at
most 0.6 ns (0.5 ns on clk_out) and an insertion delay of at most 2.7 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Tree
     - Sinks (estimate)
     - Notes
   * - clk_core
     - about 4,800 flops, seven macro clock pins
     - transpose and state banks, frame buffer read ports, output buffer write port
   * - clk_adc
     - about 120 flops, two frame buffer write ports
     - short tree at the west edge
   * - clk_out
     - about 180 flops, the output buffer read port
     - short tree at the east edge
   * - clk_apb
     - about 380 flops
     - under the north gap

The macro clock pins must not arrive later than the registers that take their read data. The frame buffers
and the output buffer have one clock pin per port near the middle of their pin edge, where two domains' trees
meet, so each port's registers cluster around that point.

The port budgets fix two of the trees. The AXI4-Stream outputs have 6.5 ns of the 10 ns period outside the
block, which leaves 10 - 6.5 - 0.3 = 3.2 ns for the clk_out insertion, the clock-to-output delay and the wire to
the pin, so the port registers sit within about 100 um of the east pins on a short branch. The ADC inputs
are captured against the clock at the pin with 0.5 ns of hold, so their hold needs input delay about equal
to the clk_adc insertion at the input registers, which sit at the west pins on a short branch. For that
reason the clk_adc and clk_out test muxes are placed at their own pins, not with the reset controller.

The clock gates sit next to the registers they feed. Setup is checked at the slow corner (1.08 V, 125 C),
hold there and at the fast corner, with 3% of each period as setup uncertainty, 50 ps of hold uncertainty
and a 5% derate.


Scan
====

Flops are swapped to mux-D scan flops after the floorplan, and the chains are stitched by placement after the
first global placement. There are eight chains: five in clk_core and one each in clk_adc, clk_out and clk_apb,
so no chain crosses a clock tree. No chain ends on a synchronizer's first stage. ``scan_out`` passes an AND
gate with ``test_mode``, so it is 0 in ``func``. Every SRAM is disabled while ``test_mode`` is high, because
the macro inputs come from chain flops and move while shifting. The wrappers AND each macro enable with
the inverted ``test_mode`` at the macro pins.


Compact derivative
==================

A second interrogator chip has less room for each fiber. Revision 1.1 fills its core to 52% with cells and
macros, so its standard cells take only about a third of the free core. The compact derivative, release
2.0, is revision 1.1 unchanged in function (the same patched RTL and bench, ``ID`` 0x5244_0002) laid out
again from synthesis in an outline 24% smaller, with a committed pin plan and spare cells for later
metal-only ECOs. It is a new layout, not an ECO. Release 1.0 and revision 1.1 keep their outline and their
52%, and the derivative's outline is a target of its own, ``rivulet_das-compact``.

Outline
-------

The outline is a 1.6 : 1 rectangle, long side west to east, sized so that cells and macros fill 70% of the
core (within 2 points) at the start of placement, by the block's own measure: synthesized cells with the
scan flops and the spare cells swapped in, plus the macros, over the core. The die may not exceed
2,330,000 um\ :sup:`2`. The derivative's level settings hold the outline fixed, as the block's do.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Area (um\ :sup:`2`)
     - Compact derivative
   * - synthesized cells of revision 1.1 (36,118 cells)
     - 609,234
   * - scan swap
     - 98,689
   * - spare cells with their tie cells
     - 11,685
   * - seven macros
     - 851,132
   * - total
     - 1,570,740
   * - core, 3,946 sites x 313 rows
     - 1,894.08 x 1,183.14 um = 2,240,962
   * - die, with the block's core margins of 10.08 and 11.34 um
     - 1,914.24 x 1,205.82 um = 2,308,233

That is 70.1% at the start of placement, and the die is 24.8% below release 1.0's 3,071,416 um\ :sup:`2`.

Macro arrangement
-----------------

The block's arrangement does not fit. Its north row needs 685.5 + 40 + 416.6 + 784.5 um of macros and
channels, and with a pin gap that is more than the 1,894 um core. Every signal pin of the 512x32 macros lies
on one long edge, so nothing may stand in front of that edge (review C1), and the output buffer's column at
the east edge must stay its own (review C2).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Macro
     - Orientation
     - Place
   * - frame buffer bank 1
     - R0
     - north-west corner, pins facing the band
   * - frame buffer bank 0
     - MX
     - south-west corner, pins facing the band
   * - transpose bank 0, bank 1
     - R0, MX
     - in the band, 40 um east of the frame buffers and one channel apart back to back, pins facing south
       and north
   * - state bank 1
     - R0
     - north edge, east side 40 um west of the output buffer's column
   * - state bank 0
     - MX
     - south edge, the same column
   * - output buffer
     - R270
     - east edge, alone in its column, centred (257.0 to 942.5 um)

The frame buffers' pin edges face the band at 231 and 971 um, and the transpose banks stand between 461 and
742 um, so 230 um of rows lie in front of each pin edge. The gaps on the north and south edges between a
frame buffer and a state bank are 1,894.08 - 685.49 - 784.48 - 219.77 - 40 = 164.3 um, 164.1 um on the
site grid. They take the APB pins and ``por_n`` (north) and ``clk_core``, the stop pins and scan (south), and
the APB registers and reset controller have their guides there. The ADC pins sit at the middle of the west
edge. The AXI4-Stream pins sit on the east edge in the corner of about 240 x 232 um above the output buffer,
where the output stage and its registers have room within 100 um of the pins. Every state-bank pin faces
open rows, and the output buffer's pins face the band between the state banks, so data still flow west to
east.

The halos, channels, unit guides, power grid pitches, clock trees, scan chains and repair are the block's.
The grid has 23 VDD and 24 VSS TopMetal1 straps over the smaller core, and the feed points follow them.

Pin plan
--------

Every signal pin is placed from a committed table (name, edge, layer, offset), not by the pin placer. Each
interface is one group on its edge, buses in bit order at one pitch within the group, with the group's
clock pin at its middle, so a bus longer than half its group runs on either side of the clock. Pins keep the
block's layers and shapes, Metal3 on the west and east edges and Metal2 on the north and south edges, on track
centres at a pitch of three tracks, which leaves two free tracks beside each pin. The north group is the one
exception at two tracks, because its 91 pins at three tracks would need 129.6 um of the 124.1 um between the
halos.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 26 14

   * - Group
     - Pins
     - Layer
     - Pitch (um)
     - Span (um)
     - Clock at (um)
   * - west, ADC
     - 27
     - Metal3
     - 1.26
     - y 586.74 to 619.50
     - 603.12
   * - north, APB and ``por_n``
     - 91
     - Metal2
     - 0.96
     - x 734.40 to 820.80
     - 777.60
   * - east, AXI4-Stream
     - 36
     - Metal3
     - 1.26
     - y 1,057.14 to 1,101.24
     - 1,078.56
   * - south, ``clk_core``, stop and scan
     - 22
     - Metal2
     - 1.44
     - x 763.20 to 793.44
     - 777.60

The plan lives in a committed table that a script writes from the top's ports and these groups, and the
floorplan places each pin from it and stops on a port missing from the table, a pin off its track or a pin
facing a halo. The integration notes' pin table is generated from the plan, and an own check compares the
routed DEF with it.

Spare cells
-----------

A spare group holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, a buffer of drive 4
and two scan flops with reset (``sg13g2_sdfrbpq_1``), 12 cells in two abutted rows, 37.44 x 7.56 um, with one
tie-high cell for both reset pins and four tie-low cells for the other inputs (at most eight loads each).
Scan enable, scan data, data and clock are tied low and reset is held inactive, and no output is loaded.
The cells are placed and fixed before global placement, marked do-not-touch so that repair and buffer
removal leave them alone, and named ``spare_<group>_<cell>``.

Groups go one to a tile. Tiles of at most 150 x sqrt(2) = 212 um on a side put every point within 150 um of
the tile's centre, which on this core gives 9 x 6 tiles and 40 groups, as a tile under macros and halos has
no rows and gets none. That would be 480 cells, 1.3% of the netlist's 36,125. The tiles are cut finer until
the spares reach 1.5%, which gives 10 x 6 tiles of 189.4 x 197.2 um and 46 groups (552 cells and 230 tie
cells, 11,685 um\ :sup:`2`). A group sits at the free spot nearest its tile's centre, and the farthest row
point from a group is 136.6 um away, at the south-east corner of the core.

Spare flops are scan flops on no chain, so the scan stitcher, the floorplan check and the scan shift bench
leave out the ``spare_`` prefix (review C3), and the spare check confirms that each is on no chain and tied.
A spare table (name, type, place) goes into the hand-off.


Revision 2.1
============

Revision 2.1 is release 2.0 with a new ``ID`` and one more status bit, which shows the level of
``stop_req``. It is made as a metal-only ECO on the compact derivative's routed layout. Nothing else
changes: the processing, the other registers and bits, the ports, the outline and the pin plan are those of
release 2.0, which are revision 1.1's function in the derivative's layout.

Function
--------

``ID`` reads 0x5244_0003. ``STATUS`` bit 7, ``STOP_REQ``, is the level of the ``stop_req`` input through
the two-flop status synchronizer in clk_apb. It is the ``sync2`` instance of bits 1 to 6, widened from six
bits to seven, with its reset value widened the same way and the new bit's reset value 0. Like bits 1 to
6 it is on the APB power-on reset (``apb_por_rst_n``) only, so ``STOP_REQ`` is 0 after ``por_n`` until the
synchronizer has caught up, and an APB reset alone (``apb_presetn``) leaves it following ``stop_req``.

A change of ``stop_req`` passes the two flops on the next two clk_apb edges, and a read registered on the
edge after those shows it. That is within 60 ns: two or three clk_apb cycles of 20 ns, depending on where
the change falls, plus the read. For example, a change 1 ns after an edge is still the old level in a read
registered on the 2nd edge after it and the new level in one registered on the 3rd, 59 ns after the change.
``STOP_REQ`` is therefore 1 from shortly after ``stop_req`` rises, through the drain before ``stop_ack``
and the whole stop, until shortly after ``stop_req`` falls, whatever ``stop_ack`` shows.

The synchronizer of ``stop_req`` in clk_core and the stop handshake are unchanged.

Metal-only ECO
--------------

The change is made on release 2.0's routed database with its spare cells only. No cell is added, removed,
moved or resized, and only the nets that the change touches are rerouted.

* The two flops of the new bit are the two spare scan flops of one group, and any gate that the read path of
  bit 7 needs is a spare gate as well.
* Both flops hang on one ungated clk_apb leaf, an existing one near the group or else the group's spare
  buffer as a new leaf, so that the two stages see one clock arrival.
* Their reset pins leave the group's tie-high net and join the ``apb_por_rst_n`` tree.
* Their scan enables leave the tie-low net and join ``scan_en``, and the pair is stitched into the clk_apb
  chain as previous flop, first stage, second stage, next flop. With the pair stitched, the clk_apb chain
  holds 199 flops. A pair that cannot be stitched stays off the chains and is listed in the hand-off.

Design review rows M1 to M5 give the rules of the stage that maps the patch onto the spares.


Release 2.2
===========

Release 2.2 is revision 2.1's function laid out again from synthesis in the compact derivative's outline,
pin plan, macro places and spare plan, as a drop-in replacement for 2.0 and 2.1 that draws at most 59.4 mW
on the workload at the typical corner (2.1: 66.05 mW). Ports, registers, ``ID`` (0x5244_0003) and throughput
(5,504 core cycles a frame) are those of revision 2.1. The power trace of 2.1 (run record low-power trace)
found most of the power at the flops' clock pins, 17.5 mW of it on edges at which the flop keeps its value,
and about 10 mW in the clock trees. The release therefore gates the clock of register banks that hold their
value for most edges, and builds the clk_core tree with fewer, smaller leaf buffers.

Clock gates
-----------

Each new gate is an instance of the ``clock_gate`` wrapper (``sg13g2_slgcp_1``, test enable on
``test_mode``, open while its registers are in reset) in the module of the bank that it clocks. Every gate is exact:
it closes only on edges at which each of its registers would keep its value, so each register holds 2.1's
value on every edge. A gated register keeps its own enable in its next-state logic, so a gate held open
(in test mode, where the bench runs the block on scan_clk, in reset or in scan shift) changes nothing
(review P1). There is no data gating and no operand isolation, and the memory enables are those of 2.1
(review P4).

The gate opens on the enable in the table and is closed on every other edge. Where the table gives a
compare, the gate opens on edges at which the bank's next value differs from its present one. The unwrapper's
eight channel stages each open one edge after the stage before it opened, by a token flop per stage. The
read-data register of each SRAM wrapper takes the macro's output on the edge after a read and on the first
edge after reset (``settled``), and holds it otherwise, which is exact because the macro's output changes
only on a read.

.. list-table::
   :header-rows: 1
   :widths: 13 20 11 30 26

   * - Unit
     - Gate (gated clock)
     - Clock
     - Opens on
     - Exact by
   * - ``apb_regs``
     - ``counters_clk``
     - clk_core
     - ``frame_event``: a frame counter or the cycle count changes
     - logic: the event of every counter
   * - ``apb_regs``
     - ``read_clk``
     - clk_apb
     - an access set-up phase, or read data not yet cleared to zero between accesses
     - logic: the load conditions, the clear as a compare with zero
   * - ``axis_tx``
     - ``clk_pointer``
     - clk_out
     - a pointer clear or an output buffer read
     - logic
   * - ``axis_tx``
     - ``clk_data``
     - clk_out
     - a pop, the first cycle, or a word arriving or waiting in the spare slots
     - logic
   * - ``band_select``
     - ``clk_slot_tag``, ``clk_out_tag``
     - clk_core
     - ``in_start``, and ``pipe_start[1]``
     - logic, both
   * - ``cordic``
     - ``clk_handoff``
     - clk_core
     - ``handoff``
     - logic
   * - ``fft_pass8``
     - ``clk_sums``, ``clk_lines``, ``clk_tags``
     - clk_core
     - ``a_position[0]``; a compare of the start and valid lines; ``in_start`` or the last start line
     - logic, all three (``clk_lines`` a compare)
   * - ``gauge_diff``
     - ``clk_beat``, ``clk_difference``
     - clk_core
     - an input beat or a first-tag start; ``beat_valid_q``
     - logic, both
   * - SRAM wrappers (7)
     - ``clk_rdata``
     - clk_core, clk_out
     - the edge after a read, or ``~settled`` after reset
     - invariant: the macro's read data moves only on a read
   * - ``out_writer``
     - ``clk_read``, ``clk_visible``, ``clk_pins``, ``clk_counts``, ``clk_low``, ``clk_base``
     - clk_core
     - a read pointer compare; a pointer clear or visible step; ``write_decide``; a blocked write, frame
       start, data word or fill; an even channel; a pointer clear or an admitted frame
     - ``clk_visible``: invariant, ``ob_wr_ptr_gray`` equals the Gray code of ``visible``. The other five:
       logic (``clk_read`` a compare)
   * - ``seg_reader``
     - ``clk_decide``, ``clk_final``, ``clk_target``, ``clk_early``
     - clk_core
     - a slot decision or end clear; a finalize or end clear; a pointer clear or finalize; a start in the
       third pipeline stage or a beat marker
     - logic, all four
   * - ``transpose``
     - ``clk_tags``, ``clk_pipe``
     - clk_core
     - a segment tag strobe, last write or third-stage start; a compare of the read pipeline
     - logic, both (``read_go`` is ``write_last``)
   * - ``unwrapper``
     - ``clk_a``, ``clk_b``, ``clk_c``, ``clk_d``, ``clk_state``, ``clk_outputs``
     - clk_core
     - a compare of each stage's next and present value (the outputs also on ``pipe_end[8]``)
     - logic, all six (compares)
   * - ``unwrapper``
     - ``clk_stage`` (8), ``clk_pins`` (2), ``clk_history``
     - clk_core
     - the stage's token; a bank read or write request; a frame start or write commit
     - stage 1 (a compare), ``clk_pins`` and ``clk_history``: logic. Stages 2 to 8: invariant, a stage
       whose token is low holds what the stage before it holds

A gate is exact by logic where its enable covers every load condition of its registers in 2.1's
next-state logic, or is a compare of their next and present value, so it is exact in any state. The
others are exact only in the states that the design reaches: their gate closes on edges where 2.1 would load
the register again, and this keeps 2.1's value only because an invariant makes the two equal. Two such
invariants lie inside one unit (the unwrapper's stage tokens, the output writer's Gray copy), and the unit
proofs below reach them from reset. The read-data hold belongs to the SRAM macro, which a proof sees only at
its pins, so the lockstep run checks it instead. The RTL has a ninth channel stage in the unwrapper, read
only by its schedule assertions, which synthesis removes with its gate, as it removes the stage from 2.1.
The 48 gates are those of the netlist.

Together the 48 gates clock 1,944 flops. The gate savings table (``make lp-gate-savings``) expects 8.17 mW
less at the flops' clock pins over the whole workload and 8.01 mW over the steady pulses. The ``fft_pass16``
delay lines are not gated, since a compare would cost about what it saves while data moves.

Clock trees
-----------

The clk_core leaves drive at most eight clock pins, the Liberty's fanout limit, as before, but are sized
for a 130 ps slew at the slow corner in place of the library's 92.5 ps, so two-drive buffers and inverters
serve where 2.0 placed four- and eight-drive ones. Inverter pairs stay where they are cheaper than a buffer
of the same drive (an ``sg13g2_buf_4`` draws about four times the internal power of an ``sg13g2_inv_4``). A
gate is never moved up the tree, and none is cloned. The tree builder buffers each gated clock net as a tree
of its own, so every gate drives one tree cell. On the routed layout the largest gate load is 21.7 fF
against the gate's slew point of about 35 fF, the largest gate output slew is 135 ps at the slow corner, and
the enable checks at the gates hold with at least 1.220 ns of setup and 0.286 ns of hold
(``make lp-clock-gates``, which fails on a gate over 35 fF). Run record low-power clock trees 1 gives the
tries and the tree at each step.

Checks
------

The locked bench runs on the 2.2 copy in every run (``make lp-bench``), and a lockstep simulation holds the
2.1 and 2.2 RTL in one run of every bench test and compares each register behind a new gate with its 2.1
twin on every edge of the gate's clock (``make lp-lockstep``, seen failing on a gate that opens one edge
late, ``make lp-lockstep-fault``). Each of the three invariants is checked at every edge of the same
lockstep runs, and each check was seen failing on a planted break of its invariant
(``make lp-lockstep-invariant-fault``).

The equivalence tool did not prove the whole 2.2 design against 2.1's: with the 2.2 netlist against the 2.1
RTL and the gates as enables it ends without an answer (``make lp-equivalence-21``). It proves the changed
units one at a time instead (``make lp-equivalence-units``): each 2.2 module, synthesized, against its 2.1
module, with the gates read as enables, ``test_mode`` held at 0 and the module's resets held for eight
ticks. The SRAM wrappers inside the transpose and the unwrapper stay black boxes there. Ten of the thirteen
units are proven, 41 of the 48 gates. The three SRAM wrappers come out not equivalent, since the macro's
output is free at its pins and may change on an edge with no read. They stay open, and the lockstep run
with its read-data check stands in for them. The top module, whose one change connects
``test_mode`` to the output stream, is not proved, nor is the composition of the units into it. A planted wrong enable in the band
selector comes out not equivalent (``make lp-equivalence-units-fault``).

Design review rows P1 to P5 belong to this release.

Speed grade (release 3.0)
=========================

Release 3.0 is release 2.2's function with clk_core at 140 MHz (7.142 ns, setup uncertainty 0.215 ns),
laid out again from synthesis in release 2.0's outline, pin plan, macro places and spare plan, as a faster
drop-in grade of 2.2. Ports, registers, ``ID`` (0x5244_0003), the frame schedule (5,504 core cycles a frame,
now 39.3 us) and the output latency are those of 2.2. At 140 MHz the segment reader takes up to 105 MS/s
(96 samples every 128 cycles). The other clocks and every interface budget stay as they are.

The func constraints of the grade are ``constraints/func_fast.sdc``, which sets clk_core's period and setup
uncertainty and then reads release 2.2's func constraints unchanged. Releases 1.0 to 2.2 read
``constraints/func.sdc`` alone and keep 8.333 ns and 0.25 ns there.

SRAM reads at 7.142 ns
----------------------

At the slow corner the 512-word macros give read data 6.42 to 6.86 ns after the clock, over the clock slew and
load of their Liberty tables (1P 512x64 and 2P 512x32), and the sign-off's 5% late derate makes that 6.74 to
7.21 ns. Address hold into them reaches 1.38 ns. The budget of a read into a register at the macro's pins is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 512-word macros (ns)
     - 256-word macros (ns)
   * - clk_core period
     - 7.142
     - 7.142
   * - setup uncertainty, 3%
     - -0.215
     - -0.215
   * - read access at 1.08 V, 125 C, at the clock slew and load of the layout
     - -6.59
     - -5.4
   * - the same with the 5% late derate
     - -6.92
     - -5.7
   * - setup of the scan flop with set and reset (``sg13g2_sdfbbp_1``)
     - -0.22
     - -0.33 (``sg13g2_sdfrbpq_1``)
   * - left for the clocks' lead and on-chip variation
     - -0.21
     - 0.90

So no read of a frame-buffer or state bank can be taken in one cycle with a balanced tree. Release 3.0 keeps
one-cycle reads and gives each 512-word macro's capture registers a later clock than the macro's own
(useful skew). Every capture register of a macro hangs behind the bank's read-data gate, so the tree stage
adds buffers after that gate and resizes its leaves until the read slack reaches its target or the latest
capture register lies 0.35 ns behind the macro's clock pin, the specification's limit. Its offset counts
the late arrivals at the slow corner, where it is largest. The capture registers use the scan flop with set and
reset, whose setup is about 0.1 ns shorter than that of the flop with reset alone, with the set input tied
high. On the routed layout a step of the ECO stage trims each macro's offset again on extracted wires. The
macros' enable and write-enable pins keep their timing, since the macro's own clock does not move, and they
have more than 4 ns of setup to spare. Run record speed grade profile gives the choice, and run record
speed grade layout the tries.

Two-cycle reads were not taken. The frame buffer's stride order alternates banks only while a record starts at
a multiple of eight, and every slot reads 128 beats in 128 cycles, so a read of the same bank in two
consecutive cycles could not be skipped without a reorder buffer and a longer reader pipe.

The state banks keep release 2.2's slot schedule: a channel's state is read on the second edge after the
channel enters, registered on the third and written on the ninth, with channels four cycles apart, so a read
and a write in one bank would need two entries seven cycles apart and never meet. The assertions of section
State banks and SRAM read timing stand unchanged.

Clock trees
-----------

The trees are built as release 2.2's, with leaves of at most eight sinks and a 130 ps slew aim at the slow
corner. The clk_core skew with the SRAM clock pins counted stays at most 0.5 ns at slow, typical and fast,
since the capture registers are the latest sinks of the domain. ``make clock_report`` on the level's layout
gives each macro's offset from its capture registers at the three corners and fails above 0.35 ns.

Bench figures at 7.142 ns
-------------------------

The top-level testbench takes clk_core's period from its plusarg, but two of its clock figures are fixed
at 120 MHz: clk_adc gaps of 100 ns for the monitor and a lossless core stop of 3.43 us. At 7.142 ns both
change, and a case of the grade's own tests them on the 3.0 copy (``make fast-bench-figures``).

The clk_adc monitor counts clk_core cycles, so its reach in time shrinks with the period. The 12 cycles
within which it must reset the ADC domain are 85.7 ns at 7.142 ns, so every gap of 85.7 ns or more must
reset the domain before clk_adc returns, and the case runs gaps of 86 ns at random phases. A window two
cycles too long acts within 14 cycles, which is 100.0 ns at 7.142 ns, so a 100 ns gap cannot tell it from
the right one, while the case fails on it (``make fast-bench-figures-fault``). A gap shorter than the
8-cycle window (57.1 ns) is not seen, and the case runs gaps of 57 ns to show it. Over six seeds the reset
followed the last clk_adc edge by 11.0 to 12.0 clk_core cycles.

The longest lossless stop follows from section Stop and restart with the slot of 914.2 ns, which brings
A = 128 x 80 / 140 = 73.1 samples. Terms in clk_core cycles shrink with the period, while the two clk_adc
cycles in each pointer crossing stay 25 ns. The crossing at a decision (two clk_adc and four clk_core
cycles) therefore holds 4.3 samples, and the restart lasts 131 + 3 x 128 + 6 = 521 clk_core cycles and two
clk_adc cycles before the first freed sample reaches the ADC side. The catch-up after a stop at the bound
follows as in section Stop and restart, and because the reader gains 22.9 samples a slot at 140 MHz, it
catches up within the record whose first segment it reads after the restart.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Phase
     - 120 MHz
     - 140 MHz
     - Derivation at 140 MHz
   * - waiting when the slot in hand ends
     - 207.3
     - 182.6
     - 128 + 4.3 + 2 A - 96
   * - arriving during the drain
     - 256
     - 219.4
     - D x A
   * - arriving after the restart before a segment frees any
     - 285.3
     - 235.7
     - (521 x 7.142 + 25) / 12.5 - 64
   * - longest lossless stop
     - 3.43 us
     - 4.83 us
     - (1,024 - 182.6 - 219.4 - 235.7) x 12.5 ns
   * - ring from the record's start at the end of the first reading slot after a stop at the bound
     - 1,018
     - 1,018.6
     - 1,024 - (6 x 7.142 + 25) / 12.5
   * - ring at the decision for segment ``s`` of record ``c``
     - 932.7 - 341.3 c - 10.7 s
     - 945.4 - 877.7 c - 22.9 s
     - 1,018.6 - A - (4,096 - 44 A) c - (96 - A) s
   * - first decision with fewer than 128
     - c = 2, s = 12 (122.0)
     - c = 0, s = 36 (122.6)
     - (945.4 - 128) / 22.86 = 35.8, so s = 36
   * - caught up after ``stop_req`` fell
     - 110 us
     - 35.7 us
     - (131 + 3 x 128 + 35 x 128) x 7.142 ns

The case checks the bound against the RTL at the worst case. It moves a record by whole samples so that
segment 41 waits a whole slot with the ring at its fullest, raises ``stop_req`` just after that segment is
decided, and lowers it in cycle 126 of a slot, so the first reading decision comes 129.7 cycles later. The
last segment, the empty slot after it and the next record's first segment then pass before a sample is
freed. At 4.83 us the ring peaked at 1,020 or 1,021 samples over twelve seeds and every frame matched the
model. In four seeds a stop of 4.86 us did not overrun and one of 4.88 us did, so the derivation holds
about 3 samples in hand. Most of them are in the crossing term, since segment 41 was decided with 202 or 203
samples from its start against the 205.4 assumed, and the rest in the 131 cycles, which allow for a
metastable synchronizer flop. A stop at a random point of a record, with clk_core running again two cycles
before ``stop_req`` falls, loses nothing at 4.83 us either.

Just beyond the bound the ring overruns after the restart, not during the stop. At 4.90 us it overran
3.7 us after ``stop_req`` fell, while the reader was catching up. The frame in hand is sent whole, since
its record is complete in the ring, and the frame of the record being written is aborted with the
channels read so far (52) and padded, as *Rivulet-DAS ports and registers* gives for an overrun, so the
next frame does not prime. Only a stop that fills the ring while ``stop_ack`` is still high primes the next
frame as section Stop and restart says, which takes at least (1,024 - 182.6 - 219.4) x 12.5 ns = 7.8 us.
The testbench's 16 us stop passes at 7.142 ns with that prime.
