Layout run 09: seal ring and density fill
=========================================

``scripts/seal_and_fill.py`` adds the kit's seal ring and the fill to the
routed GDS, in the design's top cell, as the last stage of ``make gds``
(``6_final_fill.gds``). The kit's own filler scripts fill only inside a
seal ring and have been seen to run for half an hour on a die of this size,
so the fill is our own, in tiles of 250 um, with the kit's shapes and
distances where they serve. The density deck was run on each result with
``run_drc.py --density_only``.

Densities of the routed chip alone, over the die::

    Activ 32.2 %   GatPoly 12.4 %   Metal1 29.1 %   Metal2 13.8 %   Metal3 31.4 %
    Metal4 30.9 %  Metal5 28.1 %    TopMetal1 31.6 % TopMetal2 25.3 %

against minimums of 35 % (Activ, Metal1 to Metal5), 15 % (GatPoly) and
25 % (top metals), and of 25 % for Activ and each metal in any 800 um
window.

Cause and fixes
---------------

No device layer may lie over a cell, and the rows, pads and pad fillers
cover most of the die, so Activ and GatPoly fill only go into the bands
round the core and the pads and the keep-outs by the SRAMs. A cell of one
Activ square and one GatPoly bar, then GatPoly bars and small Activ squares
in the strips left over, brought both above their minimums. Cell outlines
grown by 1.5 um keep the fill clear of wells and devices, which also cut
the tool time for this part from 530 s to 4 s.

Metal fill at the kit's distances of 1.5 um (Metal1, Metal2) and 2 um
(Metal3 to Metal5) from drawn metal left Metal2 at 27 % over the die and
every metal but Metal1 at 12 to 24 % in most core windows: the routing
tracks are 0.42 and 0.48 um apart, so those distances blocked most of the
space between wires. Metal2 to Metal5 now take fill 0.45 um from drawn
metal (the rule is 0.42 um), with larger squares.

====================== ========= ========= ========= =========
Figure                 Routed    Kit       0.45 um   Limit
                       alone     distances
====================== ========= ========= ========= =========
Activ                  32.2 %    35.8 %    35.8 %    35 %
GatPoly                12.4 %    15.5 %    15.5 %    15 %
Metal1                 29.1 %    36.7 %    38.9 %    35 %
Metal2                 13.8 %    27.4 %    33.0 %    35 %
Metal3                 31.4 %    40.0 %    44.8 %    35 %
Metal5                 28.1 %    37.3 %    43.5 %    35 %
worst Metal2 window              11.8 %    15.2 %    25 %
worst Metal5 window              12.4 %    17.4 %    25 %
run time                         802 s     299 s
====================== ========= ========= ========= =========

Open
----

Metal2 over the die (33.1 %) and Metal2 to Metal5 in the core's 800 um
windows (15 to 22 %) are still under their minimums. The last change, 0.5
um bars along each layer's routing direction between the wires, added only
2 % more Metal2 shapes and moved Metal2 from 33.04 to 33.06 %: the space
left between the core's wires is mostly narrower than a bar with its
distances. The next step is fill that the router places on the tracks
themselves, or a lower routing demand on Metal2 in the core. Not checked:
the kit's full DRC and LVS of the filled GDS, which belong to the sign-off.
