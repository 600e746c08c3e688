Yurimaguas-ASP interface
========================

Yurimaguas-ASP receives two ADC links and a position link, fits every scan
and offers the results over an SPI slave with an interrupt. This document
gives everything that can be seen at the pins and in the registers. Widths,
rounding and the fit itself are defined in the arithmetic section of the
specification (``doc/spec.rst``).

The interface described here is version 2 (``ID`` A52x). Version 1, the
interface of release 1.1, lacks the SCAN_DONE interrupt and is otherwise
the same, as the section Version 1 at the end describes.

Pins
----

Signal pins are 3.3 V CMOS (IOVDD, 3.0 to 3.6 V over the corners) through
the kit's pad cells, and the core runs from VDD at 1.2 V. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

========================= ======= ====== ==============================================
Pin                       Edge    Dir    Function
========================= ======= ====== ==============================================
``adc_dco_a``             west    in     forwarded clock of ADC link A, 50 MHz, DDR
``adc_a_frame``           west    in     frame marker of link A, high on beat 0
``adc_a_data[7:0]``       west    in     data of link A, one byte per beat
``adc_dco_b``             north   in     forwarded clock of ADC link B
``adc_b_frame``           north   in     frame marker of link B
``adc_b_data[7:0]``       north   in     data of link B
``pos_clk``               south   in     forwarded clock of the position link, 50 MHz, DDR
``pos_frame``             south   in     frame marker of the position link
``pos_data[3:0]``         south   in     data of the position link, one nibble per beat
``core_clk``              south   in     core clock, 115 MHz (8.695 ns)
``rst_n``                 south   in     chip reset, active low, asynchronous assertion
``spi_sck``               east    in     SPI clock, mode 0, up to 20 MHz
``spi_cs_n``              east    in     SPI chip select, active low
``spi_mosi``              east    in     SPI data in
``spi_miso``              east    out    SPI data out
``irq``                   east    out    interrupt, active high, level
``test_mode``             east    in     0 in functional operation
``scan_en``               east    in     scan shift enable, 0 in functional operation
``scan_in[3:0]``          east    in     scan chain inputs
``scan_out[3:0]``         east    out    scan chain outputs
========================= ======= ====== ==============================================

``core_clk`` runs without a break whenever ``rst_n`` is high. A link clock
may stop between frames (see Links), and ``spi_sck`` runs only during a
transfer.

``test_mode`` and ``scan_en`` must be held low in functional operation. In
scan shift (``test_mode`` = 1, ``scan_en`` = 1) every flip-flop is clocked
from ``core_clk`` at up to 25 MHz, the reset synchronizers are bypassed so
that ``rst_n`` acts directly, and every clock gate is open. During the shift
only the scan pins and ``core_clk`` have a function.
The tester gives ``scan_in`` and takes ``scan_out`` with 12 ns outside the
chip each (30 % of the 40 ns shift period), and ``scan_in`` may change at
the clock edge. The four chains have about equal length, and their order
is in the layout's scan report.

With ``test_mode`` high and ``scan_en`` low, every flip-flop takes its
functional input at each ``core_clk`` edge. This is the capture cycle of a
scan test, and the chip then differs from functional operation as follows:

* The clocks of link A, link B, the position link and the SPI logic are
  replaced by ``core_clk`` at their roots, so ``adc_dco_a``, ``adc_dco_b``,
  ``pos_clk`` and ``spi_sck`` are ignored. The receivers capture frame and
  data on both ``core_clk`` edges, and the SPI output register changes on
  the falling ``core_clk`` edge, as it does on the falling SCK edge in
  operation.
* Every clock gate is open, so every register behind a gate is clocked on
  every ``core_clk`` edge. The read-back registers, for example, then load
  the outputs of the memories of set 0 at every edge. These outputs keep
  the words of the last read through a chip reset, so after a chip reset
  in test mode ``RB_*`` give the words that set 0 last read, such as the
  last point read back from it, and not 0.
* ``rst_n`` reaches every register directly, because the reset
  synchronizers are bypassed. ``spi_cs_n`` high resets nothing. The
  soft-reset bits of ``CTRL`` no longer reset the link receivers or the
  link side of their FIFOs, but they still clear the core side of their
  links, so they must be left at 0 in test mode.
* The SPI bit counter is cleared only by ``rst_n``, so exactly one SPI
  access is decoded per chip reset. With ``spi_cs_n`` high, its bits are
  taken from ``spi_mosi`` at the rising ``core_clk`` edges from the first
  after ``rst_n`` rises, and it runs as in operation with ``core_clk`` in
  place of SCK. A read gives the register on ``spi_miso`` for rising edges
  25 to 40, and every later bit is ignored until the next chip reset.

A link frame may start at the first rising ``core_clk`` edge at least 4
periods after ``rst_n`` rises, as after a reset in operation. A chip reset
with ``test_mode`` low returns the chip to functional operation.

Links
-----

Each link forwards its clock with the data. A beat is one half period of the
forwarded clock (10 ns). The transmitter sends data centre-aligned: data
and frame are valid 1.75 ns (ADC) or 2.75 ns (position) either side of each
clock edge at the pins. Beat 0 is always captured on a rising edge, so
beats 0, 2, 4 and so on are rising-edge beats.

ADC frame
~~~~~~~~~

One frame carries one sample of four channels and lasts 10 beats (100 ns).
Frames follow each other without a gap at 10 MS/s, but a gap of any whole
number of clock periods is allowed.

====== ========================================== ==========
Beat   ``adc_*_data[7:0]``                        ``frame``
====== ========================================== ==========
0      channel 0, bits 15:8                       1
1      channel 0, bits 7:0                        0
2, 3   channel 1, high byte then low byte         0
4, 5   channel 2                                  0
6, 7   channel 3                                  0
8, 9   sample count, high byte then low byte      0
====== ========================================== ==========

Channels are signed 16-bit two's complement. Link A carries the first order
of colors 0 to 3 (result channels 0 to 3), and link B the third order of
colors 0 to 3 (result channels 4 to 7). The sample count is the 16-bit
number of the sample clock period in which both ADCs sampled, and it
increments by one from frame to frame.

Position frame
~~~~~~~~~~~~~~

One frame lasts 20 beats (200 ns) and carries the stage position latched at
a time given in sample periods.

====== ================================================== ==========
Beat   ``pos_data[3:0]``                                  ``frame``
====== ================================================== ==========
0..7   position bits 31:28, 27:24, ... 3:0                1 on beat 0
8..11  latch time bits 15:12, 11:8, 7:4, 3:0              0
12..19 idle, ignored                                      0
====== ================================================== ==========

The position is a signed 32-bit count of stage steps. The latch time has 4
integer bits, equal to the low 4 bits of the sample count of the sample at
or just before the latch, and 12 fraction bits. A position frame may follow
the previous one directly or after any gap. The receiver delivers a position
frame at the rising edge after beat 11 and only watches beats 12 to 19. A
frame marker there counts as a malformed frame and gives the next frame the
break mark, but the frame already delivered is used.

Malformed frames
~~~~~~~~~~~~~~~~

A receiver starts a frame on a rising-edge beat with ``frame`` high. The
following are malformed, and the frame, unless already delivered, is
discarded and counted in the link's ``LINK_ERR_*`` counter:

* ``frame`` high on a falling-edge beat (the receiver then waits for the
  next rising-edge beat with ``frame`` high)
* ``frame`` high on a rising-edge beat other than beat 0 of a frame in
  progress (the running frame is discarded and a new one starts at this
  beat)
* a complete frame that finds the link's FIFO full (the frame is lost)

The next frame that a link delivers after a malformed frame carries a
break mark, so the core learns that frames went missing. For an ADC link
the core then clears every history entry of that ADC before storing the
new sample. A sample count that is not one more than the previous one has
the same effect. A position frame with the break mark is used normally.

Each link's FIFO holds four frames. At the specified core clock the core
takes every frame long before the next one is complete, so a FIFO can only
fill while ``core_clk`` runs far slower than specified, or while position
frames break the timing between the links. A frame that finds the FIFO full
is lost and leaves the four frames in it untouched. The core receives those
four unchanged and in order, and the next frame after them carries the break
mark, whatever its sample count, and clears the history as above. A point
whose taps lie on both sides of the lost frames is therefore dropped.

Timing between the links
~~~~~~~~~~~~~~~~~~~~~~~~

The position frame that latches at sample ``n`` (latch time integer bits
equal to ``n`` mod 16) must be complete at the pins within 700 ns after the
frame of sample ``n - 4`` is complete, and the frame of sample ``n + 2``
must be complete on both ADC links within 300 ns after the position frame
is complete. A position frame whose samples arrive later can be dropped,
as below, and samples about 1 us or more late can be paired with samples 16
periods older, because the latch time carries only 4 integer bits.

Scans
-----

A scan is a run of ``SCAN_LEN`` consecutive position frames (N, 1 to 512).
It starts at the first position frame that enters the core after a
``CTRL.START`` or, with ``CTRL.RUN`` set, directly after the previous scan.
It ends after exactly N position frames, whether each gave a point or was
dropped, so the end of a scan never depends on the ADC links. Position
frames that the receiver discards as malformed never reach the core and
are not counted. A position frame enters the core when the resampler has
written or dropped its point. Under ``RUN`` the next scan starts, and is
judged lost or not, at its own first position frame. RUN is looked at when
a scan ends. The scan that it arms starts at the next position frame, and
only ABORT cancels it. A host that sees no position frames can end a
filling scan with ``CTRL.ABORT``.

Each position frame gives one point, which is written to the next address
of the filling set, or is dropped. A point is dropped when:

* either ADC has no valid history entry when the position frame is taken
  from the FIFO (its link is in soft reset, its history was cleared and no
  sample has arrived since, or its samples stopped for 35 core cycles or
  more)
* sample ``n + 2`` has not reached the history of both ADCs within 46 core
  cycles (four sample periods) after the position frame was taken from the
  FIFO; the wait ends, and the point is dropped, as soon as a history is
  cleared
* any of the taps ``n - 1`` to ``n + 2`` of either ADC is missing or not
  valid

On the 130 MHz grade the two limits are 39 and 52 core cycles (300 and
400 ns, three and four sample periods at 7.692 ns).

The written points keep their order, so a scan of N frames with D dropped
points fills addresses 0 to N - D - 1, and the fit uses M = N - D points.
An interpolated channel beyond plus or minus 32,767 is saturated, and the
point counts once in ``RES_SATURATED`` however many channels saturated.

Scan sets
~~~~~~~~~

There are two sets of scan memory, 0 and 1. Each is free, filling, full
(waiting for the fit engine), fitting or in read-back. At the start of a
scan the filling side takes set ``s ^ 1``, where ``s`` is the set of the
last scan that got one (set 1 after reset, so the first scan takes set 0),
if that set is free, and otherwise
set ``s`` if that is free. If neither is free, the scan is lost: its N
frames are counted but not stored, ``IRQ_STATUS.OVERRUN`` is set and
``LOST_SCANS`` increments. At the end of a scan its set becomes full. The
fit engine takes a full set when it is idle, and frees it after the last
read of the last pass, or as it takes it when the fit has no points
(M = 0).

A fit of four passes that finds the engine idle frees its set at most 32M /
``FIT_LANES`` + 960 core cycles after the scan's last position frame enters
the core (8M + 960 with four lanes, 16M + 960 with two), and a scan fills in
23N core cycles, so back-to-back scans are all fitted from N = 64 (four
lanes) or N = 138 (two lanes) upwards. The solves between and after the
passes take more than 500 cycles, so shorter scans back to back, down to the
length at which a scan is shorter than its fit, lose scans, and each loss is
reported. The chip with two lanes loses two of eight 64-point scans in the
testbench's train.
On the 130 MHz grade a scan fills in 26N core cycles, so the bound
guarantees every scan from N = 54; as built, scans of 42 points or more keep
up (specification, "130 MHz grade").
A frame is delivered once the receiver has seen the rising edge after its
last data beat (beat 9 of an ADC frame, beat 11 of a position frame), so a
link clock that stops right after that beat's falling edge holds the frame
back until it runs again.

Results and the result lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completing fit writes the whole result bank (registers 0x20 to 0x53) in
one core cycle, sets ``RES_STATUS.READY`` and ``IRQ_STATUS.FIT_DONE``. If
``READY`` was still set, ``RES_STATUS.OVERWRITTEN`` is set too. Results stay
until the next fit completes.

To read a consistent bank while scans run, the host sets ``CTRL.LOCK``,
reads what it needs, clears ``READY`` and clears ``LOCK``. While ``LOCK`` is
set, a completing fit leaves the bank, ``READY`` and ``OVERWRITTEN``
unchanged, sets ``RES_STATUS.LOST`` and ``IRQ_STATUS.RESULT_LOST``, and its
set is freed as usual. A write to ``CTRL`` applies its ``LOCK`` value in the
cycle of the write: a fit that completes in that cycle is lost if the write
sets ``LOCK``, and is stored if it clears it.

A full bank of 44 registers takes about 95 us to read at 20 MHz, longer than
a fit of a short scan, so a host that reads every bank of a train of short
scans loses some of them under the lock, and sees each loss reported.

SPI
---

The slave works in mode 0 (CPOL = 0, CPHA = 0), most significant bit first.
MOSI is sampled on the rising edge of ``spi_sck`` and MISO changes after
the falling edge. One access takes one chip select. Registers are 16 bits
wide at 8-bit addresses.

=========== ==================================================== =========
Access      Bytes on MOSI                                        SCK edges
=========== ==================================================== =========
write       ``0x02``, address, data 15:8, data 7:0               32
read        ``0x03``, address, dummy, then MISO gives data 15:0  40
=========== ==================================================== =========

During a read, MISO gives the register's bits 15 to 0 in the fourth and
fifth bytes. ``spi_miso`` is low whenever it does not carry the data bits of
a read, also while ``spi_cs_n`` is high. Any other command byte makes the
slave ignore the rest of the transfer. Bits after the last byte of an access
are ignored, and a transfer that ends early does nothing, except that a
write takes effect once its 32nd bit has been sampled, whatever ``spi_cs_n``
does afterwards. The dummy byte gives the core time to fetch a register
value across the clock boundary.

=================================== ==========
SPI timing (at the pins)            value
=================================== ==========
SCK period                          50 ns min
MOSI setup and hold at SCK rise     10 ns
MISO valid after SCK fall           20 ns max
``spi_cs_n`` fall to first SCK rise 50 ns min
last SCK fall to ``spi_cs_n`` rise  0 ns min
``spi_cs_n`` high between accesses  100 ns min
=================================== ==========

A write crosses into the core clock domain through a two-stage
synchronizer. Its latency is counted in rising ``core_clk`` edges from the
SCK rise that samples its 32nd bit, and a core edge at the same instant as
that rise counts as the first. The later edge in the table applies when the
first core edge follows the SCK rise too closely for the synchronizer to
take the write, which in a simulation without delays happens only when the
two edges coincide.

======================================================== ==========
Write latency                                            Edge
======================================================== ==========
the register holds the new value                         4th or 5th
``irq`` follows a write of ``IRQ_EN`` or ``IRQ_STATUS``  5th or 6th
======================================================== ==========

The cycle of a write, of which the rules for ``CTRL.LOCK``, W1C bits and
counters speak, is the core cycle that ends at the edge where the register
takes the new value. The counts hold where the synchronizer sees the two
clocks. In the chip they reach it through trees of different insertion
delay, so at the pins an SCK rise that close to a core edge can be counted
one edge off.

After ``rst_n`` rises, the slave accepts a transfer only once ``spi_cs_n``
has been seen high while ``rst_n`` is high. A transfer that was under way
while ``rst_n`` was low is therefore ignored to its end, and only the next
falling chip select starts an access.

Registers
---------

Reset values are given in hex. RW registers can be read back. W1C bits are
cleared by writing 1 and are set by the hardware; a hardware set in the same
cycle as a clear wins. Counters saturate at their maximum and are cleared by
writing any value; an event in the same cycle as the clear leaves the count
at 1. Configuration registers (``SCAN_LEN``, ``PASSES``, ``REF_CH``,
``AMP_MIN``, ``PERIOD_*``) are sampled at a scan's first position frame and
kept with its set, and its fit uses those values, so a write during a scan
takes effect from the next one. ``CTRL.CORR_EN`` is taken when the fit
starts. Reads of unused addresses return 0 and writes to them are ignored.
Bits outside a register's fields read 0, and writes to them are ignored.

======= ================== ====== ======== =====================================================
Address Name               Access Reset    Contents
======= ================== ====== ======== =====================================================
0x00    ``ID``             RO     A52x     15:8 chip code 0xA5, 7:4 version 2, 3:0 fit lanes
0x01    ``CTRL``           RW     0080     see below
0x02    ``SCAN_LEN``       RW     0200     9:0 points per scan N; 0 and values over 512 mean 512
0x03    ``PASSES``         RW     0004     2:0 passes per fit; 0 means 1, over 4 means 4
0x04    ``REF_CH``         RW     0000     2:0 reference channel of the period correction
0x05    ``AMP_MIN``        RW     0040     smallest valid amplitude, in ADC units
0x06    ``PERIOD_LO``      RW     1893     reciprocal period estimate, bits 15:0
0x07    ``PERIOD_HI``      RW     0004     reciprocal period estimate, bits 31:16
0x08    ``IRQ_EN``         RW     0000     4:0 interrupt enables, bits as ``IRQ_STATUS``
0x09    ``IRQ_STATUS``     W1C    0000     0 FIT_DONE, 1 OVERRUN, 2 LINK_ERR, 3 RESULT_LOST, 4 SCAN_DONE
0x0A    ``STATUS``         RO     0000     see below
0x0B    ``RES_STATUS``     W1C    0000     0 READY, 1 OVERWRITTEN, 2 LOST
0x0C    ``LOST_SCANS``     cnt    0000     scans lost for want of a free set
0x0D    ``LINK_ERR_A``     cnt    0000     malformed or lost frames of link A
0x0E    ``LINK_ERR_B``     cnt    0000     malformed or lost frames of link B
0x0F    ``LINK_ERR_POS``   cnt    0000     malformed or lost frames of the position link
0x10    ``RB_CTRL``        RW     0000     15 request, 12 set, 8:0 address
0x11    ``RB_ORD1_0``      RO     0000     read-back first-order word, bits 15:0 (channel 0)
0x12    ``RB_ORD1_1``      RO     0000     bits 31:16 (channel 1)
0x13    ``RB_ORD1_2``      RO     0000     bits 47:32 (channel 2)
0x14    ``RB_ORD1_3``      RO     0000     bits 63:48 (channel 3)
0x15    ``RB_ORD3_0``      RO     0000     read-back third-order word, bits 15:0 (channel 4)
0x16    ``RB_ORD3_1``      RO     0000     bits 31:16
0x17    ``RB_ORD3_2``      RO     0000     bits 47:32
0x18    ``RB_ORD3_3``      RO     0000     bits 63:48
0x19    ``RB_POS_LO``      RO     0000     read-back position, bits 15:0
0x1A    ``RB_POS_HI``      RO     0000     read-back position, bits 31:16
0x20    ``RES_INFO``       RO     0000     2:0 passes used, 3 singular, 4 amplitude, 5 correction, 15:8 channel valid
0x21    ``RES_POINTS``     RO     0000     9:0 points fitted M
0x22    ``RES_DROPPED``    RO     0000     9:0 points dropped in the scan
0x23    ``RES_SATURATED``  RO     0000     9:0 points with a saturated channel
0x24    ``RES_PERIOD_LO``  RO     0000     reciprocal period after the last correction, 15:0
0x25    ``RES_PERIOD_HI``  RO     0000     31:16
0x26    ``RES_REF_LO``     RO     0000     reference position of the scan, 15:0
0x27    ``RES_REF_HI``     RO     0000     31:16
0x30+4c ``RES_AMP_c``      RO     0000     amplitude of channel c (c = 0 to 7), ADC units
0x31+4c ``RES_PHASE_c``    RO     0000     phase of channel c, 16 bits of a turn
0x32+4c ``RES_POS_LO_c``   RO     0000     fitted position of channel c, 15:0
0x33+4c ``RES_POS_HI_c``   RO     0000     31:16
0x50+k  ``RES_ASYM_k``     RO     0000     asymmetry of color k (k = 0 to 3), third-order phase units
======= ================== ====== ======== =====================================================

``CTRL``

=== ============= ======================================================================
Bit Name          Function
=== ============= ======================================================================
0   RUN           scans follow each other while set
1   START         write 1 to start one scan when none is running; reads 0
2   ABORT         write 1 to end a running scan (a lost one too) at once and free its set, or to cancel a START that waits for its first position frame; clears RUN; reads 0
3   LOCK          result lock, as above
4   LINK_RST_A    soft reset of ADC link A while set
5   LINK_RST_B    soft reset of ADC link B while set
6   LINK_RST_POS  soft reset of the position link while set
7   CORR_EN       period correction between passes (reset 1)
=== ============= ======================================================================

START written while a scan is running is ignored. START or RUN written
together with ABORT abort, and RUN is cleared. Writing RUN while no scan is
running starts one as START does. A scan counts as running
(``STATUS[4]``) from its first position frame to its end.

``STATUS``

====== ==========================================================================
Bits   Function
====== ==========================================================================
1:0    state of set 0: 0 free, 1 filling, 2 full or fitting, 3 read-back
3:2    state of set 1
4      a scan is running (including a lost one), from its first position frame
5      the fit engine is busy
6      read-back granted
7      set of the last completed fit (updated when the fit frees its set)
8      ``CTRL.LINK_RST_A``
9      ``CTRL.LINK_RST_B``
10     ``CTRL.LINK_RST_POS``
====== ==========================================================================

Read-back
~~~~~~~~~

Setting ``RB_CTRL`` bit 15 requests set ``RB_CTRL[12]`` for read-back. The
request is granted (``STATUS[6]``) when that set is free and the filling
side does not take it in the same cycle; the filling side always wins. While
granted, the set stays in read-back and no scan can use it. Every write to
``RB_CTRL`` with bit 15 set reads the three words at ``RB_CTRL[8:0]`` into
``RB_*`` within 8 core cycles of the write, or of the grant if the set is
not yet granted. Clearing bit 15 frees the set, and changing bit 12 while
granted frees the old set and requests the other. A set holds the points of
the last scan that filled it, until a scan fills it again.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS`` with its enable bit set is
1. It comes from a register and is valid at the pin within one core clock
period of that register's clock edge; the host samples it on its own
clock. LINK_ERR is set on every link error, also when the counter is
saturated. FIT_DONE is set when a fit completes (also when the bank is locked),
OVERRUN when a scan is lost, LINK_ERR when a link counter increments,
RESULT_LOST as described above, and SCAN_DONE when a scan ends. Bits 15:5
of ``IRQ_EN`` and ``IRQ_STATUS`` read 0, and writes to them are ignored.

SCAN_DONE lets the host move the stage to the next mark as soon as the last
position frame of a scan has been taken, without polling ``STATUS[4]``. It
is set on the falling edge of ``STATUS[4]``, whether the scan's points were
stored, the scan was lost for want of a set, or ``CTRL.ABORT`` ended it.
The timing is as follows, with ``STATUS[4]`` falling at a rising
``core_clk`` edge E:

* SCAN_DONE reads 1 from edge E+1. It is set at the end of the first core
  cycle in which ``STATUS[4]`` reads 0.
* With ``IRQ_EN[4]`` set, ``irq`` rises at edge E+2, one edge after the
  status bit, as for the other bits.
* A W1C write of bit 4 whose effect lands at edge E+1 is a clear in the
  same cycle as the set, so SCAN_DONE stays set.
* ``irq`` follows a write of ``IRQ_EN`` or ``IRQ_STATUS`` at the 5th or
  6th core edge, as the write latency table under SPI gives.

A chip reset (``rst_n``) in mid-scan clears SCAN_DONE and sets nothing. An
ABORT written while no scan is running (``STATUS[4]`` reads 0, for example
while a START waits for its first position frame) sets nothing either. A
scan of one position frame (``SCAN_LEN`` = 1) begins and ends in the same
core cycle, so ``STATUS[4]`` never reads 1 and the scan does not set
SCAN_DONE.

As an example, a host that measures a row of marks writes ``IRQ_EN`` =
0x0011 (FIT_DONE and SCAN_DONE) once, and for each mark moves the stage to
the mark and writes ``CTRL`` = 0x0082 (START, with CORR_EN kept). On each
``irq`` it reads ``IRQ_STATUS`` and writes the bits that it found set back
to it. For SCAN_DONE it steps the stage to the next mark and writes START
again once the stage has settled, while the chip fits the scan that just
ended. For FIT_DONE it reads the result bank. A lost scan also sets
SCAN_DONE, so a host that must know whether the points were stored checks
OVERRUN as well, which a lost scan sets at its first position frame.

Resets
------

Every reset is asserted asynchronously and released synchronously in each
clock domain, through a two-stage synchronizer.

============== ===================================================== =========================
Reset          What it clears                                        Minimum length
============== ===================================================== =========================
``rst_n``      every register of the chip, all FIFOs and histories   100 ns low
LINK_RST_A     link A receiver, its FIFO (both sides), ADC A history  200 ns (one SPI access is
                                                                      always longer)
LINK_RST_B     the same for link B                                   200 ns
LINK_RST_POS   position receiver and its FIFO (both sides)           200 ns
============== ===================================================== =========================

While a link is in reset its receiver accepts nothing, its FIFO is empty and
(for an ADC link) its history is invalid, so every point is dropped. The
scan in progress goes on counting position frames. Resetting the position
link stops the position frames, so a running scan waits.

The first access after a reset may come:

* on a link, at the first rising edge of its clock at least 4 clock periods
  after the reset ends. A soft reset ends when ``spi_cs_n`` rises after the
  write that clears its bit. Frames sent earlier may be lost.
* on SPI, with ``spi_cs_n`` falling at least 100 ns after ``rst_n`` rises;
  ``spi_cs_n`` must be high for that time. A soft link reset does not affect
  SPI.

The minimum lengths cover the slowest clock: four cycles of a 50 MHz link
clock or two of the SPI clock complete within 100 ns, and every
synchronizer then holds its reset value.

Version 1
---------

Version 1 is the interface of release 1.1 (``ID`` A51x, version field 1).
It has no SCAN_DONE. Bit 4 of ``IRQ_EN`` and of ``IRQ_STATUS`` reads 0 and
is not writable there (bits 15:4 of both registers read 0, and writes to
them are ignored), so ``irq`` never follows the end of a scan. A host that
needs the end of a scan must poll ``STATUS[4]``, and every poll is a read
of 40 SCK edges (2 us at 20 MHz). Every other rule of this document holds
for both versions, and the host tells them apart by ``ID[7:4]``.
