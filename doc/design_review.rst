Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each finding below came with a concrete failing case.
The table keeps what was found, how it was fixed and which test or run
shows it. Run names refer to the testbench runs in ``doc/testbench.rst``
and to the records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 32-point scans: an unconditional ping-pong swap writes a
       scan into the set that an earlier fit still reads, and the backlog
       grows 480 cycles a scan.
     - high
     - Set owners (free, filling, full, fitting, read-back); a scan starts
       only in a free set, otherwise it is lost whole and counted
       (``LOST_SCANS``, OVERRUN interrupt). Loss-free from 64 points with
       four lanes and 138 with two.
     - bench run ``train`` (32- and 64-point trains, read-back across a
       scan end)
   * - R2
     - A link reset, a dropped frame or a stopped link clock pairs
       positions with the wrong samples, and matching on 4 bits finds a
       sample 32 periods late.
     - high
     - History entries carry the full 16-bit sample count and a valid bit;
       resets, break marks and count gaps clear them; a point needs four
       valid consecutive taps of both ADCs, else it is dropped and counted;
       a 46-cycle time-out bounds the wait.
     - bench runs ``frames`` and ``link_reset``
   * - R3
     - Scans of 1 to 5 points, a stationary stage or a dark reference
       channel give a singular system; the correction runs away and the
       results look valid.
     - high
     - The solver flags a small determinant, a small reference amplitude
       and a correction over a quarter turn; pass control then keeps the
       period; ``RES_INFO`` gives passes used, flags and a valid bit per
       channel.
     - bench run ``short``
   * - R4
     - Upright 512x64 macros cannot be strapped on Metal5 and two upright
       pairs do not fit the core height.
     - high
     - The 512x64 macros lie flat, set 0 in R0 above and set 1 in MX below
       each lane channel, pairs stacked on the east with a derived slot of
       at least 40 um.
     - floorplan check in CI (``scripts/check_floorplan.tcl``, a via on
       every SRAM supply bar) and ``signoff run --early`` on the placed DEF;
       the sign-off's macros and grid checks pass on the routed chip
   * - R5
     - The gap between the macro pairs cannot hold the phase generator.
     - medium
     - Only the table copies and the cosine and sine registers sit at the
       channel mouths; the multiply and the basis sums sit beside the
       512x32 macros.
     - placement picture and placed timing in ``runs/``; the placer does
       not yet keep the lanes inside their channels
       (``runs/layout_08_routed_chip.rst``)
   * - R6
     - Three fit lanes miss the latency goal (9,212 cycles against 8,000).
     - medium
     - Only 2 or 4 lanes elaborate.
     - workload run's FIGURE lines; the elaboration check with
       ``FIT_LANES`` = 3
   * - R7
     - A chip select that rises 26 ns after the last SCK edge clears an SPI
       write before the core commits it.
     - medium
     - Write word and toggle are reset only by ``rst_n``; chip select
       resets only the bit counter and shift register; reads have a dummy
       byte.
     - bench run ``spi``
   * - R8
     - The cubic interpolator wraps on a clipped signal (34,363 becomes
       -31,173).
     - medium
     - The output saturates to plus or minus 32,767 and saturated points
       are counted.
     - bench run ``frames`` (clipped input) and the model's self-test
   * - R9
     - The pad passes a falling edge about 0.55 ns slower than a rising
       one, so the two DDR capture branches differ.
     - medium
     - Inverted branch for the falling-edge capture, matched to about
       50 ps; data delay worked out per edge; spread taken per corner and
       transition.
     - per-link capture table (``make check-capture``) on the routed
       chip: slack positive on every pin, edge and corner, but link B's
       falling-edge spread is 0.606 ns at the slow corner against 0.4
       (a miss, listed in ``signoff/pending``); the sign-off's clocks
       check passes
   * - R10
     - A table entry of -32,768 gives a product of 2^30.
     - low
     - Table magnitude at most 32,767, sign applied by negation.
     - the model's self-test over every table entry; the bench's
       comparison with the model
   * - R11
     - SRAM inputs need about 1 ns of hold at the slow corner.
     - low
     - Lane channels sized for hold buffers; an early SRAM clock within
       the skew budget may be used.
     - hold slack at every corner in both modes in the whole sign-off run
       (``runs/signoff_01.rst``), worst +0.050 ns at the fast corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the phase referred to position zero, a mark near 2^31 turns a
       one-LSB change of the reciprocal into half a turn of phase.
     - high
     - The phase is taken relative to the position of the middle point of
       the scan, kept for all passes, readable as ``RES_REF`` and added
       back to the fitted position.
     - bench run ``nearwrap`` and the model's self-test
   * - S2
     - At 20 MHz the host needs 25.6 us for a bank that changes every
       12.8 us, so it reads a mix of scans unnoticed.
     - medium
     - Result lock: while ``CTRL.LOCK`` is set a completing fit leaves the
       bank unchanged and reports ``RES_STATUS.LOST``.
     - bench run ``train``
   * - S3
     - Counting written points, a scan with dropped points runs long, and
       never ends while a link is held in reset.
     - high
     - A scan is N position frames, dropped points included; a drop marker
       passes the resampler; ``CTRL.ABORT`` ends a scan without position
       frames.
     - bench run ``link_reset``
   * - S4
     - After an ADC clock stops, stale history entries are matched again
       whenever the 4-bit latch count comes round.
     - high
     - An ADC's valid bits clear after 35 core cycles without a new sample,
       and four new consecutive samples are needed before its taps serve
       again.
     - bench run ``link_reset`` (stopped clock)
   * - S5
     - A reset that ends during an SPI transfer lets the remaining bits act
       as a new command.
     - medium
     - The SPI decoder is armed only after ``spi_cs_n`` has been seen high
       with the reset released.
     - bench run ``spi``

Findings from the first full sign-off
-------------------------------------

The whole sign-off runs 03 to 05 and the project's own checks of the first
routed chip left these findings, each shown by a report or a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Global routing overflows by about 300 tracks near the lower
       third-order SRAM (460 on the netlist of ``2d24b4e``), at the ends
       of the gap between the position SRAMs and the bank, which every
       lane sum and every wire between the slot and the logic north and
       south of it must pass. Detailed routing clears it, but a congested
       corner hides timing and antenna risks.
     - medium
     - Lanes held in their channels during global placement, gap widened
       from 150 to 300 um. 22 tracks remain at the slot's west corners
       in release 1.0, listed open.
     - layout run 12 (``runs/layout_12_lanes_and_gap.rst``)
   * - D2
     - The floorplan document places each order's fit lanes in its own
       lane channel, but the placer left half of each lane in the routing
       slot, and the read words wrapped round the SRAMs' west ends.
     - medium
     - Lane regions during global placement (``flow/lane_regions.tcl``);
       the document describes the placement as it is.
     - layout run 12; ``make layout-check`` in CI holds each lane's
       registers to its channel
   * - D3
     - The equivalence exception ``[[retimed]]`` covers every register of
       the resampler only because synthesis and the RTL reader number an
       unpacked array from different ends, so a real mismatch there would
       pass unseen.
     - medium
     - Delay lines numbered from zero, one-bit lines packed
       (``2d24b4e``, ``97ce809``); the exception is removed.
     - sign-off ``rtl`` (run ``l13`` and release 1.0)
   * - D4
     - The sign-off prints ``clock_skew_ns`` = 0.936 ns against our
       0.495 ns, and our report leaves out the 1,210 sinks that
       ``core_clk`` reaches only in the shift mode.
     - low
     - The make-up of the figure is traced in ``doc/checks.rst``; the
       report runs both modes. In release 1.0 the shift mode reads
       0.688 ns at the slow corner, listed open.
     - ``make check-clocks``
   * - D5
     - Hold at the fast corner has 52 ps in hand, and Activ and GatPoly
       stand less than a point above their density minimums, so a small
       ECO could break either.
     - medium
     - Hold repaired to 0.15 ns (worst 91 ps at sign-off), and Activ and
       GatPoly filler drawn wherever the kit's distances allow (43.3 % and
       24.8 %).
     - whole sign-off run of release 1.0 (``runs/release_1_0.rst``)

Findings from release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6
     - ``core_clk`` skew reads 0.688 ns in the shift mode at the slow
       corner (limit 0.6), and 0.573 ns in the functional mode. Two gated
       branches with small buffers driving long wires end late, the SRAM
       clock pins lead by 0.15 ns, and the link and SPI flops behind the
       clock muxes arrive early in the shift mode. The tree builder judged
       its tree on the placement, where it read 0.27 ns.
     - high
     - Tree evened out on a first global route, shift legs into the clock
       muxes placed on the routes, SRAM lead 0.05 ns, routed slew repair,
       hold repaired to 0.2 ns. Release 1.1 reads 0.283 and 0.426 ns
       (functional and shift, slow corner).
     - ``make check-clocks`` on release 1.1 (``runs/release_1_1.rst``),
       attempts in ``runs/layout_13_core_clock.rst``
   * - D7
     - ``make signoff`` stopped at the first failing own check, so the scan
       shift, four-state, utilization and current density checks never ran
       in that command.
     - medium
     - ``make checks`` runs every own check to its verdict and fails at the
       end, naming the failures; ``make signoff`` runs it whatever the
       sign-off gives.
     - ``runs/checks_fail_once.rst`` (five failures in one run on a
       missing layout) and the release 1.1 build
   * - D8
     - The interface gave no time for a register write to take effect, so
       a write that lands a cycle late passed every run.
     - medium
     - Specified in ``doc/interface.rst`` as a range of core clock edges
       after the SCK edge that completes the write.
     - bench run ``write_latency``, with the SCK phase swept over a core
       cycle; it catches the ``IRQ_EN`` write mutant

ECO scan_done
-------------

The interrupt that the ECO adds (``IRQ_STATUS.SCAN_DONE``, ``IRQ_EN`` bit 4,
``ID`` version 2) was worked through the same way, case by case, from the
interface and the patch alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D9
     - A host clears SCAN_DONE with a W1C write whose effect lands in the
       cycle in which the scan ends. If the clear won, the end of that scan
       would be lost and the host would wait for an interrupt that never
       comes.
     - high
     - The set wins over the clear, as for the other bits: the register
       takes ``(status & ~clear) | set``.
     - bench run ``write_latency_scan_done`` (its ``scan_done`` part): ten
       clears placed from E - 1 to E + 3 around the scan's end E; seen to
       fail on a copy where the clear wins
   * - D10
     - ``CTRL.ABORT`` ends a filling scan. A rule on the stored result
       alone would never set SCAN_DONE for it, and the stage would wait.
     - medium
     - SCAN_DONE is set on the falling edge of ``STATUS[4]``, which an
       abort causes as a normal end does. An abort with no scan running
       sets nothing.
     - the same run, ABORT at six SCK phases and with no scan running;
       seen to fail on a copy without the set on abort
   * - D11
     - A scan lost for want of a free set stores no points and commits no
       result, so a rule on the stored result would again miss its end.
     - medium
     - The falling edge of ``STATUS[4]`` counts for a lost scan too, since
       ``STATUS[4]`` covers lost scans (the STATUS row of the register
       description in the interface).
     - the same run: a scan under RUN that is lost while set 0 is fitted
       and set 1 is held, with ``LOST_SCANS`` 1 and OVERRUN set
   * - D12
     - A chip reset in mid-scan drops ``STATUS[4]``. If the edge detector
       kept its old value, the first cycle after reset would set
       SCAN_DONE and raise ``irq`` once ``IRQ_EN[4]`` is set.
     - medium
     - The detector's flop is reset with the status bits, so the reset
       sets nothing.
     - the same run: reset in mid-scan with SCAN_DONE pending and enabled;
       seen to fail on a copy whose detector is not reset
   * - D13
     - A scan of one point starts and ends in the same cycle, so
       ``STATUS[4]`` never reads 1 and SCAN_DONE is not set for it.
     - low
     - None in the ECO. The interface states it, and a host that runs
       one-point scans polls ``STATUS`` or waits for FIT_DONE.
     - stated in ``doc/interface.rst``; the bench checks scans of two
       points and more only

Four-lane derivative
--------------------

The plan of the four-lane derivative ``yasp_chip_lanes4`` was worked through
from the plan and the requirements alone, before its sources and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A lane count set only in the design file and in synthesis never
       reaches the RTL runs: the simulator builds ``FIT_LANES`` at its
       frozen value of 2, ``ID`` shows two lanes, the bench picks its
       two-lane trains and bound and passes at up to 10,000 cycles, while
       the netlists have four.
     - high
     - The lane count and every other four-lane change are a patch of the
       derivative's own (``derivative/lanes4/rtl.patch``), applied after
       ``eco/scan_done`` to its copy, which the simulator, synthesis and the
       equivalence check all read. The locked goals hold ``fit_lanes`` at 4
       in every run that prints it and the result latency at 6,000 cycles.
     - the derivative's lock, design and bench in CI (``make ci-lanes4``):
       twelve runs with ``FIGURE fit_lanes 4``, ``FIGURE result_cycles
       4892``; the goals and the equivalence check of its whole sign-off
   * - L2
     - The cosine and sine registers feed two lanes per order, one at the
       far half of the 784 um pin edge. A fix written into the shared RTL
       changes the frozen files under release 1.1's bench, coverage and
       mutants, can stop the ECO patch applying, and is not seen by the DEF
       digests.
     - high
     - No frozen file is edited. The first placement's worst core clock
       paths were the lane products from the shared registers (-0.083 ns to
       lane 2), so the derivative's patch gives each lane its own copy.
     - layout run lanes4-01 (placed paths before and after the copies); both
       released DEF digests rebuilt in the release 2.0 run
   * - L3
     - At 63 steps the two channels and the slot share 1,138 um; with scan
       an order needs about 136,000 um2, so 50 % regions need 460 um
       channels and leave a 220 um slot, against a 478 um slot that already
       left 22 tracks of overflow at its west corners, now with twice as
       many lanes' wires.
     - medium
     - Channel and slot derived from the region areas with scan
       (``doc/floorplan.rst``, "Four-lane derivative"): 400 um channels,
       regions at 0.53 to 0.56, a 334 um slot; the corners where the global
       route overflowed are thinned. The outline stays the 53 % one.
     - layout run lanes4-01: global route of each placement; the built
       layout ends with 32 tracks over the adjusted capacity, all with free
       tracks, not the zero asked for; the floorplan check of region density
       and slot height
   * - L4
     - Rounded up, 63 steps would hold only 26,000 um2 more (2.3 %), and a
       3 % larger netlist would need 64 steps and break the cap.
     - low
     - The floorplan script rounds to the nearest step, so 63 steps hold up
       to 63.5 steps; the plan says so. The cap stays at 63 steps.
     - the floorplan check prints the derivation beside the die-area goal:
       62.70 steps before rounding, 6,922,161 um2 within the goal
   * - L5
     - Side-by-side builds could break the released DEF digests, since
       global placement can depend on the thread count, and three levels of
       DRC at 70 to 105 minutes each are not measured against four hours.
     - medium
     - Every layout step of the released levels keeps the thread count that
       built it; only the scheduling of the sign-offs changes (``make
       signoff``), and the command's time is measured.
     - one ``make signoff`` from a clean checkout, with both released DEF
       digests compared and its time recorded (``runs/release_2_0.rst``:
       both digests rebuilt, layouts in 29 minutes, 241 minutes in all)

130 MHz grade
-------------

The plan of the grade ``yasp_chip_lanes4_130`` was worked through from the
plan and the requirements alone, before its sources and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Resolution
     - Test or run
   * - G1
     - The grade could pass every goal and still give results later than
       the 115 MHz part: release 2.1 takes 4,892 cycles of 8.695 ns
       (42.5 us), and at 7.692 ns any count above 5,529 is later in time,
       yet 6,000 cycles pass the four-lane latency goal.
     - high
     - A goal of the grade, ``result_time_margin_ns`` = result cycles x
       7.692 - 4,892 x 8.695 at most 0, so at most 5,529 cycles. The
       grade's timing changes cost no cycle, and the specification's
       latency table has the grade's column.
     - every sign-off run of the grade reads ``FIGURE result_cycles`` at
       ``+period_ns`` 7.692 against both goals: 4,893 cycles (37,637 ns,
       4,899 ns sooner than release 2.1)
   * - G2
     - An SRAM clock offset kept out of the skew figure breaks the 0.6 ns
       of the statement: 0.5 ns of register skew and SRAMs 0.3 ns early
       give 0.8 ns over every sink.
     - medium
     - The clock report gives the skew over every sink, SRAM clock pins
       included (0.6 ns), and over the registers alone (0.5 ns), and each
       SRAM's lead over the registers that take its read data. The grade
       keeps the flow's lead of 0.05 ns at the tree and no larger offset,
       since the read registers at the pins closed the read path.
     - the own check ``check-clocks`` of the grade's layout, both modes at
       both corners (layout run lanes4_130-02)
   * - G3
     - Constants counted in core cycles change their meaning in time: a
       tap timeout of four sample periods counted as 46 cycles is 354 ns at
       130 MHz, and the loss-free scan length falls below the bench's
       trains.
     - medium
     - Every figure of the specification in core cycles was checked at
       7.692 ns; the grade's patch derives the tap wait (52 cycles) and the
       ADC idle limit (39 cycles) again. The grade's bench patch adds trains
       of 42 and 41 points, on either side of the loss-free length as
       built, in one run with the derivative's trains.
     - the twelve runs at ``+period_ns`` 7.692 on release 2.1's RTL
       (layout run lanes4_130-01) and on the grade's, with
       ``train_and_grade``; the new run was seen to fail at 8.695 ns and
       with the trains swapped
   * - G4
     - Two release numbers for the four-lane derivative, while the grade
       pins release 2.1's DEF.
     - low
     - The README names the layout that make builds for each level by its
       DEF digest.
     - a build of the released levels from a clean worktree compares
       their DEF digests (``runs/lanes4_130_02_first_pass.rst``)

Fit with no points
------------------

A fit with no points (M = 0) was traced through the scan set states of
``doc/interface.rst`` ("Scan sets", "Read-back") against the scan buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fit with M = 0 is acknowledged and done in the same cycle. The set
       went from full to fitting on the acknowledge and missed the done, so
       it stayed full or fitting until the other set's fit ended.
       ``STATUS[7]`` kept the set of the fit before, a read-back request
       for the set was never granted, and a train of short scans lost a
       scan.
     - high
     - ECO ``set_free`` in every product: a full set whose fit is
       acknowledged and done in one cycle becomes free and is named in
       ``STATUS[7]``, and a fitting set is freed only by its own fit. The
       two-lane chip takes it as an ECO on release 1.1's routed database
       beside ``scan_done``, and the derivative and the grade in new
       layouts.
     - bench run ``link_reset``: two scans with link A held in reset, each
       set free after its fit, named in ``STATUS[7]`` and granted for
       read-back; 5 of its 443 checks fail on the RTL without the fix
