Layout run 10: matched link data and fill between the wires
============================================================

The layout of commit ``cf8578a`` was rebuilt by ``make gds`` on four
threads. Two misses of the run 02 layout (commit ``a984562``) were fixed
in the flow, and the skew figure of our own clock report was corrected.

Link data
---------

ADC link B's falling-edge capture showed 0.606 ns of arrival spread at the
slow corner, against 0.4 ns. The path report showed the cause: the router's
hold repair had put a delay cell and a buffer (0.50 ns) in front of the
falling capture flops of seven pins and none in front of ``adc_b_data[6]``::

    adc_b_data[6] -> u_pad_adc_b_data_6/p2c -> capture_fall_q[6]/D     9.29
    adc_b_data[0] -> ... -> hold17325 (dlygate4sd2_1) -> hold17512 -> capture_fall_q[0]/D   9.79

``flow/capture_data.tcl`` now measures each pin's delay to each capture
flop and puts delay cells in front of the flops that are more than 0.1 ns
early. It runs behind the tree, where it found nothing to do, and again
after the router's repair (``flow/post_global_route.tcl``), where it added
18 cells before the guides were written again.

Fill
----

The density deck had failed Metal2 over the die (33.1 %, at least 35 %)
and Metal2 to Metal5 in the core's 800 um windows (15 to 22 %, at least
25 %). In a 100 um square of the core, Metal2 had 8.6 % drawn metal and
1.2 % fill, although a 1 um square fitted on 48.9 % of the area 0.44 um
clear of the wires. The lattice of squares rarely lined up with the gaps
between tracks. The unfinished DRC of run 02 had also flagged the 0.5 um
bars under the filler width rule (M2Fil.a1 to M5Fil.a1, 16,150 markers).
``scripts/seal_and_fill.py`` now fills open ground with 4 um squares and
draws the rest from the free space (``doc/floorplan.rst``).

=================== =========== =========== =========== =========== =========
Figure              Run 02      6 um pitch  5.5 um on   Limit       Deck
                                            Metal1, 2
=================== =========== =========== =========== =========== =========
Metal1, die         38.9 %      36.0 %      37.3 %      35 to 60 %  density
Metal2, die         33.1 %      35.2 %      37.4 %      35 to 60 %  density
Metal3, die         44.8 %      48.2 %      48.2 %      35 to 60 %  density
Metal5, die         43.6 %      45.7 %      45.7 %      35 to 60 %  density
core windows        15 to 22 %  all pass    all pass    25 to 75 %  density
filler rules        16,150      0           0           0           extra
=================== =========== =========== =========== =========== =========

The last column is from the density deck of sign-off run 03.

A first try with 4 um squares on a 5.5 um pitch everywhere took Metal5 to
60.5 %, over its maximum, so the layers above Metal2 take a 6 um pitch.
Metal1 and Metal2 then stood within 1.1 and 0.2 points of their minimum, so
they went back to 5.5 um. The fill takes 266 s. Run 03 then found fill too
close to the corner pads and fill vertices off the grid, which were fixed
before run 04 (``runs/signoff_03.rst``).

Results
-------

======================================== ============= =============
Figure                                   Run 02 layout This layout
======================================== ============= =============
standard cells                           57,354        57,290
utilization of the core                  55.8 %        55.8 %
global route overflow (tracks)           255           303
detailed route violations                0             0
link arrival spread, slow / fast         0.606 / 0.251 0.084 / 0.037
worst capture setup / hold, slow         0.820 / 0.269 0.790 / 0.699
core_clk skew, slow / fast (tree)        0.916 / 0.380 0.495 / 0.219
core_clk insertion, slow / fast          3.169 / 1.318 3.164 / 1.319
======================================== ============= =============

The run 02 skew of 0.916 ns took the three falling-edge lockup latches from
the rising edge, which adds the input pad's 0.62 ns difference between its
falling and rising delay. Taken from the pad's output at each sink's own
edge, the same layout reads 0.498 ns (``doc/checks.rst``).

Global routing still leaves about 300 tracks of overflow near the
third-order SRAM pair, and detailed routing ends clean.
