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
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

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
       ``still`` (stationary stage) and ``dark`` (dark reference channel)
       against the model's banks.
     - R3
   * - ``frames``
     - Case ``clip`` (clipped input, ``RES_SATURATED``) and case
       ``malformed`` (a malformed frame on link A, a missing frame on link
       B, a malformed position frame): banks, ``RES_DROPPED`` and
       ``LINK_ERR_*``.
     - R8, R2
   * - ``train``
     - Cases ``train64`` and ``train32`` (four scans back to back). Banks
       of fits 0, 2 and 3 of the 64-point train and fits 0 and 1 of the
       32-point train equal the scan of the same number. The lock holds
       bank 1 while fit 2 completes (``RES_STATUS.LOST``,
       ``IRQ_STATUS.RESULT_LOST``), and after the release fit 3 replaces
       it. ``LOST_SCANS`` and OVERRUN stay 0 for 64 points and are set for
       32. A set is read back while the train runs and a scan ends; its
       points must be those of one scan, in order, with the channels that
       the bench computes.
     - R1, second review S2
   * - ``link_reset``
     - The soft reset of each link alone, one SPI access long, in the middle
       of a 32-point scan, with an SPI access and a link frame in the first
       cycle allowed after it. A scan with link A held in reset, which must
       end after its 16 frames with ``M`` = 0 and FIT_DONE. The clock of
       ADC B stopped for 2 us in the middle of a scan. The counts of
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
   * - ``spi``
     - Reset value of every register and 0 from unused addresses, writes to
       unused addresses and unknown commands ignored, a write cut short
       ignored, bits after a write ignored. A write of every register kind
       (RW, each CTRL bit, W1C, counters) with the chip select rising at the
       last SCK fall. START while a scan runs, START with ABORT, RUN from
       idle and ABORT clearing RUN. A FIT_DONE clear and a result read
       placed by bisection within a cycle of the hardware set and the
       commit. A reset in a transfer whose remaining 32 bits form a write.
     - R7, second review S5
   * - ``nearwrap``
     - Case ``nearwrap``: scans around position 2^31 with channel 4 as
       reference.
     - second review S1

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
* Link frames are not sent in the four clock periods after a reset ends.

Running it
----------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
from the project root once for each entry of ``plusargs`` in
``design.json``, appending ``+period_ns``. The kit's models of the pads,
cells and SRAM macros complete the design, with ``FUNCTIONAL`` defined. The
``reset`` entry adds ``+verilator+rand+reset+2 +verilator+seed+7``, so that
the chip starts from random register contents. The eight runs simulate
about 5.3 ms and take about 13 s of processor time together. The bench also
runs in the team's simulator (see ``tools/``).
