Testbench
=========

The top-level testbench (``tb/yasp_tb.sv``) drives ``yasp_chip`` at its pins
and checks it against the specification and against the cases that the
reference model writes into ``tests/cases``. It never looks inside the design.
Every run configures the chip over SPI, sends link traffic, reads the results
back over SPI and compares them word for word.

Structure
---------

================================ ==============================================================
Module                           Job
================================ ==============================================================
``yasp_tb``                      clocks, reset, stimulus planning, the runs and all checks
``yasp_tb_adc_link`` (two)       ADC link transmitter: forwarded clock, frame and data beats
``yasp_tb_pos_link``             position link transmitter
``yasp_tb_spi``                  SPI master, mode 0, 50 ns clock period
================================ ==============================================================

The core clock runs at the period given by ``+period_ns`` (8.695 ns). Each
link transmitter forwards its own 50 MHz clock with a phase of its own
(link A 3.0 ns, link B 7.4 ns, position link 1.6 ns), so the three link
domains and the core clock never line up. Data and frame change halfway
between clock edges, which is the centre-aligned timing of the interface.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 outside the
``capture`` run. There the bench stops the link clocks and SCK, drives MOSI
at the falling core clock edges and the frame markers 1 ns after an edge,
and samples MISO at every rising core clock edge. The bench can also hold
the core clock low for a while, which makes one of its periods as long as
a run needs.

Frames are planned on a 20 ns grid. ADC frame ``i`` of a stream starts at
the first rising edge of its link clock at or after ``t0 + 100 i`` ns, and
the position frame that latches sample ``n`` starts with the ADC frame of
sample ``n``, so that it ends together with the frame of sample ``n + 1``.
This is the timing that the model assumes. A transmitter can also cut a
frame short, send it with ``frame`` high on beat 1 (malformed), restart it
on beat 2, or stop its clock between frames.

The SPI master runs every transfer in one process. Writes end with the chip
select rising 10 ns after the last SCK fall unless a check asks for 0 ns,
and chip select stays high for at least 100 ns between accesses. On every
rising SCK edge of every access the bench samples MISO, which must be low
outside the 16 data bits of a read.

Cases and expected values
-------------------------

A case folder holds ``config.mem``, ``adc.mem``, ``pos.mem``, ``events.mem``
and ``expect.mem`` in the format that ``model/gen_cases.py`` writes. The
bench resets the chip, writes ``SCAN_LEN``, ``PASSES``, ``REF_CH``,
``AMP_MIN``, ``PERIOD_LO``, ``PERIOD_HI``, enables the FIT_DONE interrupt
and writes ``CTRL`` before any frame is sent. Events turn single frames
into malformed ones or leave them out in place, so the frames after them
keep their times.

Reading the 44 result registers takes 95 us at 20 MHz. A 512-point scan
lasts 102.4 us, so for the workload every bank is read as soon as ``irq``
rises. For shorter scans back to back the bank would change during the
reads, so the case is run once per expected bank: the bench counts fits
and, at the one it wants, sets ``CTRL.LOCK``, reads the bank and stops.

Several checks need the value of a stored point. The bench computes it
itself with the interpolator of the specification (Catmull-Rom in Farrow
form, with the same shifts and the saturation at plus or minus 32,767) from
the samples that it sent, and reads the point through the read-back
registers. The runs that do not use a case send their own samples, a
smooth tone per channel of at most 9,000 ADC units, with positions that
differ in their low 16 bits, so that a read-back position identifies its
frame.

Runs
----

Each run is one ``+test=NAME``. It ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the number of failed checks. Every failed check prints a
``BENCH FAIL`` line with its reason and raises ``$error``. A watchdog ends a run after 3 ms of
simulated time (``+watchdog_us`` changes it).

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Case ``workload``: three 512-point scans back to back, four passes.
       Every bank equals the model's, no link errors and no lost scans.
       Prints ``FIGURE fit_lanes`` (``ID[3:0]``) and ``FIGURE
       result_cycles``, the core cycles from the end of the first scan's
       last position frame at the pins to the rise of ``irq``, with no SPI
       traffic in between.
     - result latency goal, R6, power workload
   * - ``short``
     - Cases ``short1``, ``short2``, ``short5``, ``short6`` (single scans),
       ``odd`` (37 points, correction off, sample count wrapping),
       ``still`` (stationary stage), ``dark`` (dark reference channel)
       and ``noise`` (every channel dark, so that the solve keeps the low
       bits of the sums) against the model's banks.
     - R3
   * - ``frames``
     - Case ``clip`` (clipped input, ``RES_SATURATED``) and case
       ``malformed`` (a malformed frame on link A, a missing frame on link
       B, a malformed position frame): banks, ``RES_DROPPED`` and
       ``LINK_ERR_*``. A 16-point scan with three position frames sent
       early, so that sample ``n + 2`` ends 300, 500 and 600 ns after the
       frame. The first must be written and the other two dropped by the
       resampler's wait limit of 46 core cycles.
     - R8, R2
   * - ``train``
     - Two trains of back-to-back scans, picked by the lane count in
       ``ID[3:0]``, one on each side of the shortest loss-free length
       (64 points with four lanes, 138 with two). With two lanes these are
       ``train160`` (six scans, all fitted) and ``train64`` (eight scans,
       some lost), and with four lanes ``train64`` and ``train32``. Every
       bank is read under ``CTRL.LOCK`` and must equal one scan's bank
       exactly, so that no bank mixes two scans. In the loss-free train
       fit ``k`` shows scan ``k``. In the other only fits 0 and 1 are
       known to show scans 0 and 1, and a later fit must show a later
       scan. The lock holds bank 1 while the next fit completes
       (``RES_STATUS.LOST``, ``IRQ_STATUS.RESULT_LOST``), and the first fit
       after the release shows a later scan. One pass follows every fit by
       its ``RES_REF``: the scans come in order, and ``LOST_SCANS`` equals
       the number of scans that no fit showed. It is 0 with OVERRUN clear
       in the loss-free train and above 0 with OVERRUN set in the other.
       A set of the loss-free train is read back while scans end. Its
       points must be those of one scan, in order, with the channels that
       the bench computes.
     - R1, second review S2
   * - ``link_reset``
     - The soft reset of each link alone, one SPI access long, in the middle
       of a 32-point scan, with an SPI access and a link frame in the first
       cycle allowed after it. Two scans with link A held in reset, each of
       which must end after its 16 frames with ``M`` = 0 and FIT_DONE, leave
       its set free and named in ``STATUS[7]``, and have a read-back request
       for that set granted. The clock of
       ADC B, and then that of ADC A, stopped for 2 us in the middle of a
       scan. The counts of
       written and dropped points must follow the rules below, and the
       points on both sides of the gap are read back.
     - R2, second review S3, S4
   * - ``reset``
     - Starts from random register contents. Reset values after the first
       reset. ``rst_n`` low for 100 ns in the middle of a scan, with an SPI
       read that ends while ``rst_n`` is low, then an access 100 ns after
       the release and a frame on each link at the first allowed edge.
       ``rst_n`` for 100 ns together with the three soft resets. Sixteen
       resets (``rst_n`` and the soft resets in turn) that assert in 7.1 ns
       steps from 20 ns before to 87 ns after the last capture edge of a
       frame, so that they hit every cycle of its FIFO handshake, each
       followed by a 2-point scan that must keep both points and count no
       link error. A chip reset releases 100 ns later, at the same offset
       from the next frame.
     - requirements on resets
   * - ``fit_reset``
     - Case ``clip`` with ``rst_n`` low for 100 ns while its fit runs,
       once in each pass and once in the full solve. The first and last
       resets start 0.5 ns after a core clock edge, so that 11 edges fall
       inside them, and the second 0.5 ns before one, so that 12 do. The
       fit must not have completed before the reset, the reset values
       must follow it, and the case run again without another reset must
       give the model's bank.
     - requirements on resets
   * - ``spi``
     - Reset value of every register and 0 from unused addresses, writes to
       unused addresses and unknown commands ignored, a write cut short
       ignored, bits after a write ignored. A write of every register kind
       (RW, each CTRL bit, W1C, counters) with the chip select rising at the
       last SCK fall. With LINK_ERR set, ``irq`` must be low while LINK_ERR
       is not enabled, high while it is, and low once it is cleared. START
       while a scan runs, START with ABORT, RUN from idle and ABORT
       clearing RUN. A FIT_DONE clear and a result read
       placed by bisection within a cycle of the hardware set and the
       commit. Two reads whose data bits are being shifted out when the
       result commits, which must give the old or the new word whole, one
       after an even and one after an odd number of reads. A reset in a
       transfer whose remaining 32 bits form a write.
     - R7, second review S5
   * - ``nearwrap``
     - Case ``nearwrap``: scans around position 2^31 with channel 4 as
       reference.
     - second review S1
   * - ``fifo_full``
     - A test of the design at a fault. The core clock is held low for
       1.3 us, a period 150 times as long as the specified one, which is
       outside the operating range but the only way to fill a link FIFO.
       Meanwhile both ADC links send four frames, and link A sends six
       more, which must be lost. Both links then go on from the sample
       after the fourth frame, so that only the break mark tells the core
       of the loss. Of the scan's three points, the one from the four
       frames and the one after the break are read back with their
       channels exact, and the one with taps on both sides is dropped
       (``RES_POINTS`` 2, ``RES_DROPPED`` 1). ``LINK_ERR_A`` must read 6
       and the other two counters 0. This is done after 0, 2, 4 and 6
       frames have passed through the FIFOs since a chip reset, so that
       FIFO A fills from different slots in both laps of its pointers.
     - interface, full FIFO
   * - ``capture``
     - Test mode with ``scan_en`` low (the capture cycle). A point is first
       read back from set 0 in operation. Then eight chip resets with
       ``test_mode`` high each take one access, shifted in on
       ``core_clk`` with ``spi_cs_n`` high while the link clocks and
       ``spi_sck`` stay low. After a frame marker on a falling core clock
       edge on every link, ``LINK_ERR_A``, ``LINK_ERR_B``,
       ``LINK_ERR_POS`` and ``IRQ_STATUS`` read 1, 1, 1 and LINK_ERR, and
       ``LINK_ERR_A`` reads 0 without one. A write of ``IRQ_EN`` must
       raise ``irq`` after a link error, and a second write in the same
       reset must be ignored. ``RB_POS_LO`` and ``RB_ORD1_0`` must give the
       point read back before, not 0, because their clock gate is open.
       MISO must be low outside the data bits. A chip reset with
       ``test_mode`` low then gives the reset values.
     - interface, capture cycle
   * - ``write_latency``
     - The latency of a write, seen at ``irq``. With LINK_ERR pending,
       ``IRQ_EN`` is written with its bit set and then clear. With the bit
       enabled, ``IRQ_STATUS`` clears LINK_ERR, which a malformed position
       frame sets again before each clear. The chip select falls at a core
       clock edge, and its lead before the first SCK rise places the 32nd
       SCK rise at 22 phases of the core clock: every twentieth of a period
       and 1 ps either side of an edge. ``irq`` is sampled 0.2 ns before
       each core clock edge and must show the new value from the 5th or 6th
       edge after the SCK rise on. Each of the three cases must reach both
       ends. Since the simulation has no delays, the 6th comes only where
       the two edges coincide (phase 0).
     - interface, write latency
   * - ``scan_done``
     - ECO ``scan_done`` only (see below). ``ID`` reads A52x, and bits
       15:5 of ``IRQ_EN`` and ``IRQ_STATUS`` read 0. SCAN_DONE is set at
       the end of a stored 64-point scan, and at the end of the next scan
       under RUN, which is lost because set 0 is being fitted and set 1 is
       held in read-back (``LOST_SCANS`` 1, OVERRUN). It is set by ABORT of
       a filling scan at six SCK phases, with ``irq`` from the 6th to the
       10th edge after the SCK rise, and not by ABORT with no scan running.
       ``irq`` stays low with SCAN_DONE pending and only the other bits
       enabled. ``IRQ_EN[4]`` set and cleared, and SCAN_DONE cleared, at
       the 22 phases of ``write_latency``, each reaching the 5th and the
       6th edge. Clears of SCAN_DONE landing from E - 1 to E + 3, where E
       is the edge at which the scan ends: up to E + 1 SCAN_DONE stays set,
       later it is cleared after one cycle of ``irq``. ``rst_n`` for 100 ns
       in mid-scan with SCAN_DONE pending and enabled: ``irq`` low,
       ``IRQ_STATUS`` and ``STATUS`` read 0, nothing is set within 2 us
       with ``IRQ_EN[4]`` set again, and the next scan sets SCAN_DONE.
     - interface, SCAN_DONE (ECO)

Rules for dropped points
~~~~~~~~~~~~~~~~~~~~~~~~

The bench sorts each point of a disturbed scan into written, dropped, or
either, from the taps ``n - 1`` to ``n + 2`` that it needs:

* After a soft ADC reset the link restarts at sample ``k``. A point with
  ``n - 1 >= k`` must be written. A point whose last tap ended more than
  300 ns before the write that set the reset must be written. A point that
  needs a sample before ``k`` and whose last tap ends more than 300 ns after
  that write must be dropped.
* After a stopped ADC clock the link resumes at sample ``k``, having sent
  nothing from sample ``s`` on. A point with a tap in ``s`` to ``k - 1`` must
  be dropped, a point with ``n - 1 >= k`` or ``n + 2 <= s - 3`` must be
  written.
* A soft reset of the position link loses the frames sent during it, but
  every frame that enters gives a point, so nothing is dropped and the scan
  ends after 32 frames that entered. The first frame after the reset must
  follow the last one that entered before it.

``RES_POINTS + RES_DROPPED`` must equal the scan length, and
``RES_DROPPED`` must lie between the number of points that must be
dropped and that number plus the undecided ones.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings:

* A soft link reset ends when the write that clears its bit ends, which the
  bench takes as the chip select rise, at the last SCK fall.
* A point's history is judged when its taps are checked, after the wait for
  sample ``n + 2``, so a point whose four taps all came after a restart is
  written.
* A fit that completes under ``CTRL.LOCK`` may or may not set ``READY``.
* RUN and ABORT written together abort and clear RUN, as START and ABORT do.
* ``STATUS[4]`` is checked only after a scan's first frame has entered.
* RW registers are read back only in their defined bits.
* The position frame ends at the end of its twentieth beat.
* ABORT ends a filling scan at once, which the bench takes as within the
  10 core clock edges that a timed write watches after its SCK rise.
* SCAN_DONE is checked only for scans of two points or more. It is
  defined by the falling edge of ``STATUS[4]``, and the interface does not
  say whether ``STATUS[4]`` rises for a scan of one point.
* Link frames are not sent in the four clock periods after a reset ends.
* With two lanes a fit frees its set and commits within 16M + 960 core
  cycles of the scan's last position frame, the four-lane bound with the
  pass length doubled. Scans shorter than 138 points back to back lose
  some, as the interface states, although the shortest possible fit (the
  accumulation of its passes alone) would not force a loss. The model's
  ``fitted_scans`` rule, run over every fit time between those two, gives
  the scans whose fit is fixed, and ``model/gen_cases.py`` stops if a
  loss-free train could lose one.
* In the pass that follows every fit, two fits closer than the two reads
  of ``RES_REF`` (about 4.4 us) would be taken for one. The order and the
  exact lost-scan count are therefore checked only when the accumulation
  alone keeps fits more than 6 us apart, which holds for both trains with
  two lanes. Otherwise ``LOST_SCANS`` must not exceed the scans that no fit
  showed.

Mutants and coverage
--------------------

Run ``mut2`` (``signoff run signoff/yasp_chip.toml -j 4 --only
bench,coverage,mutants``) caught 22 of 30 mutants drawn over all modules
(bar 26) and 17 of 20 in control logic (bar 14). Coverage reached 99.7 %
of the RTL's lines and 99.5 % of its branches.

Four survivors of the first draw were answered with new stimulus: the
``noise`` case (bit 3 of a running sum moved around the accumulator ring),
the early position frames of ``frames`` (the resampler's wait limit never
firing), the two reads across a commit in ``spi`` (the core side of the
SPI slave fetching the read word in every cycle of alternate reads) and
the stopped clock of ADC A in ``link_reset`` (a history entry written from
the FIFO's head while no sample is popped). The ``fit_reset`` run and the
``irq`` checks of ``spi`` were written for later survivors.

Run ``mut10`` drew the same mutants from the current RTL, with ``patience =
8`` in the sign-off configuration to give the proofs more time, and caught
the same 22 of 30 and 17 of 20. Its proof commands (``proofs/*.log.cmd``)
still carry a processor time limit of 20 s, and those of the set-aside
analysis 17 s, as do those of a run with ``patience = 30``. The setting does
not reach these proofs, so it was taken out of the configuration again, and
signoff/pending lists this as a fault of the sign-off command. None of the
proofs of ``mut10`` showed a survivor equivalent. The proof logs of the
solver, ``fit_ctrl``, divider, ``regs`` and fit lane survivors are empty,
so those proofs ended without a verdict. The proof of the FIFO A survivor
found no difference within its eight cycles, and the proofs of the clock
gate and clock mux survivors reported ``Networks are not equivalent``. We
took these three as test gaps and wrote two runs for them:

* ``capture`` defines test mode with ``scan_en`` low at the pins, as the
  interface now specifies it. It catches the clock mux survivor (the core
  clock input of the position link's mux stuck high), because
  ``LINK_ERR_POS`` then reads 0 in test mode.
* ``fifo_full`` fills link A's FIFO with the core clock held low. It
  catches bit 2 of FIFO A's read pointer synchronizer stuck at 0, because
  the FIFO then takes only three frames when it fills after four have
  passed, and ``LINK_ERR_A`` reads 7 instead of 6.

Before the sign-off run, each new check was seen to fail once on a copy
of the RTL with one fault, built with the bench in the build folder: the
read pointer bit held at 0 (``fifo_full``, ``LINK_ERR_A`` reads 0007), the
position link's mux input held high (``capture``, ``LINK_ERR_POS`` reads
0000), the test input of the read-back registers' clock gate held low
(``capture``, ``RB_POS_LO`` reads 0000) and a history that ignores the
break mark (``fifo_full``, ``RES_POINTS`` reads 0003). The test input of
tap row 3's clock gate held low passed both runs, for the reason in the
table.

Run ``tb_mut`` (``signoff run signoff/yasp_chip.toml -j 4 --only
bench,mutants``) passed the bench and caught 24 of 30 mutants over all
modules (80 %, bar 26) and 17 of 20 in control logic (85 %, bar 14), with
``capture`` and ``fifo_full`` catching the two survivors above. Coverage
was not run again. None of its nine survivors could be told apart from the
design at the pins with the interface as it then stood, so the bar over
all modules is not met. None of their proofs in ``tb_mut`` gave a verdict,
except that the proof of ``yasp_regs.sv:149`` found no difference within
eight cycles.

The interface then gained the write latency, and the ``write_latency``
run checks it. The run was first seen to fail once with the window
narrowed to the 5th edge (``IRQ_EN set, SCK rise 0 ps after a core clock
edge: irq follows at edge 6, expected 5 or 5``) and once on a copy of the
RTL that writes ``IRQ_EN`` a cycle late (edge 7). Run ``mutants_wl``
(``signoff run signoff/yasp_chip.toml -j 4 --only mutants``, after the
bench passed in run ``bench_wl``) drew the same mutants. It caught the
``yasp_regs.sv:149`` survivor (the write strobe inverted as the condition
of the ``IRQ_EN`` write, which then lands a cycle after the write) with
``write_latency``, and reached 24 of 30 over all modules (80 %, bar 26)
and 18 of 20 in control logic (90 %, bar 14). The eight survivors left
are these.

================================== ============================================================
Survivor                           Reason
================================== ============================================================
``yasp_solver.sv:181``, Sc fetched Equivalent. Sc comes from the basis sums, which move only on
on step 0 instead of step 1        a point of the pass or on a rotate step, and the first
                                   rotate step of a round is step 11. So Sc is the same in
                                   steps 0 and 1, and its register is not read before step 2.
``yasp_fit_ctrl.sv:313``, sample   Equivalent. No sample is read while the reference solve
address zeroed during the          runs, so the zeroed address reaches only the address pins of
reference solve                    the fitting set's macros, with their read and write enables
                                   low. The address is zeroed again before the next pass.
``yasp_divider.sv:65``, running    Equivalent. The branch then also runs while the divider is
taken as always set                idle, where it can only clear running, which is already
                                   clear.
``yasp_fit_ctrl.sv:257``, fit      Equivalent. The extra position read of an idle engine
request stuck in the reference     reaches no SRAM, because the scan buffer passes fit reads
read (control)                     only to a set in fitting or to the set acknowledged in that
                                   cycle, and an idle engine has neither.
``yasp_fit_ctrl.sv:117``, tag line Equivalent. While the reset holds the issue logic idle, the
not reset (control)                line shifts in empty tags. A reset of 100 ns holds 11 or 12
                                   core clock edges and its release two more, so with two lanes
                                   the last of the 14 stages can still hold a tag from before
                                   the reset in the first cycle after it (``fit_reset`` places
                                   a reset so). That tag can only move the sum rings and
                                   half-scan copies of an idle engine, and every fit starts
                                   each sum from zero at its first point and copies the
                                   half-scan sums again at its middle point.
``yasp_regs.sv:411`` and           Bit 8 (or 6) of a select index is forced, which moves the
``yasp_fit_lane.sv:36``,           index out of the vector. Repeated with their own commands
out-of-range select index          (run ``train``), both pass again. In the mutated model the
                                   index becomes ``$signed({1'h0, 1'b1, sum[7:0]})`` on the
                                   256-bit position bank and ``$signed({1'b1, slot, 4'h0})`` on
                                   a 64-bit sample word, each read with ``+: 16``. A stand-alone
                                   test of the two reads, built with Verilator and the bench's
                                   flags, gave for index 272 + 32c (c = 0 to 7) the word at
                                   16 + 32c, and for index -64 + 16s (s = 0 to 3) the word at
                                   16s. Verilator keeps only the eight (or six) index bits that
                                   the vector needs. The simulator reads the right word, so no
                                   bench run can catch it.
``yasp_clock_gate.sv:9``, test     Test mode only, and not visible at the pins. The proof of
input of the clock gate of tap     ``mut10`` found it observable, because it differs as soon as
row 3 in the resampler stuck low   ``test_mode`` rises. In test mode every history entry is
                                   behind an open gate and loads the FIFO's head at every edge,
                                   so all eight entries hold the same sample, every point fails
                                   its tap check and is dropped, and the tap rows reach no
                                   stored point and no pin. In operation the gate passes exactly
                                   the edges that load the row. ``capture`` and every other run
                                   pass with it.
================================== ============================================================

The mutant check alone, run again at every level from commit ``173bf41``
(``runs/mutants_retry_01.rst``), drew the same mutants and left the same
survivors at each level. Its proofs again ended without a verdict: most
left an empty log, and a few stopped at their limit of eight time frames
with no difference found.

The SCAN_DONE ECO
-----------------

Release 1.1 is frozen, so the ECO that adds SCAN_DONE changes a copy of
the bench. ``eco/scan_done/bench.patch`` adds the ``scan_done`` run, expects
version 2 in ``ID`` in the ``reset``, ``spi`` and ``capture`` runs, and
makes the ``spi`` run clear ``IRQ_STATUS`` with 001F, so that SCAN_DONE is
cleared with the other bits. ``make eco-sources`` applies it to the copy
in ``build/eco/scan_done/src`` together with the RTL patch. The sign-off
takes at most twelve runs, so the ECO's design file runs ``write_latency``
and ``scan_done`` one after the other in the run
``write_latency_scan_done``, with a chip reset between them, and lists
twelve runs.

The edge E at which a scan ends is not seen at the pins, so the run takes
it from ``irq``, which rises at E + 2. A reference scan of two points with
no ADC traffic, so that its points are dropped at once, gives the distance
from the end of its last position frame to E. Every later scan ends its
frame at the middle of a core clock period, like the reference, so that E
keeps that distance, and the clear is placed to land at the 4th edge after
its SCK rise, with that rise a quarter or three quarters of a period after
an edge. On the patched RTL every clear landed where it was planned.

The run was seen to fail once on each of these copies of the patched RTL,
built with the patched bench in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - First message of ``scan_done``
   * - a clear of bit 4 wins over its set
     - ``SCAN_DONE cleared at the edge planned as E + 1: irq never rose,
       so the clear won over the set``
   * - no SCAN_DONE after ABORT
     - ``ABORT, SCK rise 0 ps after a core clock edge: irq at edge 0,
       expected 6 to 10`` (edge 0 means that ``irq`` never rose)
   * - ``ID`` version still 1
     - ``ID chip code and version reads a510, expected a520``
   * - SCAN_DONE reaches ``irq`` a cycle late
     - ``IRQ_EN[4] set, SCK rise 0 ps after a core clock edge: irq
       follows at edge 7, expected 5 or 6``
   * - edge detector of ``STATUS[4]`` not reset
     - ``IRQ_STATUS reads 0010, expected 0000``, read after the reset in
       mid-scan

A copy that sets SCAN_DONE a cycle late, at E + 2, and raises ``irq`` at
E + 3 passes. Its ``irq`` keeps the same distance from the clears, and
ABORT could place E at the pins only if the interface gave the cycle at
which ABORT ends a scan. On the patched RTL ``irq`` follows ABORT at the
7th edge, and at the 8th when the SCK rise meets a core clock edge.

Four-lane derivative
--------------------

The four-lane derivative ``yasp_chip_lanes4`` runs the bench of the ECO
level, the frozen bench with the bench patches of ``scan_done`` and
``set_free``: its design file gives the twelve runs of the ECO level with
the same arguments, on the derivative's copy of the sources. The bench reads the lane count from
``ID`` (``FIGURE fit_lanes 4``), so it runs the trains of 64 and 32 points
and holds the result latency to the four-lane bound. All twelve runs pass,
with ``FIGURE result_cycles 4892`` (CI, ``make ci-lanes4``).

The whole sign-off of the derivative with the scan set fix
(``runs/eco_02_set_free.rst``) drew its own 30 mutants over all modules and
20 in control logic from the four-lane RTL. It caught 24 of 30 (80 %, bar
85 %) and 20 of 20 (bar 70 %). Every survivor's proof log is empty, as on
the chip: the proofs still run under a processor limit of 20 s. The
survivors:

================================== ============================================================
Survivor                           Reason, and the test that would catch it
================================== ============================================================
``yasp_solver.sv:181``,            The chip's survivors at the same lines, with the reasons in
``yasp_divider.sv:65``,            the table above: two argued equivalent, and an out-of-range
``yasp_regs.sv:417``               select index that the simulator reads as the right word. No
                                   run at the pins can catch them.
``yasp_clock_gate.sv:9``, test     New with the per-lane copies. In test mode a copy then loads
input of lane 2's cosine and sine  only with the phase generator's enable, as in functional
copy gate stuck low                mode; no functional run sees it. A scan capture pattern
                                   through the copy registers would, which is a test of the
                                   scan patterns, not of this bench.
``yasp_accumulator.sv:41``, bit 26 Argued equivalent. The mutant starts only the cosine sum Sc
of the zero that starts a pass's   of the phase generator's two-slot bank (four lanes only) at
basis sum                          2^26. The ring adds modulo 2^40, so bits 25:0 never change,
                                   and the solver loads Sc as ``sum_value[24:0]`` alone (the
                                   upper-bit path ``op_quad`` is enabled only for the product
                                   sums). A copy of the RTL with this mutant ran all twelve
                                   runs with the solver's fetches printed: only Sc's fetches
                                   differ, by exactly 2^26, and every result word matches.
                                   No run at the pins can catch it.
``yasp_solver.sv:657``, bit 2 of   Not analysed. The count reaches only the clamp of the
the count of the amplitude         solver's scaled amplitude numerator, where the quotient
numerator's bits for one bit       saturates.
position
================================== ============================================================

These stand as listed misses (``signoff/pending``,
``yasp_chip_lanes4:mutants:all``).

130 MHz grade
-------------

The grade ``yasp_chip_lanes4_130`` runs the derivative's twelve runs at
``+period_ns`` 7.692 on its own copy of the sources, with one change: its
bench patch (``derivative/lanes4_130/bench.patch``) adds the run
``train_and_grade``, which runs the derivative's ``train`` and, after a
chip reset, the grade's own trains, and the grade's design file gives it in
place of ``train``, so that the level keeps twelve runs, the sign-off's
limit. The grade's trains sit at its loss-free length as built: at
7.692 ns a point fills in 26 cycles and back-to-back fits free their sets
8M + 753 cycles apart, so scans of 42 points keep up and scans of 41 fall
behind. ``train42`` (32 scans) must be fitted with no loss, every bank
exact and ``LOST_SCANS`` at 0, and ``train41`` (32 scans) must lose scans
with the same checks as the derivative's lossy train. Both cases are
written by ``python3 model/gen_cases.py tests/cases 41 42`` into the
grade's copy only, and the run reads them through ``+cases``. The run was
seen to fail at ``+period_ns`` 8.695 (``train42`` loses 6 scans) and with
the two trains swapped. All twelve runs pass with ``FIGURE result_cycles
4893``; the 8-scan trains of the other runs are too short to show the
boundary, since a fit that falls behind by 15 cycles a scan loses its first
scan only after about 25 scans.

Run in the grade's whole sign-off with the scan set fix, the mutants drew
30 over all modules and 20 in control logic from the grade's RTL and caught
24 of 30 (80 %) and 20 of 20. Five survivors are those of the derivative's
table above (``yasp_solver.sv:681`` is the derivative's line 657, not
analysed). The sixth is the chip's ``yasp_fit_ctrl.sv:313`` at line 316,
argued equivalent in the chip's table. They stand as listed misses
(``signoff/pending``, ``yasp_chip_lanes4_130:mutants:all``).

Running it
----------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
from the project root once for each entry of ``plusargs`` in
``design.json``, appending ``+period_ns``. The kit's models of the pads,
cells and SRAM macros complete the design, with ``FUNCTIONAL`` defined. The
``reset`` entry adds ``+verilator+rand+reset+2 +verilator+seed+7``, so that
the chip starts from random register contents. In run ``tb_mut`` the
eleven runs simulated 8.4 ms and took 19.4 s of processor time together,
four at a time (``train`` is the longest, 2.2 ms and 5.5 s). The
``write_latency`` run adds 130 us and 0.4 s (run ``bench_wl``), and the
ECO's ``scan_done`` part 370 us and 0.9 s. The bench
also runs in the team's simulator (see ``tools/``). There ``write_latency``
gives the same counts at both ends, on the RTL and on the routed netlist
with the kit's cell models and no delays.
