Pad order
=========

The chip has 59 pads, 14 on the west edge, 14 on the north edge, 12 on the
south edge and 19 on the east edge. Each link's pads sit together with its
forwarded clock pad in the middle of its data pads, so that the wires from
the pads to the capture flops are short and of about the same length.
ADC link A takes the middle of the west edge. ADC link B and the position
link take the west half of the north and south edges, because the SRAM bank
fills the east half of the core and would block their wires. The core clock
and reset enter on the south edge just west of the bank. The east edge
carries only slow signals (SPI, interrupt, test and scan), centred on the
routing slot through which they reach the core.

Every edge has one core supply pair and one pad supply pair. Each supply
pad stands alone with I/O fill on both sides, because some of the kit's
supply pads break its layout rules where they abut another pad.

The table lists the pads in order along each edge, from south to north on
the west and east edges and from west to east on the north and south edges.
The centre is the distance in micrometres from the die's lower left corner
along the edge, for the die of 2,571 um derived in ``doc/floorplan.rst``.
The floorplan script places each group of pads at a fixed fraction of its
edge, so the centres move with the die size while the order stays. The
order is set in ``flow/pad_ring.tcl``, and ``make pad-table`` writes the
table (``doc/pad_table.rst``) from the routed layout with
``scripts/pad_order.py``. The bond pads and their coordinates are in the
chip's LEF (``doc/integration.rst``).

.. include:: pad_table.rst
