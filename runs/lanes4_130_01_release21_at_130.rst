Layout run lanes4_130-01: release 2.1 timed at 130 MHz, before any change
=========================================================================

We timed the release 2.1 routed layout of the four-lane derivative (DEF
``60d9a9d7...``, built from commit ``8fc567f``) with the grade's functional
SDC, which sets ``core_clk`` to 7.692 ns and 0.231 ns of setup uncertainty,
on the sign-off's corners (``flow/corners.tcl``: the platform's cell
Liberty, the nominal extraction, capacitance x 1.12 / 1.00 / 0.88). Each
mode and corner ran in a session of its own by ``scripts/routed_timing.tcl``
(with ``SDC_FILE`` naming the grade's SDC), and
``scripts/endpoint_classes.py`` counted the failing setup endpoints by
unit and cause. The shift mode keeps its 40 ns SDC. The tables of this
record come from that run on commit ``25255dd`` with the scripts of the
commit that adds this record.

Slack per mode and corner
-------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - func, slow
     - -0.586
     - -35.494
     - 153 of 27,182
     - +0.282
   * - func, typical
     - +0.939
     - 0
     - 0
     - +0.209
   * - func, fast
     - +1.006
     - 0
     - 0
     - +0.142
   * - shift, slow
     - +13.415
     - 0
     - 0
     - +0.282
   * - shift, typical
     - +15.472
     - 0
     - 0
     - +0.194
   * - shift, fast
     - +16.698
     - 0
     - 0
     - +0.101

At 115 MHz the same layout has +0.387 ns of setup slack, so the slow
corner lost 0.973 ns as the budget says. Hold is unchanged.

Failing setup endpoints by class (func, slow)
---------------------------------------------

   .. list-table::
      :header-rows: 1

      * - class
        - failing endpoints
        - worst slack (ns)
        - TNS (ns)
        - worst endpoint
        - its startpoint
      * - SRAM read set0_ord1
        - 0
        - none
        - 0.000
        - none
        - none
      * - SRAM read set1_ord1
        - 6
        - -0.093
        - -0.272
        - ``u_core.u_scan_buffer.u_set1_ord1.rdata_q[33]$_DFF_P_/D``
        - ``u_core.u_scan_buffer.u_set1_ord1.u_macro/A_DOUT[33]``
      * - SRAM read set0_ord3
        - 17
        - -0.311
        - -1.602
        - ``u_core.u_scan_buffer.u_set0_ord3.rdata_q[21]$_DFF_P_/D``
        - ``u_core.u_scan_buffer.u_set0_ord3.u_macro/A_DOUT[21]``
      * - SRAM read set1_ord3
        - 16
        - -0.169
        - -1.875
        - ``u_core.u_scan_buffer.u_set1_ord3.rdata_q[20]$_DFF_P_/D``
        - ``u_core.u_scan_buffer.u_set1_ord3.u_macro/A_DOUT[20]``
      * - SRAM read set0_pos
        - 0
        - none
        - 0.000
        - none
        - none
      * - SRAM read set1_pos
        - 0
        - none
        - 0.000
        - none
        - none
      * - solver
        - 105
        - -0.586
        - -30.717
        - ``u_core.u_fit.u_solver.op_quad[29]$_DFF_P_/D``
        - ``u_core.u_fit.u_solver.step[2]$_DFFE_PN0P_/Q``
      * - phase generator
        - 8
        - -0.264
        - -1.023
        - ``u_core.u_fit.u_phase_gen.g_two_slots.u_sums.g_kind[4].ring[1][39]$_DFF_P_/D``
        - ``u_core.u_fit.u_ctrl.tag[9][2]$_DFF_PN0_/Q``
      * - lane products
        - 1
        - -0.006
        - -0.006
        - ``u_core.u_fit.g_lane[2].u_lane.product_sin[29]$_DFF_P_/D``
        - ``u_core.u_fit.g_lane[2].sin_copy[2]$_DFF_P_/Q``
      * - resampler
        - 0
        - none
        - 0.000
        - none
        - none
      * - others
        - 0
        - none
        - 0.000
        - none
        - none

The worst path of each class:

- Solver, -0.586 ns: from ``step[2]`` through the decode of the sum kind,
  a buffer tree of about 2.5 ns that fans the kind out to the 40-bit
  multiplexers of the sum read port, the multiplexers and the subtraction
  of half 1 into ``op_quad[29]``. The 104 other solver endpoints are the
  same fetch into ``linear_value`` and ``op_quad``, most of them from
  ``front_channel[2]``, which selects the lane.
- SRAM read, -0.311 ns (``u_set0_ord3``): the SRAM's clock-to-output of
  6.864 ns, a buffer of 0.414 ns on the read data and the register's setup
  of 0.460 ns. The SRAM's clock pin arrives 0.24 ns after the register's,
  so the lead planned at the tree is gone on the routed clock.
- Phase generator, -0.264 ns: from the tag line's ``first`` flag in the fit
  control, which selects zero into every accumulator of the phase
  generator and the lanes, to the 40-bit sum of ``g_kind[4]``.
- Lane products, -0.007 ns: from lane 2's sine copy to its product.

Bench runs at 7.692 ns
----------------------

The twelve runs of the derivative ran on its unchanged RTL with
``+period_ns=7.692`` (sign-off of the grade's design file, ``--only
lock,design,bench``): all twelve passed, with ``FIGURE fit_lanes 4`` and
``FIGURE result_cycles 4893``, one cycle more than at 8.695 ns, because
the crossings from the links last a fixed time. The goals hold: 4,893
cycles of 7.692 ns are 37,637 ns, 4,899 ns sooner than release 2.1.

Release 2.0's sizings and op_quad[29]
--------------------------------------

Release 2.0 repaired setup once more on the routed wires with the router's
nominal extraction and a margin of 0.5 ns, and sized 14 cells; its sign-off
read +0.027 ns on the solver's ``op_quad[29]``, where release 2.1 reads
+0.387 ns. We rebuilt release 2.0's layout from a worktree of ``fe9e6fd``
(DEF ``becaa1d0...`` again, its repair log line for line), once with a copy
of the route hook that saves the database between steps and once with the
setup repair left out, and timed ``op_quad[29]`` on the sign-off's slow
corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off (ns)
     - router, nominal (ns)
   * - routed, before the repair
     - -0.188
     - +0.307
   * - the route hook without the 14 sizings
     - -0.188
     - +0.307
   * - release 2.0 (``becaa1d0``)
     - +0.027
     - +0.491
   * - release 2.1 (``60d9a9d7``)
     - +0.387
     - +0.783

The sizings did not cost the path anything: on the sign-off's corners they
gained it 0.215 ns (+0.235 ns on frozen wires, less 0.020 ns from four of
the wider cells that the repair put on new sites, one of them 104 um away,
and the wires routed again). All 14 sit on the path's two near-critical
branches, and the upsized inputs slow three drivers by about 12 ps each.
The router saw about the same gain. What it misjudged was the level: its
nominal extraction reads this path 0.495 ns more optimistic than the
sign-off, 284 ps of it on one net, so the margin of 0.5 ns was used up.

The 0.36 ns between the releases comes from one slew buffer. The path's
longest stage is ``_075238_`` (``sg13g2_a22oi_1``, the library's only size),
which drives one load about 264 um away. Both repairs buffer a net whose
slew exceeds 80 % of its limit of 2.507 ns, that is 2.006 ns. The router's
extraction put this net at 1.918 ns and the sign-off's slow corner at
2.094 ns, so only release 2.1's repair, on the sign-off's corners, inserted
``load_slew30541``, which took the ``front_channel[2]`` branch from -0.188
to +1.227 ns. The endpoint's worst path is then the ``step[2]`` branch,
which read +0.387 ns before any sizing and kept it. Only the slow corner of
the functional mode was timed for this trace, and release 2.1's other 18
buffers and 10 sizings were not traced one by one.

For the grade this means that the routed repair works on the sign-off's
corners, as in release 2.1, and that weak gates driving long wires are
caught by slew only by chance: release 2.1 caught ``_075238_`` by 88 ps. At
130 MHz the grade's RTL takes the long decode out of this path instead.

What this sets
--------------

The solver's fetch and the first-point flag are fixed in the grade's RTL
patch with registers that keep every cycle as it was, and the SRAM read
registers are placed at the pins (layout run lanes4_130-02). The lane
products need no change at this margin.
