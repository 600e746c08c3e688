Layout run 04: first placement of the full chip
===============================================

This run took the full netlist (58,887 cells, 11,927 flops, with the five
scan pads added as in run 01) through the pad ring, SRAM placement, scan
replacement, power grid, scan stitching and placement, in about 35 s on
four threads. Two runs of the earlier netlist (62,733 cells) gave the same
placed DEF, line for line.

Floorplan and scan
------------------

The core came out at 1,935.36 um square and the die at 2,662 um
(``doc/floorplan.rst``). The check script passed on the placed DEF::

    ok:   utilization 54.1 % (target 53 %), core 1935.36 um square
    ok:   u_core.u_scan_buffer.u_set0_ord1.u_macro R0 over u_core.u_scan_buffer.u_set1_ord1.u_macro MX, channel 300.06 um
    ok:   routing slot 568.44 um
    ok:   all 1008 SRAM supply bars on Metal4 have vias to the Metal5 straps
    ok:   no cell in a macro halo or blockage (14 keep-outs)
    ok:   chain 2: 2982 flops, 7 lockup latches, scan_in[2] to scan_out[2]
    ok:   scan_en buffer tree: 5 levels, fanout at most 8
    check_floorplan: passed

To see that it fails, the same DEF was given with ``u_set1_ord1`` turned
from MX to R0, so that its pins face away from the lane channel. The script
then exits with 1::

    FAIL: u_core.u_scan_buffer.u_set0_ord1.u_macro (R0) and u_core.u_scan_buffer.u_set1_ord1.u_macro (R0) do not face each other across a channel
    check_floorplan: 1 violations

A missing DEF or an unset ``DEF_FILE`` also exits with 1.

Timing
------

Placed timing at the slow corner, with scan flops, clock gates, 5 % derates
and the SDC's uncertainty, estimated wires and ideal clocks:

=========== ========= ========= ======== ===============================================
Clock       WNS (ns)  TNS (ns)  Failing  Worst path, by unit
=========== ========= ========= ======== ===============================================
core_clk    +0.758    0         0        ``u_scan_buffer.u_set0_ord3``, SRAM read data
                                         to ``rdata_q[30]``
adc_dco_a   -0.387    -5.27     18       input pad to ``u_adc_rx_a`` falling capture
adc_dco_b   -0.289    -5.14     18       input pad to ``u_adc_rx_b`` falling capture
pos_clk     +0.668    0         0        input pad to ``u_pos_rx`` rising capture
spi_sck     +5.591    0         0        ``spi_mosi`` pad to ``u_spi``
=========== ========= ========= ======== ===============================================

The four SRAM read paths are the worst of the core, as planned. The next
core paths run from ``u_fit.u_ctrl`` into ``u_fit.u_phase_gen`` (``recip``
to ``product_low``, +1.055 ns, 80 points), within ``u_fit.u_solver``
(the CORDIC, +1.163 ns, 96 points) and from ``u_fit.u_phase_gen`` into the
lanes (+1.214 ns). No RTL path misses at placement, and the worst setup
slack of the chip (-0.387 ns) is within the goal of -0.43 ns. The link
misses are port paths and no RTL matter: the capture flops already sit at
the core edge next to their pads, but with ideal clocks they see the
forwarded clock without its pad (0.80 ns) and branch, while the data passes
its pad::

     8.250    8.250 v input external delay
     0.833    9.330 v u_pad_adc_a_frame/p2c (sg13g2_IOPadIn)
     0.077    9.407 ^ rebuffer17448/Y (sg13g2_inv_8)
     0.034    9.441 v rebuffer17449/Y (sg13g2_inv_8)
    -0.600    9.400   clock uncertainty
    -0.346    9.054   library setup time
    -0.387   slack (VIOLATED)

They are left for the clock tree, which brings the clock's own pad delay to
the capture flops. The pair of inverters that repair put behind the pad
costs 0.11 ns and is worth removing once the tree is built. Hold was
-0.672 ns at the slow corner and -0.279 ns at the fast corner with ideal
clocks, mostly into the SRAM inputs, and is left for repair after the
tree.

Not checked: routing, the clock tree and hold repair. The early sign-off
run on the placed DEF of the earlier netlist passed its ``sdc`` and
``exceptions`` checks and failed ``constrained`` on the four ``scan_in``
ports, which now drive the chains but have no input delay in the
functional SDC::

    fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
