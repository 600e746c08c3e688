Layout run 02: power stripe pitch
=================================

The first placement of the full netlist used TopMetal1 and TopMetal2
stripes every 75.6 um, the platform's pitch. The static IR drop of the
placed chip was read at the slow corner with the flow's power estimate (63
mW at a toggle rate of 0.1 on every net, before the clock tree), with the
pads as the only sources::

    Net              : VDD
    Worstcase IR drop: 1.85e-02 V
    Percentage drop  : 1.71 %
    Net              : VSS
    Worstcase IR drop: 2.15e-02 V
    Percentage drop  : 1.99 %

Cause
-----

The worst drop sat at the middle of the core, where the lane logic and the
phase generator draw most, about 12 mV of it in the mesh and 6 mV along the
pads' supply buses and the ring. With the clock tree still to come, 2 % of
the 3 % allowed left too little margin.

Fix
---

The stripe pitch on both top layers was halved to 37.8 um (ten rows). The
stripes then take 12 % of each top layer.

============ ========== ==========
Stripe pitch VDD drop   VSS drop
============ ========== ==========
75.6 um      1.71 %     1.99 %
37.8 um      1.19 %     1.18 %
============ ========== ==========

Not checked: the drop with the clock tree and the workload's activity, and
the current density against the LEF's limits. A second core supply pair per
edge would cut the part in the pad buses by half.
