Layout run 11: cell density at the mouth of the slot
====================================================

Global routing of the layout of run 10 leaves about 300 tracks of overflow,
and detailed routing then ends with no violation. The congestion report
puts most of the overflow at x = 1,296 to 1,382 um and y = 1,029 to
1,065 um, where the gap west of the SRAM bank meets the top edge of the
lower third-order SRAM and the bottom of the position SRAMs. The nets there
are the read data of both third-order SRAMs on their way west
(``u_scan_buffer.u_set*_ord3.rdata_q``), clock leaves, scan enable buffers
and fit engine logic.

The placement blockage over that mouth (``flow/macro_place.tcl``) allows
40 % cell density. Two variants were taken to global routing on four
threads, in flow variants of their own, with only that density changed:

================ ======================= =====================
Mouth density    Overflow after repair   After the incremental
                 (tracks, GRT-9038)      reroutes (tracks)
================ ======================= =====================
40 % (run 10)    303                     not reported
20 %             68                      2
10 %             116                     not reported
================ ======================= =====================

The overflow does not fall steadily with the density, so the demand comes
from wires that pass the corner rather than from the cells placed in it.
A wider gap between the position SRAMs and the bank would give those
wires more room, but it moves the floorplan for a figure that detailed
routing already clears. The layout keeps 40 %, and the overflow stays
listed in the README.
