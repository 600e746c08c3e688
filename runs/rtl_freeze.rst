RTL freeze
==========

The RTL is frozen at commit ``df8d423``, the last commit that changed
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
