Layout run 01: scan pads missing from the netlist
=================================================

The first floorplan of the full netlist (``build/synth/yasp_chip.v``, 62,733
cells) stopped in the pad ring script, before any cell was placed::

    [ERROR FLW-0001] Pad u_pad_scan_in_0 of the pad order is not in the netlist.

Cause
-----

The netlist holds 54 pads instead of 59. Synthesis removed
``u_pad_scan_en`` and ``u_pad_scan_in_0`` to ``u_pad_scan_in_3``, because
their core side drives nothing until the layout stitches the scan chains.
The supply pads survive because they are marked to be kept.

Fix
---

Synthesis must keep these five pads, as it keeps the supply pads (a keep
attribute in the RTL or a dont-touch on ``u_pad_*`` in the synthesis
script). The pad ring script stays strict: a pad of the pad order that is
missing from the netlist stops the flow. Until the netlist has them, the
layout runs below used a copy of the same netlist with the five pad
instances added by hand, in the layout's own build folder.

=========================== ================= ==================
Item                        Netlist as built  Copy with the pads
=========================== ================= ==================
pads                        54                59
floorplan                   stopped           passed
=========================== ================= ==================
