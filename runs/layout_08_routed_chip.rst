Layout run 08: routed chip and the first sign-off figures
=========================================================

The chip was routed and streamed with the netlist of the committed RTL
(two fit lanes, reset bypass on a kit mux), by ``make gds`` from a clean
build folder in about three minutes on eight threads, and its DEF was given
to the sign-off's groups ``slack, electrical, clocks, placement, macros,
grid, routing, antenna``. Three rounds of fixes came out of it.

Extraction stopped on the pad nets
----------------------------------

The flow's final report stopped on 43 open nets, one per signal pad::

    [WARNING RCX-0570] Net adc_a_data[0] is open: its metal does not reach all its pins.
    [ERROR RCX-0577] 43 faults of the layout; no parasitics are kept.

A bond pad only abuts its pad's pin, so the net has no metal. A TopMetal2
strap from the bond pad to the pad pin (``flow/bond_straps.tcl``, after
detailed routing) then made a loop with the chip pin's second shape on the
pad pin, and that shape was removed, so the chip pin stays on the bond pad.
Note that the flow's extraction then counts the bond pad's metal, about
1.5 pF, on each pad net; the sign-off's extraction leaves the pad nets out.
The flow's SPEF is therefore pessimistic at the pads.

First sign-off figures
----------------------

On the first routed layout (the netlist of run 05) the sign-off passed
placement, grid, antenna, macros and routing, and failed three items::

    fail port_skew/func/slow_1p08V_125C/adc_dco_a: 0.62062 ns (at most 0.6), u_core.u_adc_rx_a.capture_rise_q[6]$_DFF_PP0_/CLK at 0.955, mean 1.576
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _071908_/A1 2.671 ns (at most 2.507)
    fail output_setup/shift/slow_1p08V_125C: -1.5638 ns (at least 0), u_core.u_spi.miso_q$_DFF_PN0_/Q to spi_miso

The port registers are held to the mean arrival of every sink of their
clock, not of the port registers alone. The rest of each link domain came
0.6 ns after the rising capture flops, so the capture branches now start
behind buffers at the root until the rising and falling groups straddle
the domain's mean (one to three buffers). The slew miss was a gate driving
540 um across an SRAM, which repair had passed on estimated wires; repair
now keeps 20 % of the slew and capacitance limits in hand.

The committed netlist then gave two new misses: a solver path at -0.739 ns
(slow), where gates of the smallest size drove nets of 190 to 280 fF that
global routing had estimated far shorter (its repair saw +0.756 ns), and
shift-mode hold at -1.431 ns from ``scan_in[1]`` into an SPI flop at the
head of chain 1, a path that the flow only sees in functional mode across
a clock-domain exception. Setup is now repaired with 0.3 ns in hand, and
every chain opens with one flop of the core clock's tree.

========================================= ============ ============ ============
Figure                                    First layout Committed    Final
                                                       netlist
========================================= ============ ============ ============
setup, func, slow (ns)                    +0.633       -0.739       +0.415
hold, func, fast (ns)                     +0.014       met          +0.050
hold, shift, slow (ns)                    +0.128       -1.431       +0.199
port skew, worst link, slow (ns)          0.691        0.556        0.472
slew misses, func                         2            0            0
spi_miso, shift, slow (ns)                -1.564       -2.505       -2.505
global route overflow (tracks)            1            1,322        255
router violations, antennas               0, 0         0, 0         0, 0
========================================= ============ ============ ============

On the final layout the core clock, with the sign-off's extraction, reaches
its 9,497 sinks within 2.30 to 2.74 ns at the slow corner (skew 0.44 ns)
and 0.95 to 1.18 ns at the fast corner (skew 0.22 ns), the SRAM clock pins
included. The link capture branches differ by under 40 ps. Clock pin slew
is at most 96 ps at the typical corner.

Open
----

``spi_miso`` misses its 12 ns shift budget by 2.5 ns: it leaves a flop on
the falling edge, 20 ns into the 40 ns shift period, and its pad alone
takes 4.7 ns into 10 pF, so even an ideal wire leaves it 1.4 ns short.
That is a matter of the shift constraint or of the SPI output register,
not of the layout.

Global routing still ends 255 tracks over the adjusted capacity, on edges
with free tracks, at the two ends of the third-order SRAM pair where lane
and phase wires pass round it; detailed routing closes without a violation.
Holding the fit lanes to their lane channels by region constraints was
tried: the lanes moved, but their wires to the control and solver crossed
the whole core, global routing overflowed by 8,140 tracks and placed setup
fell to -1.25 ns, so it was taken out again.

Not checked here: drc, lvs, power, IR and the sign-off's other groups.
