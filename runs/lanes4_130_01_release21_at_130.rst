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

What this sets
--------------

The solver's fetch and the first-point flag are fixed in the grade's RTL
patch with registers that keep every cycle as it was, and the SRAM read
registers are placed at the pins (layout run lanes4_130-02). The lane
products need no change at this margin.
