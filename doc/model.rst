Reference model
===============

The reference model is a plain Python 3 rendering of the arithmetic in the
specification, in integers throughout, so that every register of the result
bank can be compared bit for bit with the chip. It covers the resampler's
interpolator and drop rules, the phase generator, the sums, the solve with
its CORDIC, the period correction and pass control. It needs nothing beyond
the standard library. Floating point appears only where the specification
defines a constant by a formula (the quarter-wave table, ``ATAN`` and
``KINV``), and the self-tests recompute those constants to 45 digits to show
that no rounding lies near a half.

Organization
------------

Everything is in ``model/yasp_model.py``. The functions follow the data flow
and the names of the specification, so a unit can be checked against the
function of the same step.

=============================== ==============================================================
Function                        Contents
=============================== ==============================================================
``TABLE``, ``ATAN``, ``KINV``   constants, built once at import
``interpolate``                 Farrow form of the cubic, returns the sample and a saturated flag
``phase``                       ``ph1`` and ``ph3`` of a position against ``ref`` and ``recip``
``cos_sin``                     quadrant lookup in the quarter-wave table
``accumulate``                  one pass, basis and channel sums per half, and ``span``
``channel_sums``                solver input of one channel, one half or both halves added
``solve_steps``                 every intermediate value of one solve (``A`` to ``amp``)
``solve``                       singular flag, ``theta`` and ``amp``
``cordic_vector``               16 iterations on 25-bit ``x`` and ``y``
``period_correction``           ``dphi``, its bounds and the new reciprocal
``fit``                         pass control and the result bank of one scan
``bank_words``                  registers 0x20 to 0x53 in address order
``scan_link``                   points, dropped and saturated counts per scan
``fitted_scans``                which back-to-back scans get a scan set, for a given fit time
=============================== ==============================================================

``solve_steps`` is meant for checking the solver step by step. Its values
carry the specification's names (``A``, ``e1``, ``D``, ``u``, ``mag``,
``num``, ``t`` and so on). The sums are checked against 40 bits and the
CORDIC registers wrap at 25 bits, as the hardware does, although neither
limit is reached by legal inputs.

``fit`` also takes an optional list that receives the reciprocal used in
every pass, which the case generator prints.

Link level
----------

``scan_link`` turns a case's stimulus into the points of each scan. It
assumes the testbench timing below, under which the only reason for a drop
is a missing tap. A lost ADC frame, whether malformed or not sent, clears
that ADC's history before the next sample is stored, so a point is written
exactly when samples ``n - 1`` to ``n + 2`` of both ADCs were delivered.
Losing sample ``k`` therefore drops the points latched at ``k - 2`` to
``k + 1``, which is two points because frames latch every second sample. A
malformed position frame never reaches the core and does not count towards
a scan, so the scan takes one more frame from the link.

The testbench timing is as follows. ADC frames run back to back on both
links in step from sample ``s0``. Position frame ``j`` latches at sample
``n = s0 + OFF + 2j`` and is complete at the pins together with the ADC
frame of sample ``n + 1``, so sample ``n + 2`` arrives 100 ns later. The
first scan starts with the first position frame, and scans follow each
other when ``RUN`` is set.

Which scans are fitted depends on timing that the specification bounds but
does not fix. ``fitted_scans`` replays the rule for choosing a set with a
given time from taking a set to freeing it and to committing results. With
32-point scans and fit times anywhere between the four passes alone and
8M + 960 cycles, scans 0 and 1 are always fitted, and then scan 2 or scan 3
is lost, or neither. At 64 points every scan is fitted when a fit takes at
most 23N = 1,472 core cycles and frees its set within 23(N + 1) = 1,495
cycles of the scan's last position frame. The latency budget meets this
easily, but the bound of 8M + 960 cycles (1,472) leaves only 23 cycles for
writing the last point if it is counted from the written point.

Cases
-----

``python3 model/gen_cases.py tests/cases`` writes every case. It is
deterministic (fixed seeds) and prints the points, drops, saturated points,
``RES_INFO`` and the reciprocal of every pass for each expected scan. The
stimulus is synthesized in floating point, and the expected results are
computed by the model from the files exactly as written.

The mark has a period of 16,000 steps (reciprocal 268,435). Each
first-order channel is an offset plus a cosine of the stage position, and
each third-order channel runs at three times the phase with its own
amplitude, offset and phase. The amplitudes are 12,000 down to 3,500 for
the first order and 4,000 down to 900 for the third. Gaussian noise of
4 LSB rms is added before the samples are rounded and clipped to the ADC
range. The stage moves 156.25 steps per sample period (312.5 per position
frame), so a 512-point scan covers about 10 periods. The latch fraction
wanders slowly over the whole sample period with a little jitter, so every
interpolation fraction is used, 0 and 4095 included. Frames latch from
``OFF`` = 4 samples after ``s0``.

Each case folder contains five files, each starting with a comment line
that names the command.

================ ===================================================================
File             Contents
================ ===================================================================
``config.mem``   16 words: ``SCAN_LEN``, ``PASSES``, ``REF_CH``, ``AMP_MIN``,
                 ``PERIOD_LO``, ``PERIOD_HI``, the ``CTRL`` value that starts the run,
                 expected scans ``S``, ``s0``, ADC frames ``L``, position frames
                 ``F``, ``OFF``, then four zero words
``adc.mem``      ``L`` lines of 128 bits, channel 7 down to channel 0, for sample
                 counts ``s0`` onwards (modulo 2^16)
``pos.mem``      ``F`` lines of 48 bits, position then latch time
``events.mem``   32-bit lines of type and argument, ending with a zero line (1 and 2
                 malformed ADC A or B frame of sample ``s0 + arg``, 3 malformed
                 position frame ``arg``, 4 and 5 ADC A or B frame not sent)
``expect.mem``   ``S`` blocks of 52 words, registers 0x20 to 0x53 after each fit
================ ===================================================================

================ ====== ====== ===============================================================
Case             N      Scans  Contents
================ ====== ====== ===============================================================
``workload``     512    3      back-to-back scans, four passes with correction, ``PERIOD``
                               2 % low and a stage that slows to half speed mid-scan,
                               sample count wrapping during scan 1
``short1``       1      1      one point, both half solves singular, no valid channel
``short2``       2      1      two points, singular
``short5``       5      1      half-scans of 2 and 3 points flag singular after pass 1, the
                               full solve of 5 points is valid
``short6``       6      1      three points a half, four passes without a flag
``odd``          37     2      odd length, correction off so one pass, sample count
                               wrapping at the start
``still``        64     1      stage standing still, singular flag, no valid channel
``dark``         128    1      reference channel dark, amplitude flag after pass 1
``clip``         128    1      channel 1 clipped at +32767 and channel 6 at -32768,
                               11 saturated points
``malformed``    128    2      malformed ADC A frame, missing ADC B frame and malformed
                               position frame in scan 0, 4 points dropped
``noise``        256    2      every channel dark, so the low bits of the sums reach the
                               results
``train32``      32     8      back-to-back short scans that lose scans with either lane count
``train64``      64     8      back-to-back scans at the four-lane loss-free length; with two
                               lanes they lose scans
``train160``     160    6      back-to-back scans above the two-lane loss-free length
``nearwrap``     128    2      scan 0 centred on position 2^31, reference channel 4
                               (third order), ``PERIOD`` 1,500 high
================ ====== ====== ===============================================================

The short scans move 2,000 steps a frame so that the points are 45 degrees
apart and six points make a well-conditioned fit. The workload's slowed
stage is there to keep the correction busy. At constant speed the half-scan
centres are exactly half the span apart, the first correction is nearly
exact, and passes 3 and 4 would change the reciprocal by a step or two.
With the slowed stage the reciprocal of scan 0 goes 263,066, 267,766,
268,349 and 268,421 in the four passes, against 268,435 for the mark.

Self-tests
----------

``python3 model/test_model.py`` runs the self-tests and exits with 1 on any
failure or crash. ``--self-check-bad`` feeds every check one wrong input and
exits with 1 unless every check reports it.

============== ============================================================= ==============================
Check          What it shows                                                 Wrong input
============== ============================================================= ==============================
table          largest entry 32,767, no -32,768 in any quadrant, every       an entry of 32,768
               product below 2^30, half-scan sums within 40 bits
constants      table, ``ATAN`` and ``KINV`` equal their 45-digit values      one entry off by one
interpolate    hand-worked examples (the clipped crest 20000, 32767, 32767,  a wrapping interpolator
               20000 at 0.5 gives 34,363 and saturates to 32,767), and
               agreement with the cubic to 1.5 LSB on random taps
cordic         angle within 4 LSB of ``atan2`` and gain as expected on       mirrored expected angle
               normalized vectors, no 25-bit overflow
solve          noiseless sinusoids give amplitude within 3 LSB and phase     phase truth off by 40 LSB
               within 5 LSB over several periods
singular       1 and 2 points, a still stage and three close phases are      a moving stage
               singular and flagged, a dark reference gives the amplitude
               flag, an empty scan reports nothing
correction     period errors of 1, -2 and 4 % converge within 3, an 8 %      correction disabled
               error gives the correction flag
near_wrap      the same scan shifted by large offsets across 2^31 gives the  phase taken from the
               same phase and amplitude and positions shifted exactly        absolute position
link           a lost ADC sample drops exactly the points latched two before wrong drop window
               to one after it, a malformed position frame shifts the scan
============== ============================================================= ==============================

The CORDIC's angle error of up to 4 LSB comes from the rounded ``ATAN``
entries (``ATAN[15]`` rounds to 0). The phase index drops the five low
bits of the phase, so a stage speed that moves a whole number of table
steps per point can bias the phase by up to half a table step (16 LSB).
Real scans, and the generated ones, have enough jitter to avoid it.

Registers of version 2
----------------------

The ECO ``scan_done`` patches a copy of the model (``eco/scan_done/model.patch``)
with the register rules that its interrupt needs: ``chip_id`` gives the
``ID`` value for a lane count and a version, ``irq_bits`` the implemented
interrupt bits, ``scan_done`` the falling edge of ``STATUS[4]``,
``irq_status_next`` the W1C update in which a hardware set wins over a
clear, and ``irq_level`` the OR of status and enable. ``InterruptRegisters``
steps them once per core cycle, with ``irq`` one edge behind the status.
The patched self-test adds the check ``registers`` (SCAN_DONE at E + 1 and
``irq`` at E + 2 after ``STATUS[4]`` falls at E, a clear at E + 1 losing to
the set, the version-1 masking and a reset in mid-scan), whose wrong input
lets the clear win. The frozen model in ``model/`` stays at version 1.
