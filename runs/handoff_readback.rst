Hand-off views read back
========================

The hand-off views were written by ``make handoff`` from a copy of the
routed base layout (``HANDOFF_LAYOUT=build/handoff_src``), so that a rebuild
of the layout could not change them halfway. The copy's DEF has SHA-256
``3c027d4d66a70639e4b716de7aec4f1b78066632310df999c59cc333fcd81838`` and its
filled GDS ``212e1c12303becc694f40de73281deea2ac4b3c1e2b9a916044fab29fea56c40``.
The views were written at commit ``2d24b4e`` and read back by
``make handoff-check`` at commit ``8c2edd9``, both with uncommitted changes
of the hand-off scripts. Writing all views took about three minutes with
one session at a time, and reading them back one minute.

Two views are new in this run. The shift mode now has a timing model at
each corner, written in a session of its own on that corner's SPEF. The 43
nets from the bond pads to the pad cells, which the layout keeps as special
nets and the extractor skipped, are made routed signal nets in each timing
session, so the SPEF now carries them. Each session also prints the
Liberty libraries it holds, and every one held exactly the four of its
corner, for example at the fast corner::

    Liberty in this session: RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C, RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C, sg13g2_io_fast_1p32V_3p6V_m40C, sg13g2_stdcell_fast_1p32V_m40C
    pad nets made routed signal nets: 43

What was read
-------------

============================ ================== ============================================ =======
View                         Reader             What it reported                             Result
============================ ================== ============================================ =======
manifest                     ``sha256sum -c``   every view as listed                         pass
GDS                          KLayout            top cell ``yasp_chip`` alone, box            pass
                                                (0, 0) to (2571, 2571) um, 58 layers
LEF with the kit's LEFs      OpenROAD           class BLOCK, 2,571 by 2,571 um, 43 signal    pass
                                                and 4 supply pins, 59 pin shapes,
                                                blockages on Metal1 to TopMetal2
``yasp_chip.v``              OpenROAD, linked   57,355 instances, 43 ports                   pass
``yasp_chip_pg.v``           OpenROAD, linked   57,355 instances, 47 ports, VSS on every     pass
                                                instance, IOVDD and IOVSS on the 59 pads
SPEF and kit Liberty, three  OpenSTA            0 unannotated drivers, worst slack as the    pass
corners, with the netlist                       writing sessions
functional models, three     OpenSTA, as a      133 arc sets, paths at every pin group       pass
corners                      block
shift models, three corners  OpenSTA, as a      68 arc sets                                  pass
                             block
SDCs                         OpenSTA            read in every timing and model session       pass
pad table                    OpenROAD, with     19 of 59 rows off their bond pads            fail
                             the LEF
pad table                    ``diff``           equal to ``doc/pad_table.rst``               pass
============================ ================== ============================================ =======

The timing readers linked ``yasp_chip.v`` to the kit's Liberty of the
corner, read the SPEF and the functional SDC (its driving cell left out,
as for the models) and gave the same worst slack as the sessions that wrote
the views::

    Found 0 unannotated drivers.
    Found 0 partially unannotated drivers.
    worst slack, func: setup 0.544, hold 0.167
    PASS: readback timing slow: every driver annotated from yasp_chip_slow.spef, setup 0.544 ns, hold 0.167 ns
    PASS: readback timing typ: every driver annotated from yasp_chip_typ.spef, setup 0.983 ns, hold 0.080 ns
    PASS: readback timing fast: every driver annotated from yasp_chip_fast.spef, setup 1.036 ns, hold 0.031 ns

The views of the previous hand-off, read the same way, left the 43 pad
nets unannotated. Each now carries about 0.24 ohm and 2.6 fF at the slow
corner. The worst slack did not move, since the straps are short and wide.

The pg netlist is linked without Liberty, because a link with Liberty drops
the cells' supply pins. VDD reaches 57,361 pins, one per instance and the
second supply pin of each of the six SRAMs.

Models against the netlist
--------------------------

Each model was read as the one cell of a board netlist with the chip's own
ports, under its mode's SDC. The functional models time every pin group,
but their checks at the pins are looser than the netlist's:

================ ============= ============= ============= =============
Pins             Slow netlist  Slow model    Fast netlist  Fast model
================ ============= ============= ============= =============
ADC link A       0.882 / 0.869 1.030 / 0.931 1.036 / 1.357 1.095 / 1.382
ADC link B       0.930 / 0.853 1.070 / 0.963 1.051 / 1.395 1.106 / 1.418
position link    1.737 / 1.710 1.900 / 1.780 1.985 / 2.288 2.050 / 2.316
``scan_in``      3.550 / 0.530 3.842 / 0.770 4.895 / 0.217 5.013 / 0.318
================ ============= ============= ============= =============

The figures are the worst setup and hold slack in ns.

The model writer leaves the timing derates out. Read without its derates,
the netlist gives the model's figure exactly: 1.036 ns of setup on the
falling-edge capture of ``adc_a_data[0]`` at the slow corner, against
0.888 ns with them. The integration notes now say so, where they said that
the derate was inside the arcs. The ``irq`` arc reads 0.162 ns of slack
against the netlist's 2.346 ns, because the arc includes the clock tree,
which the SDC's bound on ``irq`` leaves out.

The pad table
-------------

The pad table reader holds every row to a bond pad of the abstract on the
same edge and at the same centre. It failed::

    pad table rows 59, bond pads in the abstract 59
    rows without a bond pad of the same edge and centre:
      irq (u_pad_irq, North 2291)
      scan_en (u_pad_scan_en, North 2291)
      ...
    FAIL: readback pads: 19 of 59 rows do not match the abstract's bond pads

Every east-edge pad is filed under the north edge, at the centre 2,291 um.
``scripts/pad_order.py`` takes a pad within 180.5 um of the east die edge as
an east pad, but the pads stand 70 um further in, behind their bond pads,
at x = 2,251 um. With that test at 330.5 um in a copy of the script, all 59
rows matched. The script and ``doc/pad_table.rst`` were left as they are,
so ``make handoff-check`` fails on this row until they are mended.

Seen to fail
------------

Each reader was given a damaged copy of its view before its pass was
trusted::

    SPEF cut in a line:         Error: 1670 .../yasp_chip_slow.spef line 1255262, syntax error
    SPEF cut before a net:      FAIL: readback timing: 7686 nets unannotated and 0 partially annotated from .../yasp_chip_slow.spef
    Liberty cut:                Error: 164 .../yasp_chip_func_fast.lib line 807, syntax error
    GDS cut:                    FAIL: readback gds: KLayout cannot read .../yasp_chip.gds: Unexpected end-of-file (position=50000000, ...)
    LEF with the wrong height:  FAIL: readback lef: macro is 2571.000 x 2500.000 um, the die 2571.000 x 2571.000 um

Both Liberty and SPEF errors ended their session with exit 1 and no PASS
line.

Not checked
-----------

The pg netlist was linked, not compared with the layout by LVS. No model
was used in a simulation. The typical views were read like the others but
are estimates, since the sign-off judges only the slow and the fast corner.
The bond pad plates carry no parasitics in any view.
