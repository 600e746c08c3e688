Whole sign-off runs 03 to 05
============================

Run 03 was the whole ``signoff run signoff/yasp_chip.toml -j 8 --record``
on the layout of run 10 (commit ``cf8578a``, with fill on a 5.5 um pitch
on Metal1 and Metal2). It took 56 minutes, most of it in DRC. Every check
of the design, the testbench, timing, the layout and LVS passed, and three
items failed::

    OPEN  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
    OPEN  drc      3 of 10 items passed
          fail rule/M3Fil.c: 6 ... at (2265.29, 2265.41) in yasp_chip ...
          fail rule/M5Fil.c: 6 ...
          fail rule/metal2_filler_Offgrid: 2729 ... at (1792.86, 1906.84) ...
          (Metal1 694, Metal3 1,264, Metal4 464, Metal5 270 more)
    FAIL  record   nothing fails under the pending row yasp_chip:record: remove the row

The density rules passed (Metal1 37.3 %, Metal2 37.4 %, Metal3 48.2 %,
Metal4 47.8 %, Metal5 45.7 %, Activ 35.8 %, GatPoly 15.5 %, and every 800 um
window), and so did the filler width, space and size rules of the extra
deck. The fill misses had two causes:

* The corner pads carry metal at 45 degrees, and they were not kept clear
  of fill, so fill stood 0.41 um from it on Metal3 and Metal5.
* The width and space checks that clean up the drawn fill return parts of
  edges that end anywhere along an edge, and the fill was cut at those
  points, off the 5 nm grid.

``scripts/seal_and_fill.py`` now blocks the corner and I/O filler cells
like the pads, grows each cut out to the grid, keeps only rectilinear
pieces and stops on any vertex off the grid (commit ``8630fbc``). A
KLayout probe of the filler rules (spacing to metal, width, space, size
and grid, on every metal) found no marker on the new GDS. The record row
was removed, since the run had written ``runs/signoff.csv``, and so were
the rows of our own checks that layout run 10 had met.

Run 04
------

Run 04 (commit ``0be013a``, 50 minutes) judged the same routed database
with the new fill. Every fill rule passed, and so did everything else but
mutants, except one density rule::

    FAIL  drc  fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'

Metal2 over the die had fallen from 37.4 % to 32.4 %, because the I/O
filler cells, which fill most of the pad ring, had been blocked along with
the corner pads and lost their Metal2 fill. Run 03 had found nothing over
the fillers, so only the corner pads stay blocked (commit ``c04369f``).
The run wrote its 16 main figures to ``runs/signoff.csv`` (``--record``),
so that the next run compares against them.

Run 05
------

Run 05 (commit ``c04369f``, 48 minutes, without ``--record``) judged the
GDS with fill over the pad ring's fillers again. It ends in SIGNOFF OPEN,
with mutants as the only open item::

    PASS  drc          3 of 3 items passed, 2666 s
          note: not counted: 690 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       18 of 18 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1393 s
    SIGNOFF OPEN yasp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The density deck read Metal1 37.2 %, Metal2 36.4 %, Metal3 48.0 %, Metal4
47.6 %, Metal5 45.6 %, Activ 35.8 % and GatPoly 15.5 % over the die, and
every 800 um window passed. The record compared the run's figures with
those that run 04 wrote, and all lie within 2 %. Our current density check
(``make check-ir-em``) passed on this run's power analysis.

Figures of runs 03 to 05
------------------------

The routed database is the same in the three runs, so the figures other
than DRC repeat exactly.

================================= ===================================
Figure                            Value
================================= ===================================
setup slack, func, slow           +0.711 ns
hold slack, func, fast            +0.052 ns
hold slack, shift, fast           +0.052 ns
worst link port skew              0.514 ns (spi_sck, limit 1.5);
                                  0.480 ns (adc_dco_b, limit 0.6)
static IR drop, VDD               0.34 %
power, workload                   40.4 mW
router violations                 0
cells placed                      57,290
utilization                       55.8 %
result latency                    9,008 cycles
================================= ===================================

The sign-off also prints a figure ``clock_skew_ns`` of 0.936 ns with no
limit. We have not traced how it is formed. On the same layout our own
script reads 0.917 ns over both edges of ``core_clk`` from the chip pin, of
which the input pad's later falling edge makes 0.62 ns, and 0.495 ns as
the tree's skew (``doc/checks.rst``).
