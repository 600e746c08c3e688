Integration notes
=================

Yurimaguas-ASP is handed over as a whole chip, not as a block. The die is
2,571 um square, with a 70 um seal ring, a ring of 59 pads and the flat
core of ``yasp_chip`` inside it, all on IHP SG13G2. The package and board
teams get the layout, an abstract of the die with its bond pads, timing
models at the pins, parasitics, the netlist and the constraints of both
modes.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from one routed
layout. The rules are in ``scripts/handoff.mk`` and the OpenROAD sessions in
``scripts/handoff_views.tcl``. Each view also has a target of its own
(``handoff-gds``, ``handoff-lef``, ``handoff-lib``, ``handoff-spef``,
``handoff-netlist``, ``handoff-sdc`` and ``handoff-manifest``).

========================== ==============================================================
File                       Contents
========================== ==============================================================
``yasp_chip.gds``          the layout with seal ring and fill, top cell ``yasp_chip``
``yasp_chip.lef``          abstract of the die: outline, bond pads as pins, blockages
``yasp_chip_CORNER.lib``   timing model at the pins in the functional mode
``yasp_chip_CORNER.spef``  parasitics of the signal nets
``yasp_chip.v``            netlist of the routed chip
``yasp_chip_pg.v``         the same netlist with supply ports and supply pins
``yasp_chip_func.sdc``     constraints of the functional mode
``yasp_chip_shift.sdc``    constraints of scan shift
``yasp_chip.manifest``     SHA-256 of every view, the commit and the layout's DEF
========================== ==============================================================

CORNER is ``slow``, ``typ`` or ``fast``.

The GDS is a copy of the flow's filled GDS, the one that the sign-off reads.
The other views are written by OpenROAD from the routed DEF and the kit's
LEFs. OpenROAD cannot read the router's own database, whose schema is newer,
so it reads the DEF that the flow writes from that database, and a session
stops if that DEF is older than the database.

Each corner has a session of its own, which loads only that corner's
Liberty, extracts the layout, scales the parasitics, writes the SPEF, reads
it back and then writes the timing model. We keep the corners apart because
a session with several corners loaded can give the fast model the slow
corner's clock-to-output, which would hide hold misses at the board. A
session writes each view under a temporary name and fails on a missing
input, an error or an empty view, and make checks every view once more. The
logs are in ``build/handoff/logs/``.

A delivery can be checked in its folder with ``sha256sum -c
yasp_chip.manifest``, which skips the manifest's comment lines.

Corners
-------

====== ===================== ========================= ===================== ========
Corner Cells                 Pads                      SRAMs                 RC scale
====== ===================== ========================= ===================== ========
slow   ``slow_1p08V_125C``   ``slow_1p08V_3p0V_125C``  ``slow_1p08V_125C``   1.11
typ    ``typ_1p20V_25C``     ``typ_1p2V_3p3V_25C``     ``typ_1p20V_25C``     1.00
fast   ``fast_1p32V_m40C``   ``fast_1p32V_3p6V_m40C``  ``fast_1p32V_m55C``   0.89
====== ===================== ========================= ===================== ========

Each corner loads the kit's own Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref``,
and the table gives the end of each file name. The cells' files begin with
``sg13g2_stdcell_``, the pads' with ``sg13g2_io_`` and the SRAMs' with
``RM_IHPSG13_1P_512x64_c2_bm_bist_`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist_``.
The parasitics come from OpenROAD's extractor with the pattern rules of the
IHP SG13G2 platform in the OpenROAD flow scripts (``IHP_rcx_patterns.rules``).
The rules are nominal, so resistance and both kinds of capacitance are
scaled by the factor in the table, as the sign-off's max and min RC corners
are and as our own layout checks do. The sign-off judges the slow and fast
corners, and the typical views serve estimates only. Note that the kit
characterizes its SRAMs at -55 C for the fast corner, while the cells and
pads are at -40 C.

Modes
-----

======= ============= =========== ================================= =========================
Mode    ``test_mode`` ``scan_en`` ``core_clk``                      Constraints
======= ============= =========== ================================= =========================
func    0             0           115 MHz (8.695 ns)                ``yasp_chip_func.sdc``
shift   1             1           25 MHz (40 ns), clocks every flop ``yasp_chip_shift.sdc``
======= ============= =========== ================================= =========================

Both SDCs make their clocks propagated only when the Tcl variable
``::clock_tree_built`` is 1, so set it before reading them with the routed
netlist. Both carry the 5 % on-chip variation as timing derates, drive every
input from ``sg13g2_buf_4`` and load every output with 10 pF.

Timing models
-------------

The models describe the chip at its pins in the functional mode:

========================== ================================== ==============================
Pins                       Arcs                               Reference
========================== ================================== ==============================
link data and frame pins   setup and hold                     both edges of the link's clock
``spi_mosi``               setup and hold                     ``spi_sck`` rising
``spi_miso``               clock to output, 1 to 15 pF        ``spi_sck`` falling
``irq``                    clock to output, 1 to 15 pF        ``core_clk`` rising
``rst_n``, ``spi_cs_n``    setup, from the max-delay bounds   each clock that they reach
``scan_in[3:0]``           setup and hold                     ``core_clk`` rising
``scan_out[3:0]``          clock to output, 1 to 15 pF        ``core_clk`` rising
clock pins                 insertion delay, min and max
``test_mode``, ``scan_en`` none
========================== ================================== ==============================

For example, the slow model asks ``adc_a_data[0]`` to be stable from 0.09
ns to 0.76 ns after each rising edge of ``adc_dco_a`` at the pins, and the
ADC holds its data 1.75 ns either side of the edge.

The models were written from the functional SDC without its
``set_driving_cell`` line, because the model would otherwise count the
board's driving cell into every arc. The 5 % derate is inside the arcs, so
the models must not be derated again. The arcs of ``rst_n`` and
``spi_cs_n`` only restate their max-delay bounds, since both are
asynchronous. The scan pins keep the arcs of the first and last flop of
each chain, which the functional SDC bounds for ``scan_in`` and leaves
untimed for ``scan_out``, so they are for reference only. There is no model
of the shift mode.

The hand-off run on the routed layout of commit ``cf8578a`` (DEF SHA-256
``3c027d4d...``, as in the manifest) gave these figures in its sessions
(``build/handoff/logs/timing_*.log``) and models:

====== ============ =========== ============================= ==================== =======
Corner Setup slack  Hold slack  ``core_clk`` rise, min / max  ``spi_miso`` 10 pF   Session
====== ============ =========== ============================= ==================== =======
slow   0.544 ns     0.167 ns    1.81 / 2.32 ns                7.74 ns              29 s
typ    0.983 ns     0.080 ns    1.14 / 1.48 ns                4.71 ns              28 s
fast   1.036 ns     0.031 ns    0.76 / 0.98 ns                3.13 ns              28 s
====== ============ =========== ============================= ==================== =======

The slack is the worst over every path of the functional mode in the
session. The clock column gives the model's insertion arcs from the pin,
and the ``spi_miso`` column the later of its rising and falling delay after
the SCK fall, read off the model's table at 10 pF. The hand-off netlist,
read back in OpenSTA with the SPEF and the kit's Liberty of the same corner,
gave the same worst slack at the slow and the fast corner, so the netlist
and the SPEF agree. The whole ``make -j4 handoff`` took 94 s, with one
session at a time.

Pins and bond pads
------------------

The LEF describes the die as one macro of 2,571 by 2,571 um with its origin
at the lower left corner of the die. Every signal port is a pin of the same
name (bus bits as ``adc_a_data[0]``) whose only shape is its 70 by 70 um
bond pad on TopMetal2. The bond pads lie 70 um in from the die edge, just
inside the seal ring, at a pitch of 80 um or more. Each of the four supplies
is one pin with four shapes, one bond pad on each edge. Metal1 to TopMetal2
are blocked over the whole die inside the seal ring (70 um to 2,501 um), so
nothing can be routed across the chip. The passivation openings are only in
the GDS.

``doc/pad_order.rst`` lists the pads in order along each edge with their
instances. The coordinates of the built die are those of the LEF.

Supplies
--------

====== ============================ ===== ==========================
Supply Voltage, slow / typ / fast   Pads  Feeds
====== ============================ ===== ==========================
VDD    1.08 / 1.20 / 1.32 V         4     core and the pads' logic
VSS    0 V                          4     core ground
IOVDD  3.0 / 3.3 / 3.6 V            4     pad drivers and receivers
IOVSS  0 V                          4     pad ground
====== ============================ ===== ==========================

Every edge has one pad of each supply, and every supply pad stands alone
between I/O fillers. The pads' own Liberty gives the signal pins the levels
of IOVDD and IOVSS, so the board sees 3.3 V CMOS at the typical corner.
``yasp_chip_pg.v`` connects the pads' supply pins to the four supply ports.

Clocks
------

============= ====== ===================== ====================================================
Pin           Edge   Frequency             Clocks
============= ====== ===================== ====================================================
``core_clk``  south  115 MHz               everything but the receivers and the SPI shift logic
``adc_dco_a`` west   50 MHz, both edges    ADC link A capture and the write side of its FIFO
``adc_dco_b`` north  50 MHz, both edges    ADC link B capture and the write side of its FIFO
``pos_clk``   south  50 MHz, both edges    position link capture and the write side of its FIFO
``spi_sck``   east   up to 20 MHz          SPI shift register, MOSI at the rise, MISO at the fall
============= ====== ===================== ====================================================

The clocks are asynchronous to each other. In shift mode every domain runs
from ``core_clk`` through its clock mux.

Reset
-----

``rst_n`` is active low and asserted asynchronously. It must stay low for
at least 100 ns and is released through a two-stage synchronizer in each
running clock domain. The first SPI access may start 100 ns after ``rst_n``
rises. The soft resets of the links and their timing are in
``doc/interface.rst``. In shift mode ``rst_n`` reaches the flops directly
and must be held high while the chains shift.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` must be held low in functional operation. In
shift mode the tester drives ``scan_in`` and takes ``scan_out`` with 12 ns
outside the chip each, and ``scan_in`` may change at the clock edge. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. The flow's scan report of this
layout (``scan_chains.rpt``) gives:

===== ====== ==============
Chain Flops  Lockup latches
===== ====== ==============
0     2,672  0
1     2,672  4
2     2,672  5
3     2,673  3
===== ====== ==============

In functional mode ``scan_out`` carries the ends of the chains and means
nothing.

Known limits
------------

* The chip is not signed off. The open items stand in ``signoff/pending``
  and the README gives the state.
* The timing models cover the functional mode only.
* The SPEF holds every signal net but the 43 from the bond pads to the pad
  cells, which are special wires and carry no parasitics. The supply grid is
  not extracted.
* The netlists leave out the physical-only cells: bond pads, pad fillers,
  corner cells and fill cells.
