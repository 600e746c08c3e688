RTL freeze
==========

The RTL was frozen at commit ``df8d423``, the last commit that changed
``rtl/`` (tree ``2e7f0d7d05bd``). The whole sign-off runs of the routed
chip and the checks of our own scripts called for no RTL change: every
miss that they found was in the layout, its scripts or the testbench.

What the freeze rests on:

================================ ============================================= ==================================
Item                             Figure                                        Source
================================ ============================================= ==================================
testbench, eight runs            all pass on the RTL and on both netlists      sign-off ``bench`` and ``gatesim``
coverage, lines / branches       99.7 % / 99.5 % (bar 90 %)                    sign-off ``coverage``
RTL against the netlist          equivalent (447 of 33,703 points by 20,000    sign-off ``rtl`` and ``equiv``
                                 random cycles, the rest proved)
four-state simulation            no control output unknown after reset         ``make check-xprop``
mutants, all / control           22 of 30 / 17 of 20 (bars 26 and 14)          sign-off ``mutants``, listed open
================================ ============================================= ==================================

Outline
-------

The outline that a starting utilization of 53 % gives, derived in
``doc/floorplan.rst`` from the two-lane netlist of 47,948 cells with every
flop counted as its scan twin, is a core of 1,844.64 um square (61 rows of
30.24 um) in a die of 2,571 um square, with 362.88 um between the core and
the die edge for the pad ring. It joins the limits from this freeze on.

After the freeze
----------------

An RTL change now needs a reason from a report, a review finding or a
failing test, named in its commit message and in a run record here.
Changes to the testbench, the constraints and the layout scripts go on as
before.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

============ ============================================================ ============================================
Commit       Change                                                       Reason
============ ============================================================ ============================================
``2d24b4e``  the resampler's delay lines (valid, drop, tag, fraction,     finding D3 of ``doc/design_review.rst``:
             coefficient, rounded tap) numbered from zero                 the ``[[retimed]]`` exception over the
                                                                          whole resampler rested only on
                                                                          numbering
``97ce809``  the one-bit valid and drop lines as packed vectors           sign-off ``rtl`` on the layout of
                                                                          ``2d24b4e`` (run ``l12``): 156 registers
                                                                          differed, because the RTL reader and
                                                                          synthesis number a one-bit unpacked
                                                                          array from opposite ends
============ ============================================================ ============================================

Neither changes the function. On ``97ce809`` the bench and coverage pass,
the synthesized netlist is equivalent to the RTL (sign-off run ``fn11``),
and the ``rtl`` check of the routed layout passes without the
``[[retimed]]`` entry, which was taken out of ``signoff/yasp_chip.toml``
(run ``l13``; 449 of 33,517 points by 20,000 random cycles, the rest
proved). Mutants ran on the bench of this RTL in run ``tb_mut``. The
freeze now stands at ``97ce809``, and the outline is unchanged.
