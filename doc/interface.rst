=================================
Rivulet-DAS ports and registers
=================================

The block has four interfaces, one per functional clock, and each sits on its own edge of the die. The
ADC interface on the west edge brings samples and a pulse marker in clk_adc. The APB4 slave on the north edge
carries configuration and status in clk_apb. The AXI4-Stream source on the east edge sends one frame of 512
words per accepted marker in clk_out. The south edge holds clk_core, the stop handshake and scan. How the
design works inside is described in *Rivulet-DAS specification*.


Ports
=====

Budgets are the input and output delays outside the block in mode ``func``. ADC and AXI4-Stream budgets are
taken against the clock at the pin, and APB budgets against the mean clock arrival at the APB registers.
Inputs are driven by sg13g2_buf_4 and outputs see 10 fF unless stated. In mode ``shift`` every port has
0 ns minimum and 10 ns maximum against scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_adc``
     - in
     - 1
     - clock
     - west
     - 12.5 ns period, stops and restarts without notice
   * - ``adc_clk_ok``
     - in
     - 1
     - async
     - west
     - 6 ns maximum to its reset synchronizer
   * - ``adc_i``
     - in
     - 12
     - clk_adc
     - west
     - input delay 0.5 ns min, 5.6 ns max
   * - ``adc_q``
     - in
     - 12
     - clk_adc
     - west
     - input delay 0.5 ns min, 5.6 ns max
   * - ``adc_marker``
     - in
     - 1
     - clk_adc
     - west
     - input delay 0.5 ns min, 5.6 ns max
   * - ``por_n``
     - in
     - 1
     - async
     - north
     - 6 ns maximum to its first registers
   * - ``clk_apb``
     - in
     - 1
     - clock
     - north
     - 20 ns period
   * - ``apb_presetn``
     - in
     - 1
     - clk_apb
     - north
     - input delay 0 min, 8 ns max
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - north
     - input delay 0 min, 8 ns max
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - north
     - input delay 0 min, 8 ns max
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - north
     - input delay 0 min, 8 ns max
   * - ``apb_pstrb``
     - in
     - 4
     - clk_apb
     - north
     - input delay 0 min, 8 ns max
   * - ``apb_pprot``
     - in
     - 3
     - clk_apb
     - north
     - input delay 0 min, 8 ns max, ignored
   * - ``apb_prdata``
     - out
     - 32
     - clk_apb
     - north
     - output delay 0 min, 8 ns max
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - clk_apb
     - north
     - output delay 0 min, 8 ns max
   * - ``clk_out``
     - in
     - 1
     - clock
     - east
     - 10 ns period, stops when the link drops
   * - ``axis_tdata``
     - out
     - 32
     - clk_out
     - east
     - output delay 0 min, 6.5 ns max, 20 fF
   * - ``axis_tvalid``, ``axis_tlast``
     - out
     - 1 each
     - clk_out
     - east
     - output delay 0 min, 6.5 ns max, 20 fF
   * - ``axis_tready``
     - in
     - 1
     - clk_out
     - east
     - input delay 0 min, 6.5 ns max
   * - ``clk_core``
     - in
     - 1
     - clock
     - south
     - 8.333 ns period, stops only through the stop handshake
   * - ``stop_req``
     - in
     - 1
     - async
     - south
     - 6 ns maximum to its synchronizer
   * - ``stop_ack``
     - out
     - 1
     - clk_core
     - south
     - registered, 6 ns maximum from its register to the pin
   * - ``scan_clk``
     - in
     - 1
     - clock
     - south
     - 40 ns period, mode ``shift`` only
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - in ``func`` held static, timed against clk_core with 2 ns max and 0 min
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - ``shift`` only, 0 while ``test_mode`` is 0

No port accepts a transfer and no output moves while the logic behind it is in reset. ``axis_tvalid`` falls
as the output domain reset asserts, also while clk_out is stopped, and ``axis_tdata`` and ``axis_tlast`` hold
until the release, except that ``por_n`` clears them to 0 at once. No transfer completes on any clk_out edge
in the reset. A reset that asserts right at a clk_out edge may still let the transfer of that edge through,
and the block then counts it as the port showed it. The capture unit takes its domain reset on the first
clk_adc edge after it asserts (section ADC interface). ``apb_prdata`` and ``apb_pslverr`` are 0 while the APB
domain is in reset.
``stop_ack`` is 0 while the core is in reset.


ADC interface
=============

Samples are taken on every rising edge of clk_adc. A sample with ``adc_marker`` high opens a record, and the
record takes that sample and the next 4,095. Samples outside a record are dropped. A marker inside an open
record closes it and opens a new record at that sample (an early marker). ``adc_clk_ok`` low holds the ADC
domain in reset. The sample taken on the last clk_adc edge before the ADC domain reset asserts is still
written if it belongs to a record, and a marker there opens a record that the reset then cuts. No later sample
is written. If clk_adc is stopped, that sample is written on the first edges after it runs again. A stop of clk_adc longer than the monitor window resets the ADC domain
as well, and shorter stops are listed in *Rivulet-DAS specification*, section Clock monitors.


APB4 registers
==============

The slave inserts wait states only around its reset. ``apb_pready`` is 0 while the APB domain is in reset
and in the first clk_apb cycle after the release, and 1 otherwise, so in normal operation every transfer
takes two cycles. ``apb_prdata`` and ``apb_pslverr`` are registered on the clk_apb edge that ends the setup
phase and held through the access phase, so a read returns the register as it was on that edge. A write
takes effect on the edge that ends the access phase. A transfer whose setup phase fell inside the reset
waits in its access phase; the first cycle after the release then stands in for its setup phase, and the
transfer completes on the next edge.
``apb_pslverr`` is 1 for an address that is not word-aligned, an address above the last register (0x028 in
release 1.0, 0x02C in revision 1.1), and a write to a read-only register. Such an access has no effect and reads 0. ``apb_prdata`` is 0 for every write. Byte
strobes are honoured on the read-write registers, a write with a byte's strobe low leaves that byte, and
``apb_pprot`` is ignored. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5244_0001 (1.0), 0x5244_0002 (1.1 and 2.0), 0x5244_0003 (2.1)
     - block identifier, which tells the revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - configuration apply and domain reset bits
   * - 0x008
     - ``CONFIG``
     - RW
     - 0x0000_0320
     - carrier bin and gauge length
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_000E
     - domain, stop and clock levels
   * - 0x010
     - ``FRAMES_SENT``
     - RO
     - 0
     - [15:0] frames whose 512th word was written to the output buffer, padded ones included
   * - 0x014
     - ``FRAMES_ABORTED``
     - RO
     - 0
     - [15:0] frames that ended with an abort slot or were cut by a core reset
   * - 0x018
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - [15:0] frames not admitted to the output buffer
   * - 0x01C
     - ``FRAMES_PRIMED``
     - RO
     - 0
     - [15:0] frames primed by the prime flag or missed pulses
   * - 0x020
     - ``FRAME_CYCLES``
     - RO
     - 0
     - [12:0] cycles of the last complete frame
   * - 0x024
     - ``ABORT_CHANNELS``
     - RO
     - 0
     - [10:0] channels updated by the last aborted frame
   * - 0x028
     - ``FRAMES_STARTED``
     - RO
     - 0
     - [15:0] frames started
   * - 0x02C
     - ``OUTLIER``
     - RW
     - 0x0000_0301
     - outlier factor and run limit (revision 1.1 only)

The resets in the table are the values after ``por_n``. An APB reset alone returns ``CTRL[3:1]``,
``CONFIG`` and, in revision 1.1, ``OUTLIER`` to them and leaves the rest, as section Resets describes.
Release 1.0 has no register at 0x02C, and an access there gets ``apb_pslverr``.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ``APPLY``
     - RW
     - 0
     - A write of 1 copies ``CONFIG`` (and in revision 1.1 ``OUTLIER``) into the held copy and starts a
       transfer to the core. Reads 1
       while the transfer is pending. A write of 1 while it is pending is ignored, and a write of 0 does
       nothing.
   * - 1
     - ``CORE_RST``
     - RW
     - 0
     - holds the core, ADC and output domains in reset while 1
   * - 2
     - ``ADC_RST``
     - RW
     - 0
     - holds the ADC domain in reset while 1
   * - 3
     - ``OUT_RST``
     - RW
     - 0
     - holds the output domain in reset while 1

All four bits are written through byte strobe 0.

.. list-table:: CONFIG
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 6:0
     - ``CARRIER``
     - RW
     - 32
     - carrier bin ``k_c``, 0 to 127 (byte strobe 0)
   * - 11:8
     - ``GAUGE``
     - RW
     - 3
     - gauge length ``G`` minus one, for G = 1 to 16 (byte strobe 1)

``CONFIG`` reaches the core only through ``CTRL.APPLY``. The held copy is loaded on the access edge of the
APPLY write, and the core's working copy within 4 clk_core cycles of it. The first frame whose first slot is
decided after that uses the new values, and it primes if either value changed. An APPLY with unchanged
values primes nothing, and a change that has not yet been taken by a frame still primes the next frame
whatever later transfers carry. The held copy, the transfer and the working copy are on the power-on reset
only, where they take the registers' reset values (``CONFIG`` 0x0000_0320 and, in revision 1.1, ``OUTLIER``
0x0000_0301).

.. list-table:: OUTLIER (revision 1.1)
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 1:0
     - ``FACTOR``
     - RW
     - 1
     - a phase error is an outlier when ``mag > D << (FACTOR + 1)``, so the factor on the running deviation
       is 2, 4, 8 or 16 (byte strobe 0)
   * - 11:8
     - ``RUN_LIMIT``
     - RW
     - 3
     - outliers held in a row before the next is taken, 0 to 15; 0 turns rejection off (byte strobe 1)

``OUTLIER`` reaches the core with ``CONFIG`` in the same held copy, transfer and working copy, so both
arrive together. The frame that first uses a new ``OUTLIER`` is the frame that first uses a new ``CARRIER``
or ``GAUGE`` from the same APPLY, and every channel of that frame is judged with it, although the unwrapper
works on the frame several slots after the reader decided it. A transfer that changes only ``OUTLIER``
primes nothing, so every channel keeps its state and its ``RUN`` count. No port shows which frame first
used such a transfer. A frame whose first slot is decided more than 4 clk_core cycles after the APPLY
access edge uses it, one decided before that edge does not, and between the two the order is free. A lowered ``RUN_LIMIT`` applies to
counts already at or above it, whose next outlier is taken. At its reset value ``OUTLIER`` gives the fixed
rule of release 1.0 (``mag > 4 D`` and ``RUN < 3``), so software that never writes it sees the behaviour of
1.0 whatever it writes to the other registers. The rule is given in *Rivulet-DAS specification*, section
Unwrapper.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning while 1
   * - 0
     - ``APPLY_PENDING``
     - a configuration transfer is pending (same as ``CTRL.APPLY``)
   * - 1
     - ``CORE_IN_RESET``
     - the core domain is in reset
   * - 2
     - ``ADC_IN_RESET``
     - the ADC domain is in reset
   * - 3
     - ``OUT_IN_RESET``
     - the output domain is in reset
   * - 4
     - ``STOP_ACK``
     - ``stop_ack`` is high
   * - 5
     - ``ADC_CLK_LOST``
     - the clk_adc monitor has seen no edge for 8 clk_core cycles
   * - 6
     - ``OUT_CLK_LOST``
     - the clk_out monitor has seen no edge for 8 clk_core cycles
   * - 7
     - ``STOP_REQ``
     - ``stop_req`` is high (revision 2.1; 0 in earlier revisions)

Bits 1 to 6 pass a two-flop synchronizer in clk_apb and show a change within 60 ns. They reset to the
values of all three domains in reset, so ``STATUS`` reads 0x0000_000E until the synchronizer has caught up.
In revision 2.1 bit 7 passes the same synchronizer, shows a change of ``stop_req`` within 60 ns as well
and resets to 0, so ``STATUS`` still resets to 0x0000_000E. The synchronizer is on the power-on reset only,
so an APB reset alone leaves bits 1 to 7 following their sources, and the first access after it reads the
live levels.

Counters
--------

The counters live in clk_core on the power-on reset only and wrap at 2\ :sup:`16`. They reach clk_apb as one
snapshot of all seven registers taken in a single clk_core cycle, so two registers read one after the other
may come from different snapshots, but a register never shows a partly updated value. A snapshot loop takes at
most 113 ns and its copy into clk_apb at most 80 ns, so an event shows in a read whose setup phase ends
250 ns or more after it. A frame's start, abort and done count when its slot's tag closes, 132 clk_core
cycles after the slot was decided, and its prime when its first tag leaves the unwrapper, about 350 cycles
after the decision. A core reset counts the frames it cuts in its first cycle.

``FRAMES_STARTED`` counts every frame start, including frames that abort before their first segment.
``FRAMES_ABORTED`` counts frames ended by an abort slot (an early marker, an overrun or an ADC reset with the
record incomplete) and frames cut by a core reset, which are counted in the first clk_core cycle of that
reset. A core reset cuts the frame in hand and any frame whose first slot was decided before the reset, up to
three, and each of them is counted once in ``FRAMES_STARTED`` and ``FRAMES_ABORTED``. ``FRAMES_PRIMED`` counts frames that the prime flag (power-on, a change of ``k_c`` or ``G``, capture
lost during a clk_core stop) or two or more missed pulses prime, not a frame whose channels all prime through
its history alone (for example after two frames that ended with ``K`` = 0). ``FRAMES_SENT`` and
``FRAMES_DROPPED`` count frames written in full to the output buffer and frames refused at their start
(section Frame loss).

``FRAME_CYCLES`` holds the cycles of the last complete frame, counted as 128 times the number of slots that
read one of its segments. A complete frame therefore reads 43 x 128 = 5,504, whatever the empty slots in
between. The workload run reads it over APB and prints the largest value over its complete frames as
``FIGURE frame_cycles N``.

``ABORT_CHANNELS`` holds ``K`` of the last aborted frame, the number of channels, from channel 0, whose state
that frame updated (0 to 1,023). It is the count that a testbench needs to follow the two-pulse differences
of the next frame. A frame cut by a core reset updates it too, with the channels written before the reset
(0 for a frame whose first slot was decided but whose first segment never reached the channel state), since
the stream cannot show that count.


Frame format
============

Each accepted marker opens one frame. Every frame on the port is exactly 512 words, and ``axis_tlast`` is
high on the 512th. Word ``w`` is ``{rate[2w + 1], rate[2w]}``, so channel ``2w`` is in bits 15:0. A rate is
a signed 16-bit strain rate, and 0x8000 means "no estimate", which a primed channel or a padded word
carries. The word 0x80008000 pads an aborted frame from channel ``K`` on, and the word holding channel
``K - 1`` is ``{0x8000, rate[K - 1]}`` when ``K`` is odd. Frames follow in marker order, and ``axis_tvalid``
may fall between any two words. A word written by the core reaches the port within one clk_core cycle and
six clk_out cycles while ``axis_tready`` is high. The exception is a frame that starts while the aborted
frame before it is still being padded. Words that it writes before the padding is complete wait in the
buffer until then, and the limit does not apply to them.

An output reset other than ``por_n`` that cuts a packet is followed, once the domain is released, by one word
0x80008000 with ``axis_tlast`` high, so that packet is shorter than 512 words, unless 511 words had been
taken, when it is whole with 0x8000 in channels 1,022 and 1,023. The framer should drop a short packet.
``por_n`` clears the port's word counter, so a packet that it cuts is not closed. A framer that is not reset
with the block sees it joined to the next packet, which is then longer than 512 words. The next packet carries
the first frame after power-on, which primes, so dropping the joined packet loses no estimate.


Frame loss
==========

Only the frame that an event interrupts may be lost, and every other frame matches the reference model.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Event
     - What is sent
     - Channel state and history
   * - Early marker, ring overrun, ADC reset or clk_adc stop while the record is still being written
     - the ``K`` channels processed so far, then padding up to word 512, counted in ``FRAMES_ABORTED``
     - channels 0 to ``K - 1`` updated, the rest take the two-pulse difference in the next frame
   * - The same after all 4,096 samples of the record were in the ring
     - the frame in full, because the core finishes every frame whose samples are all in the ring
       before it clears the ring
     - unchanged
   * - Records behind the interrupted one whose markers were written before an overrun or ADC reset
     - each opens a frame that aborts at its first slot (``K`` = 0), sent padded or refused as above
     - the rest take the two-pulse difference in the next frame
   * - At the frame's start the output buffer is full, an earlier frame cut by a full buffer is still
       padding, or two earlier frames still owe words
     - nothing, counted in ``FRAMES_DROPPED``
     - the frame is processed
   * - The output buffer fills during an admitted frame
     - the words before the first one that found it full, then padding up to word 512 as space returns
     - the frame is processed
   * - Output reset or clk_out stop
     - nothing more of the frame being written after the last word taken before the reset, and no padding.
       Frames that start before the clear has finished are dropped. One closing word follows the release if
       a packet was cut.
     - unchanged
   * - Core reset (``por_n`` or ``CTRL.CORE_RST``)
     - nothing more of the frame in hand, since the output domain is reset with the core
     - as for an aborted record, with ``K`` the channels written before the reset, and 0 for each frame
       whose first slot was decided before the reset but had not reached the channel state
   * - Power-on, a change of ``k_c`` or ``G``, capture lost during a clk_core stop, two or more missed
       pulses
     - the frame with 0x8000 in every channel
     - the frame primes every channel
   * - One missed pulse
     - the frame, with 0x8000 from the previous frame's ``K`` on
     - channels below that ``K`` take the two-pulse difference, the rest prime

A stop of clk_adc too short for the monitor spoils up to two frames without an abort, as the specification
describes in section Clock monitors.


Resets
======

Each domain reset asserts asynchronously and is released on an edge of its own clock. Its sources are:

.. list-table::
   :header-rows: 1
   :widths: 12 42 46

   * - Domain
     - Asserted by
     - Released
   * - APB
     - ``por_n`` low, ``apb_presetn`` low
     - on the 2nd clk_apb edge after both are high
   * - core
     - ``por_n`` low, ``CTRL.CORE_RST``
     - on the 16th clk_core edge after the APB release has passed a two-flop synchronizer into clk_core
       and the request has gone, so at least 18 clk_core edges after the APB release
   * - ADC
     - ``por_n`` low, the core reset, ``adc_clk_ok`` low, ``CTRL.ADC_RST``, clk_adc lost
     - on the 18th clk_adc edge after its permit rises in clk_core, which needs every source gone and the
       ring clear done, so at least 16 clk_adc edges after the core release
   * - output
     - ``por_n`` low, the core reset, ``CTRL.OUT_RST``, clk_out lost
     - on the 18th clk_out edge after its permit, which needs every source gone and the output buffer
       clear done, so at least 16 clk_out edges after the core release

After ``por_n`` the order is therefore APB, core, then the ADC and output domains. Every core unit takes the
release one clk_core cycle after the controller, all in the same cycle. ``CTRL.CORE_RST`` asserts the core
reset on the 4th or 5th clk_core edge after the bit is set, and a core reset asserted that way waits for clk_core
if it is stopped. ``por_n``, ``adc_clk_ok``, ``CTRL.ADC_RST`` and ``CTRL.OUT_RST`` assert their domains at
once, even with clk_core stopped.

Minimum lengths
---------------

Every source asserts its domain asynchronously or through a reset synchronizer that holds it until clk_core
has seen it, and the controller then runs the full release sequence. A source pulse therefore only has to
pass the reset tree cleanly. The reset and clock controller's unit testbench applies every source at 2 ns.
The block's minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Source
     - Minimum
     - Domain held in reset at least
   * - ``por_n`` low
     - 1 us
     - every domain, through its full release sequence
   * - ``apb_presetn`` low
     - 2 clk_apb cycles
     - 2 clk_apb cycles
   * - ``CTRL.CORE_RST``
     - one write of 1, then a write of 0
     - 17 clk_core cycles, and the ADC and output domains until their clears
   * - ``CTRL.ADC_RST``
     - one write of 1, then a write of 0
     - 18 clk_adc cycles after the ring clear
   * - ``adc_clk_ok`` low
     - 2 clk_adc cycles
     - 18 clk_adc cycles after the ring clear
   * - ``CTRL.OUT_RST``
     - one write of 1, then a write of 0
     - 18 clk_out cycles after the output buffer clear

The core's 17 cycles clear every pipeline register at once, and the clears that follow realign the pointers
before a partner is released. A clock that is lost keeps its domain in reset until it runs again.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - What it does
     - What it leaves
   * - APB
     - ``CTRL[3:1]``, ``CONFIG`` and, in revision 1.1, ``OUTLIER`` return to their reset values, so a
       domain held by a ``CTRL`` bit is released. Writes in reset are lost and reads return 0.
     - a pending APPLY transfer, which completes, the held and working configuration, the counters, and
       every other domain
   * - core
     - resets the core, ADC and output domains. ``stop_ack`` and ``axis_tvalid`` fall. After the release
       the core clears the ring and the output buffer, the ADC and output domains follow, and the first
       frame opens at the first marker after the ADC release.
     - the working configuration, the counters, the frame history and missed-pulse timer, and the APB
       domain
   * - ADC
     - capture stops on the next clk_adc edge, after the sample taken before the reset. The core finishes the frame in hand if its samples are all in the ring and aborts it
       otherwise, then clears the ring, and the ADC domain is released.
     - the core and output domains
   * - output
     - ``axis_tvalid`` falls as the reset asserts, and ``axis_tdata`` and ``axis_tlast`` hold. The core
       abandons the frame being written, clears the output buffer, and the domain is released. A cut packet
       is then closed.
     - the core and ADC domains, whose frames are processed normally

The first cycle after a reset
-----------------------------

A reset ends when its domain is released, which ``STATUS`` bits 1 to 3 show within 60 ns. An access in the
first cycle after that is served normally:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - First cycle after release
   * - APB
     - The domain is released on the 2nd clk_apb edge with ``apb_presetn`` and ``por_n`` high.
       ``apb_pready`` is 0 up to the edge after the release, so an access started at any time after
       ``apb_presetn`` rises is served and sees the reset values, with at most three wait states.
   * - core
     - APB accesses are not affected. An APPLY written just after the release is taken like any other,
       since the transfer is on the power-on reset.
   * - ADC
     - A sample on the first clk_adc edge after the release is captured, and a marker there opens a record.
   * - output
     - ``axis_tvalid`` is 0 in that cycle, so ``axis_tready`` there moves nothing. A closing word is
       presented from the 2nd clk_out edge after the release, and buffered words from the 5th at the
       earliest.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An APB access against a core status update
     - The counters are read-only and a write gets ``apb_pslverr`` with no effect. A read returns one
       whole snapshot, older or newer. The order is free.
   * - A ``CONFIG`` or ``OUTLIER`` write while APPLY is pending
     - The register changes and the held copy does not. The transfer in flight carries the earlier value.
   * - A transfer that lands while a channel holds an outlier run (revision 1.1)
     - The frames already decided keep the setting they carry, even where the unwrapper reaches the channel
       after the load. The first frame decided after the load judges the channel's step in that frame with
       the new ``FACTOR`` and compares its ``RUN`` count with the new ``RUN_LIMIT``.
   * - ``CTRL.APPLY`` while a transfer is pending
     - The APPLY is ignored and the held copy never changes mid-transfer. Reset bits written in the same
       access take effect.
   * - The core taking a configuration in the cycle the working copy loads
     - The load wins, and the next frame uses the new values. It primes if ``k_c`` or ``G`` changed (in
       revision 1.1 a change of ``OUTLIER`` alone primes nothing).
   * - A ``CTRL`` reset bit against an APB access in flight
     - The ``CTRL`` bits never reset the APB domain, so the access completes normally. An APPLY in the
       same write completes even though the core is held in reset.
   * - A reset during a clear handshake
     - The handshake registers are on the power-on resets. A core reset during a clear lets it finish and
       then runs a new one. An ADC or output reset lets it finish, and the partner is released only after
       the clear that follows its own request. ``por_n`` ends it with both pointers at 0.
   * - ``stop_req`` during a reset
     - ``stop_req`` is seen during a core reset, but ``stop_ack`` stays 0 until the core is released. It
       then rises at the 4th slot decision, 4 x 128 = 512 clk_core cycles after the units' release, and
       no segment is read in between. A core reset while ``stop_ack`` is high drops it. An ADC or output reset does not touch
       the handshake. While ``stop_req`` is high the core starts no ring clear after an ADC reset, so an ADC
       reset alone is released only after ``stop_req`` falls, even with clk_core running.
   * - A marker during a record (early marker)
     - The record closes and a new one opens at the marker. The frame of the closed record is aborted
       when the core reads the segment that holds the marker, with ``K`` the channels of the segments
       before it, and the next frame is based at the marker. That frame starts while the aborted one is
       still being padded, waits behind the padding in the output buffer and is sent in full.
   * - Capture lost while clk_core is stopped
     - The ring overrun or ADC reset is seen when clk_core runs again, the frame in hand is aborted if
       incomplete, and the next frame primes. ``stop_req`` may fall as soon as clk_core restarts, since a
       loss that reaches clk_core just after the restart still counts (*Rivulet-DAS specification*,
       section Frame history, missed pulses and priming).
   * - Two ``CTRL`` reset bits set together
     - Each domain follows its own sources, and the partner domains are released after the core.
