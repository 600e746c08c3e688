Yurimaguas-ASP specification
============================

Yurimaguas-ASP fits the mark signals of a scanner alignment sensor. Scanning
a mark under the self-referencing interferometer gives eight detector
channels, the first and third diffraction orders of four colors. Each
channel sees a sinusoid in stage position. The chip resamples every channel
at the instants when the stage position was latched, stores a scan of up to
512 points, and fits offset, cosine and sine terms per channel by least
squares. From them it reports amplitude, phase and the aligned position of
each channel, and the order-to-order asymmetry of each color. The period
estimate is corrected from the phase difference between the two halves of
the scan, over up to four passes.

The chip is built flat on IHP SG13G2 with a pad ring, a 115 MHz core clock
and six SRAM macros. Its planned size is about 48,000 standard cells after
synthesis with two fit lanes and about 56,000 with four, well over the first
estimate of 32,000. The kit has no full-adder or half-adder cell, so
synthesis builds every adder and multiplier from simpler gates, and the
arithmetic units take most of the cells: about 14,000 in the solver, about
9,000 each in the resampler and the phase generator, and about 3,500 in each
lane (the synthesis run record "Synthesis run: four fit lanes against two",
section Cell counts). Two to four fit lanes remain the accepted range. The
chip (releases 1.1 and 1.2) is built with two; the four-lane derivative
``yasp_chip_lanes4`` is release 1.2's function with four, in a die of its
own. Synthesis of the derivative's sources gives 56,770 cells, 11,236 of
them registers: 982,167 um2 of standard cells without pads, 163,093 um2
more once the flops become scan flops, and 759,849 um2 of SRAMs. The pins,
registers and protocols are in ``doc/interface.rst``.

Units
-----

==================== ============== ===========================================================
Module               Clock          Job
==================== ============== ===========================================================
``yasp_chip``        all            pad ring, instantiates the core
``yasp_core``        all            wiring of the units, clock muxes, reset synchronizers
``yasp_adc_rx``      ``adc_dco_*``  DDR capture, deframing, write side of its FIFO (two)
``yasp_pos_rx``      ``pos_clk``    DDR capture, deframing, write side of its FIFO
``yasp_async_fifo``  both           Gray-pointer FIFO, four entries in flip-flops (three)
``yasp_resampler``   ``core_clk``   sample histories, tap check, cubic interpolator
``yasp_scan_buffer`` ``core_clk``   two sets of three SRAMs, set owners, fill and read control
``yasp_phase_gen``   ``core_clk``   phase of each point, cosine and sine table, basis sums
``yasp_fit_lane``    ``core_clk``   products and 40-bit sums of its channels (``FIT_LANES``)
``yasp_solver``      ``core_clk``   3x3 solves, CORDIC, amplitude, position, period correction
``yasp_fit_ctrl``    ``core_clk``   pass control and point sequencing
``yasp_spi_slave``   ``spi_sck``    shift register, command decode, crossing to the registers
``yasp_regs``        ``core_clk``   configuration, status, results, interrupt
==================== ============== ===========================================================

``FIT_LANES`` is 2 or 4. Elaboration stops on any other value, because a
third lane would serve one order alone at four cycles a point and miss the
latency bound. Half of the lanes serve each order. With four lanes, lane 0
of an order takes colors 0 and 1 and lane 1 takes colors 2 and 3; with two,
one lane takes all four colors of its order.

In the four-lane derivative each lane loads its own copy of its order's
cosine and sine registers, in the same cycle and from the same values as
the phase generator's, whose registers then feed the basis sums alone. Each
copy is placed with its lane, under the half of the SRAM pin edge that
carries its colors' bits. Without the copies the derivative's worst placed
paths ran from the shared registers to the far lanes' products.

Data flow
---------

Receivers
~~~~~~~~~

Each receiver captures its data pins on both edges of its forwarded clock.
The falling-edge flip-flops run on an inverted branch of the link clock,
because the kit has no falling-edge flip-flop. Beats are paired into bytes
(position link) or 16-bit words (ADC links) on the rising edge, a frame is
assembled, and the finished frame is written to the link's FIFO in one
entry: 64 channel bits, the 16-bit sample count and the break mark (ADC), or
the 32-bit position, the 16-bit latch time and the break mark (position).

The FIFOs have four entries with Gray-coded pointers, two-stage
synchronizers in each direction and storage in flip-flops. The write side
checks full before writing, so a frame that finds the FIFO full is lost and
the next frame carries the break mark.

Resampler
~~~~~~~~~

Each ADC has a history of eight entries, one per sample count modulo 8,
each with four channels, the full 16-bit sample count and a valid bit. A
new sample is written at index ``count mod 8``. The valid bits of an ADC
are all cleared by ``rst_n``, its link's soft reset, a FIFO entry with the
break mark, a sample count that is not one more than the previous one, and
35 core cycles without a new sample.

The resampler takes one position frame at a time. It resolves the latch
time's 4 integer bits to the full sample count ``n``: with ``r`` the newest
valid count of ADC A (or of ADC B if A has none), ``n = r + d``, where
``d`` is ``t[15:12] - r[3:0]`` taken as a signed 4-bit number (-8 to 7).
It waits until the newest count of both ADCs is at least ``n + 2`` and then
checks that entries ``n - 1`` to ``n + 2`` of both ADCs are valid and carry
exactly those counts. It drops the point otherwise, as the interface
describes.

The eight channels are interpolated one per cycle with the Catmull-Rom
cubic on taps ``p[-1], p[0], p[1], p[2]`` (samples ``n - 1`` to ``n + 2``) at
the fraction ``t = latch[11:0] / 4096``, in the Farrow form given below.
The results go to the scan buffer as one 64-bit word per order and the
32-bit position.

Scan buffer
~~~~~~~~~~~

Each set holds two RM_IHPSG13_1P_512x64_c2_bm_bist (first order and third
order; channel ``4o + c`` of color ``c`` in bits ``16c + 15 : 16c``) and one
RM_IHPSG13_1P_512x32_c2_bm_bist (position). Point ``k`` of a scan is at
address ``k`` of all three. Every read data bus is registered in its wrapper
with no logic in front of the register, because the macro's clock-to-output
is about 6.5 ns at the slow corner. The wrappers tie the BIST inputs low,
the bit masks high and ``A_DLY`` high.

The set owners and the read-back are described in the interface. The fit
engine reads the position word ahead of the sample words by the depth of
the phase generator, so that cosine and sine reach the lanes in step with
the samples.

Fit engine
~~~~~~~~~~

A fit runs ``PASSES`` passes over the ``M`` written points of a set. Each
pass reads every point once, at ``8 / FIT_LANES`` cycles a point, so a pass
of 512 points takes 1,024 cycles with four lanes and 2,048 with two.

The phase generator computes the phase of each point for the first order
and the third order, looks up cosine and sine in the quarter-wave table and
accumulates the basis sums of each order. With four lanes a point takes two
cycles, and one pair of table copies (cosine and sine) serves the two
orders on alternate cycles. With two lanes a point takes four cycles, so
one table copy makes the four lookups of a point in turn, and one
multiplier and one squarer form the phase and the basis products over those
cycles. The lanes form ``y``, ``y * cos`` and ``y * sin`` for each sample
and accumulate them into the sums of its channel. Each sum is its own
register, and the accumulate loop passes one 40-bit adder and at most a 2:1
select; the products are registered first.

Points ``k < floor(M / 2)`` form half 0, and the rest half 1.

Between passes, only the reference channel ``REF_CH`` is solved, for each
half, and the period correction is applied. After the last pass every
channel is solved on the sums of both halves together, and the
asymmetries are formed.

Pass control
~~~~~~~~~~~~

::

    recip = PERIOD                       (sampled at the start of the fit)
    for p = 1 .. PASSES:
        accumulate the pass with recip
        if p == PASSES or not CORR_EN: break
        solve REF_CH on half 0 and on half 1
        if either is singular:                    flag singular, break
        if either amplitude < AMP_MIN:            flag amplitude, break
        dphi = phase(half 1) - phase(half 0), signed 16-bit
        if |dphi| > 16384 or span == 0:           flag correction, break
        q = trunc(dphi * 2^17 / (m * span))      m = 1 (first order) or 3
        if recip - q < 2^17 or recip - q >= 2^32: flag correction, break
        recip = recip - q
    passes used = p
    solve all channels on the sums of pass p

On a flag, pass control keeps the last period and stops correcting. The
sums of the pass just run were made with that period, so the full solve
follows at once and ``RES_INFO`` reports the passes used and the flag.
Bits 3 to 5 of ``RES_INFO`` report only the flag that stopped the
correction; a channel whose full solve is singular shows it in its valid
bit alone. Without ``CORR_EN`` every fit runs one pass, whatever
``PASSES`` says.

With ``M = 0`` no pass runs, passes used is 0, every channel is invalid,
``RES_REF`` and every result are 0, and ``RES_PERIOD`` is the period that
would have been used.

A fit that finds the engine idle frees its set and commits its results at
most 8M + 960 core cycles (four lanes) after the scan's last position frame
enters the core.

Registers and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

``yasp_regs`` holds the configuration, status, counters, read-back words and
the result bank. ``ID`` carries the chip code 0xA5, the interface version
(2) and ``FIT_LANES``, so the two-lane chip reads 0xA522. Version 1 of
release 1.1 reads 0xA512 and has only bits 3:0 of ``IRQ_EN`` and
``IRQ_STATUS``.

Apart from SCAN_DONE, the interrupt sources reach the registers as one-cycle
pulses: the fit engine's commit (FIT_DONE, and RESULT_LOST when the lock
holds the bank back), the scan buffer's lost scan (OVERRUN) and the error
pulses of the three links (LINK_ERR). For SCAN_DONE, ``yasp_regs`` keeps a
copy of the scan buffer's running flag (``STATUS[4]``) one cycle late, and
sets the bit in every cycle in which the copy is 1 and the flag is 0. Every
scan that raised the flag, stored, lost or aborted, therefore sets it one
edge after the flag falls. A scan of one frame begins and ends in the same
cycle, never raises the flag and sets nothing. A set wins over a W1C clear
in the same cycle, and ``irq`` is a register loaded with the OR of
``IRQ_STATUS`` AND ``IRQ_EN``, one edge behind the status. The interface
gives the timing at the registers edge by edge.

Latency budget
~~~~~~~~~~~~~~

Core cycles from the last position frame at the pins to ``irq`` rising
with only FIT_DONE enabled, four passes forced, 512 points, no SPI traffic:

================================================== ========== ========== ============ ============ =============
Item                                               Four lanes Two lanes  Built, two   Built, four  130 MHz grade
================================================== ========== ========== ============ ============ =============
last position frame at the pins to point written   60         60         not apart    not apart    not apart
four passes of accumulation                        4,096      8,192      8,192        4,096        4,096
pipeline fill and drain, 4 x 30                    120        120        not apart    not apart    not apart
reference solve and period update, 3 x 80          240        240        3 x 130      3 x 130      3 x 130
full solve of 8 channels and 4 asymmetries         500        500        325          325          325
results to ``irq``                                 20         20         not apart    not apart    not apart
pipeline stages added for 130 MHz                  none       none       none         none         0
total                                              5,036      9,132      9,008        4,892        4,893
bound                                              6,000      10,000     10,000       6,000        5,529
================================================== ========== ========== ============ ============ =============

The columns "Built" give each level's total as measured by the testbench's
workload run (``FIGURE result_cycles``: 9,008 on the chip, 4,892 on the
four-lane derivative), and the solver's steps as counted in the fit
engine's unit simulation; the passes of the four-lane column are the
point count times two cycles a point, and the other items were not measured
apart. The column of the 130 MHz grade is measured in the same way at
7.692 ns, and its bound is the grade's time goal (section 130 MHz grade).
The reference solve takes about 130 cycles instead of 80, because both
halves are solved in turn on one shared multiplier, and the full solve
takes less than planned, because one channel's system is formed while the
previous one is in the CORDIC and divider.

The bound is the specification's result latency goal, 14,000 - 2,000 x
``FIT_LANES`` core cycles.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``trunc`` rounds toward zero, and
``bitlen(x)`` is the number of bits of a non-negative integer (0 for 0).

Interpolator
~~~~~~~~~~~~

With taps ``pm``, ``p0``, ``p1``, ``p2`` (signed 16-bit) and ``t`` the
12-bit fraction::

    c1 = p1 - pm
    c2 = 2*pm - 5*p0 + 4*p1 - p2
    c3 = -pm + 3*p0 - 3*p1 + p2
    acc = c3
    acc = ((acc * t) >>> 12) + c2
    acc = ((acc * t) >>> 12) + c1
    acc = ((acc * t) >>> 12) + 2*p0
    y   = (acc + 1) >>> 1
    y   = min(32767, max(-32767, y))    saturated if clipped

Phase and table
~~~~~~~~~~~~~~~

The reference position ``ref`` of a scan is the position of point
``floor(M / 2)``, read once at the start of the fit and kept for every pass.
For each point::

    dpos = pos - ref                         signed 32-bit, wrapping
    ph1  = ((dpos * recip) mod 2^32) >> 16    16 bits of a turn
    ph3  = (3 * ph1) mod 2^16

The quarter-wave table has 512 entries
``T[i] = floor(32767 * sin(pi/2 * (i + 0.5) / 512) + 0.5)``, so its
largest entry is 32,767 and no product of two table values or of a table
value and a sample reaches 2^30. For a phase ``ph`` with quadrant
``q = ph[15:14]`` and index ``i = ph[13:5]``:

===== ============= =============
q     sin           cos
===== ============= =============
0     T[i]          T[511 - i]
1     T[511 - i]    -T[i]
2     -T[i]         -T[511 - i]
3     -T[511 - i]   T[i]
===== ============= =============

Sums
~~~~

The sums are defined per half: for each order ``o`` and half ``h``,
``n`` (point count), ``Sc``, ``Ss``, ``Scc``, ``Sss`` and ``Scs``, and for
each channel and half ``Sy``, ``Syc`` and ``Sys``. All sums are 40-bit
signed and cannot overflow for 256 points a half. The phase generator also
keeps ``span = dpos(M - 1) - dpos(0)`` (signed 32-bit, wrapping) of the
pass.

Only the reference solve needs the halves apart, so the hardware keeps each
sum over the whole pass, and over half 0 only for the reference channel and
its order. Half 1 is the whole less half 0, which gives the same values.
The point counts come from ``M`` (``floor(M / 2)`` and the rest).

Solve
~~~~~

A solve takes one set of sums (one half, or both halves added) and gives
a singular flag, a phase ``theta`` and an amplitude ``amp``::

    A = n*(Scc >>> 8) - ((Sc*Sc) >>> 8)
    B = n*(Scs >>> 8) - ((Sc*Ss) >>> 8)
    C = n*(Sss >>> 8) - ((Ss*Ss) >>> 8)
    P = n*(Syc >>> 8) - ((Sy*Sc) >>> 8)
    Q = n*(Sys >>> 8) - ((Sy*Ss) >>> 8)

    e1 = max(0, bitlen(max(|A|, |B|, |C|)) - 23)
    a, b, c = A >>> e1, B >>> e1, C >>> e1
    e2 = max(0, bitlen(max(|P|, |Q|)) - 23)
    p, q = P >>> e2, Q >>> e2

    D = a*c - b*b
    U = c*p - b*q
    V = a*q - b*p
    singular = n < 3 or a <= 0 or c <= 0 or D <= 0 or D < ((a*c) >>> 8)

    e3 = max(0, bitlen(max(|U|, |V|)) - 22)
    u, v = U >>> e3, V >>> e3

The phase comes from a CORDIC in vectoring mode, 16 iterations on 25-bit
``x`` and ``y`` and a 16-bit angle ``z`` that wraps::

    if u < 0: x, y, z = -u, -v, 0x8000
    else:     x, y, z = u, v, 0
    for i = 0 .. 15:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    theta = z mod 2^16
    mag   = x

with ``ATAN[i] = floor(atan(2^-i) / (2*pi) * 65536 + 0.5)``. The amplitude
in ADC units is::

    K     = product over i = 0 .. 15 of sqrt(1 + 2^(-2i))
    KINV  = floor(32767 * 65536 / K + 0.5)
    num   = (mag * KINV) >> 16
    e4    = max(0, bitlen(D) - 24)
    d     = D >> e4
    t     = e3 + e2 - e1 - e4
    amp   = min(65535, floor(num * 2^t / d))

where ``floor(num * 2^t / d)`` is exact for negative ``t`` as well. A
singular solve gives ``theta = 0`` and ``amp = 0``.

Results
~~~~~~~

With ``recip`` the final reciprocal::

    P1 = floor(2^48 / recip)          period in steps, 16 fraction bits
    P3 = floor(P1 / 3)
    pos(channel) = (ref + ((signed16(theta) * Pk) >>> 32)) mod 2^32
    asym(color)  = (theta(third order) - 3 * theta(first order)) mod 2^16
    valid        = not singular and amp >= AMP_MIN

with ``Pk = P1`` for the first order and ``P3`` for the third. A singular
channel reports position ``ref``. The reciprocal must lie between 2^17
and 2^32 - 1 (a period of at most 32,768 steps); a ``PERIOD`` below 2^17 is
taken as 2^17.

Clocks, modes and resets
------------------------

=============== ================================ ============== ======================================
Clock           Source                           Frequency      Contents
=============== ================================ ============== ======================================
``core_clk``    ``core_clk`` pin, south          115 MHz        everything but receivers and SPI shift
``adc_dco_a/b`` forwarded by each ADC            50 MHz, DDR    capture, deframing, FIFO write side
``pos_clk``     forwarded by the metrology board 50 MHz, DDR    capture, deframing, FIFO write side
``spi_sck``     sensor controller                20 MHz max     SPI shift register and decode
=============== ================================ ============== ======================================

All clocks are asynchronous to each other. A ``yasp_clock_mux`` in front of
each link and SPI domain selects ``core_clk`` when ``test_mode`` is high, so
in ``shift`` every flip-flop shifts at 25 MHz from the core clock pin.

``rst_n`` is released through a reset synchronizer in the core, link and
SPI-facing domains. The SPI shift logic uses the core's synchronized reset,
together with ``spi_cs_n`` high, as its asynchronous reset; the SPI clock
is idle while it is released, because the interface requires 100 ns between
``rst_n`` rising and the first chip select. The core arms the SPI decoder
once it has seen ``spi_cs_n`` high after reset, so that a transfer under way
during a reset is ignored.

The received write word and its toggle flag sit in registers that only the
reset resets, so a chip select that rises right after the last SCK edge
cannot clear a write before the core, which takes it on the synchronized
toggle, has committed it.

130 MHz grade
-------------

The grade ``yasp_chip_lanes4_130`` is the four-lane derivative with
``core_clk`` at 130 MHz (7.692 ns), so that a fit's results leave sooner in
time. Pins, registers, modes, ``ID`` (0xA524) and every result bit are the
derivative's. What changes is the meaning in time of the figures that are
counted in core cycles.

Figures in core cycles
~~~~~~~~~~~~~~~~~~~~~~

Two constants of the resampler stand for a time on the links. The grade
derives them again from the 100 ns sample period, to the nearest cycle,
the rule that gives the derivative's 35 and 46 at 8.695 ns. A position
frame still lasts 200 ns, so a point now arrives every 26 cycles.

======================================== ============= ============= =========================
Figure                                   Derivative    Grade         Rule
======================================== ============= ============= =========================
ADC history cleared with no new sample   35 (304 ns)   39 (300 ns)   three sample periods
wait for sample ``n + 2``                46 (400 ns)   52 (400 ns)   four sample periods
position frame, one point                23 (200 ns)   26 (200 ns)   fixed by the link
shortest loss-free scan, four lanes      64 points     54 points     derived below
result latency bound                     6,000         5,529         derived below
======================================== ============= ============= =========================

Every other figure in core cycles counts steps of the logic itself, so it
keeps its count and passes sooner: the write latency and ``irq`` after a
write (4th or 5th and 5th or 6th edge), the read-back into ``RB_*``
(8 cycles), SCAN_DONE and its ``irq`` (edges E+1 and E+2), and the fit's
8M + 960 cycles from the scan's last position frame to the freed set. The
reset lengths are given in nanoseconds and are set by the link and SPI
clocks, so they hold unchanged. The 100 ns of ``rst_n`` are now 13 core
cycles instead of 11.5, and the core's reset synchronizer needs two.

Loss-free scan length
~~~~~~~~~~~~~~~~~~~~~

Back-to-back scans are all fitted when a scan takes no fewer cycles to fill
than the previous fit takes to free its set. At 7.692 ns a scan of N points
fills in 26N cycles, and a four-lane fit frees its set at most 8N + 960
cycles after the last frame, so 26N >= 8N + 960 gives N >= 53.3, and every
scan of 54 points or more is fitted. At 8.695 ns the same rule,
23N >= 8N + 960, gave 64. Shorter scans back to back lose scans, and each
loss is reported as in the derivative. The testbench's trains of 64 and 32
points lie on either side of the new length. As built, back-to-back fits
free their sets 8M + 753 cycles apart, 207 cycles inside the bound, so at
7.692 ns scans of 42 points or more keep up (26N >= 8N + 753) and scans of
41 points fall 15 cycles behind each and lose one after about 25 scans. The
grade's testbench run ``train_grade`` checks trains of 42 points with no
loss and of 41 points with losses, 32 scans each. Every cycle that the added
stages add before the set is freed raises the bound by 1/18 point, so with
S such cycles the length is the next whole number of points at or above
(960 + S) / 18.

Result latency
~~~~~~~~~~~~~~

Results must leave no later in time than on the derivative, whose workload
took 4,892 cycles of 8.695 ns (42.54 us). At 7.692 ns that allows at most
5,529 cycles, which is tighter than the 6,000 cycles that the four-lane
bound still sets. The workload run counts 4,893 cycles at 7.692 ns, on the
derivative's RTL as on the grade's, one more than at 8.695 ns. Part of the
count, the wait for sample ``n + 2`` and the crossings from the links, lasts
a fixed time rather than a fixed number of cycles. That leaves 636 cycles
(5,529 - 4,893) for the stages that the grade adds for timing, and each
enters the latency table with its cost. The grade's timing changes add no
cycle: the solver's sum kind is decoded from the next step into a
register, and each accumulator of the phase generator and the lanes takes
its own copy of the first-point flag from the tag line's previous stage, so
both keep their cycle and every result.
