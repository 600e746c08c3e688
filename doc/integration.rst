Integration notes
=================

Yurimaguas-ASP is handed over as a whole chip, not as a block. The die is
2,571 um square, with a 70 um seal ring, a ring of 59 pads and the flat
core of ``yasp_chip`` inside it, all on IHP SG13G2. The package and board
teams get the layout, an abstract of the die with its bond pads, timing
models at the pins for both modes, parasitics, the netlist, the
constraints of both modes and the pad order. The chip is not signed off.
The open items stand in ``signoff/pending`` and the README gives the state.

The hand-off is release 1.1's layout with two ECOs: ``scan_done`` (release
1.2), which adds the SCAN_DONE interrupt and reads version 2 in ``ID``, and
``set_free``, which frees the set of a fit with no points as the engine
takes it. ``HANDOFF_LAYOUT`` defaults to that layout.

What changes from release 1.1
-----------------------------

======================= ==========================================================================
View or pin             Change
======================= ==========================================================================
pins, pads, outline     none: the pad ring, the pin shapes and order, the die and the core are
                        release 1.1's (the sign-off's ``frozen`` check)
``ID`` register         reads 0xA522 (version 2) where release 1.1 read 0xA512
``irq``                 can also rise when a scan ends, with ``IRQ_EN[4]`` set
                        (``doc/interface.rst``, section Interrupt)
scan sets               a fit with no points frees its set, which then reads free in
                        ``STATUS`` and can be granted for read-back (``doc/interface.rst``,
                        section Scan sets); on release 1.2 such a set stayed full until the
                        other set's next fit ended
scan chains             chain 1 holds three more flops and shifts 2,676 cycles (table below)
GDS, netlists, SPEF     423 cells added in the register file, the SPI read path and the scan
                        buffer's set control, 128 removed, 1,103 nets with new wires; every
                        other cell stands where it stood
timing models           written again from the ECO's layout
======================= ==========================================================================

A host that runs release 1.1 parts and later parts tells them apart by
``ID`` bits 7:4 and uses SCAN_DONE only on version 2. ``set_free`` changes
no register, so parts with and without it read the same ``ID``.

The 130 MHz grade
-----------------

``yasp_chip_lanes4_130`` is the four-lane derivative with a core clock of
130 MHz (7.692 ns). Pins, pad order, registers, modes and ``ID`` are the
derivative's; the board gives the faster clock, and the results of a fit
leave sooner in time. It has its first routed layout and sign-off and is
not released: its hand-off views, pad table and capture table come with
release 3.0. Its timing corners are those of the derivative below.

The four-lane derivative
------------------------

``yasp_chip_lanes4`` is the two-lane chip's function with four fit lanes, a faster
grade in a die of its own (release 2.0). Its hand-off views come from its
own layout with ``HANDOFF_LAYOUT=build/flow/results/ihp-sg13g2/yasp_chip/lanes4``
(``make handoff`` and ``make handoff-check``, with ``HANDOFF_DIR`` a folder
of its own and ``HANDOFF_PAD_DOC=doc/pad_table_lanes4.rst``). What differs
for the integrator:

======================= ==========================================================================
View or pin             Four-lane derivative against the two lanes
======================= ==========================================================================
die                     2,631 um square (6,922,161 um2) against 2,571 um; core 1,905.12 um
                        square, seal ring, bond pads and pad ring built the same way
pads                    the same 59 pads in the same order on the same edges; the pads of a
                        link stand at the same 80 um pitch, and the runs and supply pads at the
                        same fractions of each edge, so the distances between them grow with
                        the die (``doc/pad_table_lanes4.rst``)
``ID`` register         reads 0xA524 (version 2, four lanes)
result latency          at most 6,000 core cycles from a scan's last point to ``irq`` (measured
                        4,892 in the workload run), against 10,000 (9,008)
scan chains             four chains of the derivative's own lengths (below)
power                   38.1 mW at the typical corner in the workload run (sign-off ``power``,
                        run with the scan set fix), against 42.3 mW for the two-lane chip;
                        both are averages over the whole workload run
timing models, SPEF     written from the derivative's layout; the link pins' capture table is
                        ``doc/capture_table_lanes4.rst``
======================= ==========================================================================

Registers, protocols, modes, supplies, clocks and corners are as for
the two-lane chip. A host tells the grades apart by ``ID`` bits 3:0 (lane count).

The scan shift check on the derivative's layout with the scan set fix
shifts the four chains in 2,811, 2,809, 2,810 and 2,810 cycles; a tester
uses these lengths. The hand-off views of the derivative's layout with the
scan set fix were read back by ``make handoff-check`` (every reader
passes). Timed in OpenSTA on its
netlist, SPEF and SDC with the Liberty of the table in "Corners and
sign-off", the views give the sign-off's worst setup and hold slack in
both modes at every corner within 10 ps, and the readback fails otherwise.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from one routed
layout, and ``make handoff-check`` reads each of them back in the tool that
consumes it. ``HANDOFF_LAYOUT`` names the folder of the routed layout and
``HANDOFF_DIR`` the output folder. The rules are in ``scripts/handoff.mk``,
the OpenROAD sessions in ``scripts/handoff_views.tcl`` and the readers in
``scripts/handoff_readback.tcl`` and ``scripts/handoff_readback_gds.py``.

============================== ===============================================================
File                           Contents
============================== ===============================================================
``yasp_chip.gds``              the layout with seal ring and fill, top cell ``yasp_chip``
``yasp_chip.lef``              abstract of the die: outline, bond pads as pins, blockages
``yasp_chip_func_CORNER.lib``  timing model at the pins in the functional mode
``yasp_chip_shift_CORNER.lib`` timing model at the pins in scan shift
``yasp_chip_CORNER.spef``      parasitics of every signal net, the pad nets included
``yasp_chip.v``                netlist of the routed chip
``yasp_chip_pg.v``             the same netlist with supply ports and supply pins
``yasp_chip_func.sdc``         constraints of the functional mode
``yasp_chip_shift.sdc``        constraints of scan shift
``yasp_chip_pads.rst``         pad table written from the same layout
``yasp_chip.manifest``         SHA-256 of every view, the commit and the layout's DEF
============================== ===============================================================

CORNER is ``slow``, ``typ`` or ``fast``. The GDS is a copy of the flow's
filled GDS, the one that the sign-off reads. The other views are written by
OpenROAD from the routed DEF and the kit's LEFs, because OpenROAD cannot
read the router's own database. A session stops if that DEF is older than
the database, and each view is written under a temporary name and kept only
when it is complete. A delivery can be checked in its folder with
``sha256sum -c yasp_chip.manifest``.

Each corner has sessions of its own, which load only that corner's
Liberty, and each session lists the libraries it holds in its log. The
functional session extracts the layout, writes the corner's SPEF (see
"Corners and sign-off"), reads it back and writes the functional model. The shift session
reads the same SPEF and writes the shift model. We keep the corners apart
because a session with several corners loaded gives the fast model the slow
delays, which would hide hold misses at the board.

Supplies
--------

====== ============================ ================================================ ==========================
Supply Voltage, slow / typ / fast   Pads                                             Feeds
====== ============================ ================================================ ==========================
VDD    1.08 / 1.20 / 1.32 V         ``u_pad_vdd_west``, ``_north``, ``_south``,      core and the pads' logic
                                    ``_east``
VSS    0 V                          ``u_pad_vss_west``, ``_north``, ``_south``,      core ground
                                    ``_east``
IOVDD  3.0 / 3.3 / 3.6 V            ``u_pad_iovdd_west``, ``_north``, ``_south``,    pad drivers and receivers
                                    ``_east``
IOVSS  0 V                          ``u_pad_iovss_west``, ``_north``, ``_south``,    pad ground
                                    ``_east``
====== ============================ ================================================ ==========================

Every edge has one pad of each supply, and every supply pad stands alone
between I/O fillers. The pads' own Liberty gives the signal pins the levels
of IOVDD and IOVSS, so the board sees 3.3 V CMOS at the typical corner.
``yasp_chip_pg.v`` connects every supply pin of the cells, SRAMs and pads to
its supply port.

Pads and bond pads
------------------

The chip has 14 pads on the west edge, 14 on the north, 12 on the south and
19 on the east. The order along each edge, the reasons for it and the pad
table are in the document "Pad order". The LEF describes the die as one
macro of 2,571 by 2,571 um with its origin at the lower left corner of the
die. Every signal port is a pin of the same name (bus bits as
``adc_a_data[0]``) whose only shape is its 70 by 70 um bond pad on
TopMetal2. The bond pads lie 70 um in from the die edge, just inside the
seal ring, at a pitch of 80 um or more. Each supply is one pin with four
shapes, one bond pad on each edge. Metal1 to TopMetal2 are blocked over the
whole die inside the seal ring, so nothing can be routed across the chip.
The passivation openings are only in the GDS.

Clocks
------

============= ================================ ====== ===================== ==========================================
Pin           Source                           Side   Frequency, edges      Clocks
============= ================================ ====== ===================== ==========================================
``core_clk``  board oscillator                 south  115 MHz, rising       everything but the receivers and SPI shift
``adc_dco_a`` forwarded by ADC A               west   50 MHz, both          ADC link A capture, its FIFO's write side
``adc_dco_b`` forwarded by ADC B               north  50 MHz, both          ADC link B capture, its FIFO's write side
``pos_clk``   forwarded by the metrology board south  50 MHz, both          position link capture, its FIFO's write side
``spi_sck``   sensor controller                east   up to 20 MHz, both    SPI shift register, MOSI at the rise,
                                                                            MISO at the fall
============= ================================ ====== ===================== ==========================================

The clocks are asynchronous to each other. The falling edge of a link clock
reaches its capture flops through an inverted branch, since the kit has no
falling-edge flop. In shift mode every domain runs from ``core_clk`` through
its clock mux.

Modes
-----

======= ============= =========== ================================= =========================
Mode    ``test_mode`` ``scan_en`` ``core_clk``                      Constraints
======= ============= =========== ================================= =========================
func    0             0           115 MHz (8.695 ns)                ``yasp_chip_func.sdc``
shift   1             1           25 MHz (40 ns), clocks every flop ``yasp_chip_shift.sdc``
======= ============= =========== ================================= =========================

``test_mode`` and ``scan_en`` are held at these levels through each mode.
For scan shift the tester sets ``test_mode`` high, holds ``rst_n`` and
``spi_cs_n`` high and the link and SPI inputs still, raises ``scan_en`` and
clocks ``core_clk``. What the pins do with ``test_mode`` high, and the
tester's budget at ``scan_in`` and ``scan_out``, are in the interface
specification, section Pins. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The flow's scan report of this layout and the project's
scan shift check give:

===== ====== ============== ====================
Chain Flops  Lockup latches Shift length, cycles
===== ====== ============== ====================
0     2,672  0              2,672
1     2,675  4              2,676
2     2,672  5              2,673
3     2,673  5              2,675
===== ====== ============== ====================

A tester must use the shift lengths, not the flop counts. A run of
falling-edge capture flops inside a chain costs one cycle more (the
document "Layout checks", section Scan shift). Release 1.2 put its three new
flops into chain 1, which grew by three from release 1.1's 2,672 flops and
2,673 cycles. In functional mode
``scan_out`` carries the ends of the chains and means nothing.

Both SDCs make their clocks propagated only when the Tcl variable
``::clock_tree_built`` is 1, so set it before reading them with the routed
netlist. Both drive every input from ``sg13g2_buf_4`` and load every output
with 10 pF.

Reset
-----

``rst_n`` is the only reset pin. It is asserted asynchronously and released
through a two-stage synchronizer in each running clock domain, so
``core_clk`` must run when it rises. At power-up the board holds
``test_mode`` and ``scan_en`` low and ``rst_n`` low until the supplies and
``core_clk`` are stable, then releases ``rst_n``. The minimum length of
``rst_n`` and of the soft link resets, and when the first SPI access and the
first link frame may follow each, are in the interface specification,
section Resets. In shift mode ``rst_n`` reaches the flops directly and must
be held high while the chains shift.

Corners and sign-off
--------------------

====== ===================== ========================= ===================== =============
Corner Cells                 Pads                      SRAMs                 Capacitance
====== ===================== ========================= ===================== =============
slow   ``slow_1p08V_125C``   ``slow_1p08V_3p0V_125C``  ``slow_1p08V_125C``   x 1.12
typ    ``typ_1p20V_25C``     ``typ_1p2V_3p3V_25C``     ``typ_1p20V_25C``     x 1.00
fast   ``fast_1p32V_m40C``   ``fast_1p32V_3p6V_m40C``  ``fast_1p32V_m55C``   x 0.88
====== ===================== ========================= ===================== =============

Each corner loads the Liberty that the sign-off times with, and the table
gives the end of each file name. The cells' files (``sg13g2_stdcell_``)
come from the IHP SG13G2 platform of the OpenROAD flow scripts
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The pads'
(``sg13g2_io_``) and the SRAMs' (``RM_IHPSG13_1P_512x64_c2_bm_bist_`` and
``RM_IHPSG13_1P_512x32_c2_bm_bist_``) come from the kit,
``$PDK_ROOT/ihp-sg13g2/libs.ref``. Note that the kit's own cell Liberty is
revision 0.1.4, which reads slower: release 2.0's hand-off netlist, timed
with it, read 0.198 ns less setup slack than the sign-off on its worst
path, almost all of it from the cells' Liberty (runs/rc_correlation.rst).
Use the platform's files to reproduce the figures of this document. The
kit characterizes its SRAMs at -55 C for the fast corner, while the cells
and pads are at -40 C.

The parasitics come from OpenROAD's extractor with the kit's nominal pattern
rules (``IHP_rcx_patterns.rules``), each via taking the resistance of its
cut layer in the technology LEF: 22 ohm for a contact, 20 ohm for Via1 to
Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. Each corner's SPEF is that
one extraction with its capacitance unit scaled by the factor in the table
(``*C_UNIT 1.12 PF`` at the slow corner). Resistance is not scaled. This is
the sign-off's own definition, and ``flow/corners.tcl`` holds it for every
script of the project that times routed wires. Apart from the 43 pad nets
(see Timing models), the hand-off SPEF of each corner equals the sign-off's
line for line.

The sign-off times setup and hold in both modes at the slow and the fast
corner, with these parasitics and with on-chip variation as timing derates
of 0.95 (early) and 1.05 (late) on every cell and net delay. The clock
uncertainties are in the SDCs: for setup 3 % of the period on ``core_clk``
in both modes, 0.6 ns on the link clocks and 1.5 ns on ``spi_sck``, and
0.05 ns for hold on every clock. The typical views serve estimates only.

Board timing
------------

Each link's transmitter must present data and frame at the pins within the
valid window of the interface specification, section Links, measured
against the forwarded clock at its own pin. ADC skew, board routing and the
match between the clock and data traces share what the bit leaves outside
that window. The capture table at the end of this document gives, per pin
and clock edge, the setup and hold slack at the capture flops and the
remaining window, which is how far the valid window at the pins could
shrink before a check fails. The SPI timing at the pins is in the interface
specification, section SPI, and the behaviour of ``irq`` in section
Interrupt.

The hand-off netlist with the SPEF of each corner and the functional SDC as
delivered gives this worst slack at the pins, in ns, in the readback of
``make handoff-check`` on the ECO's layout with the scan set fix, the
layout of the capture table (runs/eco_02_set_free.rst):

================ ================ ================ ================
Pins             Slow             Typical          Fast
                 setup / hold     setup / hold     setup / hold
================ ================ ================ ================
ADC link A       0.830 / 0.798    0.951 / 1.140    1.014 / 1.359
ADC link B       0.826 / 0.728    0.949 / 1.095    1.013 / 1.326
position link    1.877 / 1.342    1.987 / 1.833    2.062 / 2.135
``spi_mosi``     7.775 / 9.294    8.055 / 9.529    8.204 / 9.684
``scan_in``      3.178 / 0.930    4.186 / 0.565    4.749 / 0.390
``spi_miso``     10.360 / 31.674  13.516 / 28.884  15.155 / 27.522
``irq``          3.349 / none     5.441 / none     6.441 / none
================ ================ ================ ================

The ``spi_miso`` setup slack is what remains of the 20 ns after the SCK fall
once the chip's delay into 10 pF and the 1.5 ns uncertainty are taken off.
The ``irq`` slack is taken against one core period from the clock at its
register, and ``irq`` has no hold relation. ``scan_out`` is not timed in the
functional mode.

Timing models
-------------

======================== ================================== ==============================
Pins                     Arcs in the functional model       Reference
======================== ================================== ==============================
link data and frame pins setup and hold                     both edges of the link's clock
``spi_mosi``             setup and hold                     ``spi_sck`` rising
``spi_miso``             clock to output, 1 to 15 pF        ``spi_sck`` falling
``irq``                  clock to output, 1 to 15 pF        ``core_clk`` rising
``rst_n``, ``spi_cs_n``  setup, from the max-delay bounds   each clock that they reach
``scan_in[3:0]``         setup and hold                     ``core_clk`` rising
``scan_out[3:0]``        clock to output, 1 to 15 pF        ``core_clk`` rising
clock pins               insertion delay, min and max
======================== ================================== ==============================

The shift models time ``scan_in`` (setup and hold), ``scan_out``, ``irq``
and ``spi_miso`` (clock to output) and the static pins (setup, from their
max-delay bound) against ``core_clk``, which is their only clock. Both
models were written from their mode's SDC without its ``set_driving_cell``
line, because the model would otherwise count the board's driving cell into
every arc. They list the four supplies as input pins without arcs.

The model writer leaves the timing derates out of every arc. A model's
setup and hold checks at the pins are therefore free of the 5 % on-chip
variation of the chip's own clock and data paths, and derates at the board
do not reach them. Read in OpenSTA as a block with the functional SDC, the
slow model shows about 0.23 ns more setup slack and 0.25 ns more hold slack
on ADC link A than the netlist above, and 0.33 ns more hold slack on
``scan_in``. Part of that is the board's driving cell, which the table
above keeps and the model leaves out. The link and scan pins must therefore be
judged on the netlist and SPEF, or on the capture table, and not on the
models alone. The clock-to-output arc of ``irq`` includes the clock tree,
which the functional SDC's bound leaves out, so the model reads about 2.0
ns worse than the chip at that pin. The arcs of ``rst_n`` and ``spi_cs_n``
only restate their max-delay bounds, since both are asynchronous.

The SPEF holds every signal net. The 43 nets from the bond pads to the pad
cells are special nets in the layout, which the extractor skips, so each
session turns them into routed signal nets first, with their TopMetal2
strap from the bond pad's centre to the pad cell's pin. Each then carries
about 0.2 ohm and 2.4 fF at the slow corner. The sign-off's own SPEF leaves
these 43 nets out, and on release 2.0 taking them out of the hand-off SPEF
moved no path by more than 7 ps (runs/rc_correlation.rst). The bond pad's own plate is a
pin shape and carries no parasitics, and the package model must include
it. The supply grid is not extracted.

Estimates
---------

The SRAM macros are abstract views from the kit: a LEF and a Liberty at
each corner, with timing and power at their pins and no extraction inside
them. The workload power of 40.4 mW and the static IR drop of 0.34 % (VDD)
and 0.29 % (VSS) from sign-off run 05 are typical-corner figures that rest
on these models, so they are estimates. The typical timing views are
estimates as well, since the sign-off judges only the slow and the fast
corner.

Known limits
------------

* The netlists leave out the physical-only cells: bond pads, pad fillers,
  corner cells and fill cells.
* The pad table of this layout files the 19 east-edge pads under the north
  edge at one centre, and ``make handoff-check`` fails on it. The LEF and
  the GDS place them correctly. From south to north the east edge carries
  VSS, IOVDD, ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``,
  ``scan_out[1]``, ``scan_en``, ``test_mode``, ``spi_cs_n``, ``spi_sck``,
  ``spi_mosi``, ``spi_miso``, ``irq``, ``scan_in[2]``, ``scan_out[2]``,
  ``scan_in[3]``, ``scan_out[3]``, IOVSS and VDD.

.. include:: capture_table.rst
