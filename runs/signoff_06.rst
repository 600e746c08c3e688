Sign-off run 06: the layout of the lane regions and the wider gap
=================================================================

A whole sign-off run (``make signoff`` in a clean worktree of commit
``6545758``, build folder reused) judged the layout of run 12 with the
resampler's delay lines packed (``97ce809``), the ``[[retimed]]`` entry
gone and hold still repaired to 0.1 ns. It ended::

    SIGNOFF FAIL yasp_chip (not signed off): 28 passed; failed: record; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

Every check of the design and the layout passed, DRC with the density
rules (0 violations) and LVS (25 of 25) among them. The ``rtl`` check
paired every register of the resampler without the exception. Two things
did not pass:

* ``record``: the figures moved with the new floorplan, beyond 2 % of
  ``runs/signoff.csv`` (written by run 04)::

      fail power_mw: 41.748, recorded as 40.392 (within 0.808)
      fail wire_length_um: 3.6226e+06, recorded as 3.4411e+06 (within 6.88e+04)

  The wider gap and the lanes in their channels lengthen the wires by
  5 %. The release run renews the record with ``--record``.
* ``mutants``: 24 of 30 over all modules (bar 26), listed open.

============================== ============ ============
Figure                         Run 05       Run 06
============================== ============ ============
setup slack, slow              +0.711 ns    +0.835 ns
hold slack, fast               +0.052 ns    +0.046 ns
placed cells                   57,290       57,375
utilization                    55.8 %       55.7 %
wire length                    3.44 m       3.62 m
power, workload, typical       40.4 mW      41.7 mW
IR drop, worst rail            0.34 %       0.32 %
sign-off ``clock_skew_ns``     0.936 ns     0.981 ns
============================== ============ ============

The worst hold path at the fast corner runs from ``words_q[87]`` of the
resampler to ``A_DIN[23]`` of ``u_set0_ord3`` (46 ps). It has no hold
buffer: the repair's estimated wires gave it more than the 0.1 ns margin,
and the extraction about 50 ps less, with the SRAM clocked 29 ps before the
launching flop. The margin was held by the repair's target, less the gap
between estimate and extraction, not by a buffer on the path. Hold is now
repaired to 0.15 ns (commit ``107d881``), which a trial of the same layout
took to a worst hold slack of 91 ps (``--only slack,clocks``).

The project's own checks did not run after this run, since ``make
signoff`` stops on a failed sign-off. The fill of this run is that of
commit ``c04369f``; the Activ and GatPoly fill of commit ``3bcc684`` came
after it.
