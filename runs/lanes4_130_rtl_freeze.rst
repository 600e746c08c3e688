RTL freeze of the 130 MHz grade
===============================

The grade's RTL is frozen at commit ``8befa34``: the derivative's sources
with ``derivative/lanes4_130/rtl.patch`` (SHA-256 ``a0a2925a...``) and the
bench patch
``derivative/lanes4_130/bench.patch``. The first full pass (layout run
lanes4_130-02) called for no further RTL change: its routed layout meets
setup and hold on the sign-off's corners, and the twelve runs and the
grade's trains pass at 7.692 ns. A later change of the grade's RTL needs a
reason from a report, a review finding or a failing test.

What the patch changes, each keeping every result bit for bit:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - cycles
   * - the solver's sum kind and fetch flag decoded from the next step
       into registers
     - release 2.1 at 130 MHz: -0.586 ns from ``step[2]`` to
       ``op_quad[29]`` (layout run lanes4_130-01)
     - 0
   * - a registered copy of the first-point flag for the phase generator
       and each lane, from the tag line's stage before
     - release 2.1 at 130 MHz: -0.264 ns from the tag line to the phase
       generator's sums
     - 0
   * - ADC history cleared after 39 cycles with no sample (was 35)
     - three sample periods at 7.692 ns (specification, "130 MHz grade")
     - none
   * - wait for sample n + 2 of 52 cycles (was 46)
     - four sample periods at 7.692 ns (specification, "130 MHz grade")
     - none
   * - core clock of 7.692 ns and 0.231 ns of setup uncertainty in the
       copy's functional and flow SDCs
     - the grade's locked limits
     - none

Outline
-------

The netlist of the frozen RTL (57,381 cells, 11,244 registers) gives, by
``flow/floorplan.tcl`` at 53 %:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells
     - 988,768 um2
   * - scan twins, added area
     - 163,209 um2
   * - SRAMs (4 x 512x64, 2 x 512x32)
     - 759,849 um2
   * - core area at 53 %
     - 3,607,220 um2, a side of 1,899.27 um (62.81 steps of 30.24 um)
   * - core side
     - 1,905.12 um (63 steps)
   * - die side
     - 2,631.00 um
   * - die area
     - 6,922,161 um2

The die is the derivative's. The goal of at most 6,922,161 um2 joins the
grade's sign-off configuration (``signoff/yasp_chip_lanes4_130.toml``),
since its locked limits carry no die goal, and the floorplan check holds
the layout to it. Up to 63.5 steps the side still rounds to 63, so the
netlist can grow by about 42,000 um2 of cells and scan twins before the die
grows.
