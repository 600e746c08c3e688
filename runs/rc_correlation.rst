RC correlation of release 2.0 and release 1.2
=============================================

The routed chip is timed with three RC models: the sign-off's, the
hand-off views' and the flow's own extraction after detailed routing. This
run compares them on the two released layouts and traces each difference
to its cause. The derivative of release 2.0 (``lanes4``) has the DEF
``6_final.def`` with SHA-256
``becaa1d0d05e82f117700a027c40332faf45bf02ee0c2e09f7cf2eb444f0e94c``, and
the ECO of release 1.2 (``eco1``) has
``61d92672d9d81e66539b474bc830f07ef47893b87d5e61f0571815ee7bc89726``. The
sign-off column is the release 2.0 sign-off's own ``sta.tsv`` of each
mode and corner, read as it was kept.

In short, the hand-off views of release 2.0 lose 0.198 ns of setup slack
on the worst path of the derivative (sign-off +0.027 ns, hand-off
-0.171 ns), and almost all of it comes from the standard-cell Liberty,
not from the wires. The flow's extraction at nominal reads the core paths
about 0.5 ns more optimistic than the sign-off at the slow corner, and
its pad nets make the pins' paths up to 1.35 ns worse.

How it was run
--------------

The scripts are ``scripts/rc_correlation.tcl`` (one timing or extraction
session per source, mode and corner, writing a row per endpoint as the
sign-off's ``sta.tsv`` has them), ``scripts/rc_correlation.py`` (runs those
sessions and joins their output into tables) and ``tools/correlation.mk``
(the flow column in the layout tool). Everything was written under
``/var/cache/yasp-corr``. The scripts are committed with this record. They were run on
top of commit ``45a779929c8717e4c2297e21a3397f2aa92e4696``.

The hand-off views are those of release 2.0, written with the hand-off
scripts of commit ``3d9a87aa2d28ffe824803773523ff056e1094db9``
(``scripts/handoff_views.tcl`` with SHA-256 ``0d5d1391...``) from a
``git archive`` of that commit, one level at a time::

    git archive 3d9a87a | tar -x -C /var/cache/yasp-corr/src
    make -C /var/cache/yasp-corr/src handoff-spef handoff-netlist handoff-sdc \
      HANDOFF_LAYOUT=/var/cache/yasp-rel20b/flow/results/ihp-sg13g2/yasp_chip/lanes4 \
      HANDOFF_DIR=/var/cache/yasp-corr/handoff_lanes4

The derivative's views were first written from the working tree at the
same script digest. A first set of views of the ECO was thrown away,
because the hand-off scripts in the working tree changed while it was
being written. The views of commit
``8fc567f`` (the scripts now in use, with the sign-off's RC corners and
Liberty) were also written for the derivative, into
``handoff_head_lanes4``, and timed for comparison.

The flow column, the sessions and the tables then follow::

    make -f tools/correlation.mk correlation-flow correlation-flow-single correlation-flow-no-rc
    python3 scripts/rc_correlation.py run --jobs 3
    python3 scripts/rc_correlation.py table
    python3 scripts/rc_correlation.py nets

The integrator's session reads the kit's Liberty of the corner (the kit's
own standard cells and pad cells, and the SRAMs at -55 C for the fast
corner), ``yasp_chip.v``, the corner's SPEF and then the delivered SDC
with ``::clock_tree_built`` set. Every session enables recovery and removal
checks, as the sign-off does. The flow's session reads the routed
``6_final.odb``, the Liberty of both corners of ``flow/config.mk``, the mode's
SDC and the platform's ``setRC.tcl``, then runs
``extract_parasitics -for_timing`` with the kit's nominal rules, as
``flow/routed_repair.tcl`` does. Each session took about 40 seconds on one
thread, and no more than four threads ran at once. In total 80 timing
sessions, 2 extractions and 12 SPEF copies were run.

Results
-------

.. list-table:: Worst slack (ns) by source
   :header-rows: 1

   * - level
     - mode
     - corner
     - sign-off setup
     - sign-off hold
     - hand-off setup
     - hand-off hold
     - flow setup
     - flow hold
   * - lanes4
     - func
     - slow
     - 0.027
     - 0.282
     - -0.171
     - 0.235
     - -0.353
     - -0.646
   * - lanes4
     - func
     - typ
     - 0.939
     - 0.209
     - 0.926
     - 0.168
     -
     -
   * - lanes4
     - func
     - fast
     - 1.006
     - 0.142
     - 0.996
     - 0.116
     - 0.551
     - 0.133
   * - lanes4
     - shift
     - slow
     - 13.415
     - 0.281
     - 13.277
     - 0.235
     - 12.272
     - 0.198
   * - lanes4
     - shift
     - typ
     - 15.472
     - 0.194
     - 15.359
     - 0.167
     -
     -
   * - lanes4
     - shift
     - fast
     - 16.698
     - 0.101
     - 16.606
     - 0.080
     - 16.127
     - 0.102
   * - eco1
     - func
     - slow
     - 0.396
     - 0.375
     - 0.289
     - 0.330
     - -0.461
     - -0.619
   * - eco1
     - func
     - typ
     - 0.949
     - 0.170
     - 0.938
     - 0.143
     -
     -
   * - eco1
     - func
     - fast
     - 1.013
     - 0.035
     - 1.004
     - 0.021
     - 0.505
     - 0.077
   * - eco1
     - shift
     - slow
     - 12.632
     - 0.375
     - 12.486
     - 0.329
     - 11.575
     - 0.384
   * - eco1
     - shift
     - typ
     - 15.070
     - 0.170
     - 14.945
     - 0.144
     -
     -
   * - eco1
     - shift
     - fast
     - 16.479
     - 0.035
     - 16.369
     - 0.021
     - 15.860
     - 0.118

.. list-table:: Largest delta over each endpoint set (ns, signed)
   :header-rows: 1

   * - level
     - endpoints
     - HO-SO
     - FL-SO
     - FL-HO
   * - lanes4
     - setup, func, slow
     - -0.227
     - 0.514
     - 0.737
   * - lanes4
     - hold, func, fast
     - -0.030
     - -0.023
     - 0.044
   * - lanes4
     - hold, shift, fast
     - -0.027
     - 0.014
     - 0.036
   * - eco1
     - setup, func, slow
     - -0.107
     - 0.596
     - 0.678
   * - eco1
     - hold, func, fast
     - -0.022
     - 0.101
     - 0.115
   * - eco1
     - hold, shift, fast
     - -0.023
     - 0.101
     - 0.115

HO is the hand-off, SO the sign-off and FL the flow. The flow has no
typical corner. Its worst setup and hold slack at the slow corner are on the
pins of ADC link B, whose pad nets are discussed below. At the internal
endpoints the flow is 0.46 to 0.60 ns more optimistic than the sign-off,
and on the ECO's capture registers of ADC link A, which are among its 20
worst setup endpoints, it is 0.32 ns more pessimistic.

Causes
------

We went from each column to the sign-off in steps, changing one thing
in each step and timing every endpoint again. The steps are measured on
the 20 worst endpoints of the sign-off (mean and largest change), and on
the pins' paths, where the pad nets, driving cells and loads act.

**Standard-cell Liberty.** The hand-off scripts of release 2.0 read the
kit's ``libs.ref`` standard cells (revision 0.1.4). The sign-off and the
flow read the platform's copy (revision 0.1.3). On the same SPEF, the
platform cells give 0.229 ns more setup slack on average on the
derivative's 20 worst paths, and 0.214 ns on the worst one. The data path
of ``op_quad[29]`` is 8.161 ns with the kit's cells and 7.980 ns with the
platform's, 2.3 % more, spread evenly over the path's cells::

    kit:       10.454   data arrival time    -0.187   slack (VIOLATED)
    platform:  10.256   data arrival time     0.027   slack (MET)

At the fast corner the platform cells add 0.023 ns of hold slack on
average. With the sign-off's SPEF, its Liberty and the SDC read before
the SPEF, our session reproduced the sign-off's slack at every one of the
51,386 endpoints of func slow exactly (largest difference 0.000 ns). Only
2 endpoints of func and 26 of shift were present in one file and missing
from the other.

**Corner scaling.** The hand-off scales R and C together by 1.11 (slow) and
0.89 (fast), and the sign-off scales C alone by 1.12 and 0.88. Copies of
the nominal SPEF with the units scaled reproduce the hand-off's own SPEF
(every endpoint within 0.0002 ns at the slow corner; at the derivative's
fast corner single endpoints moved by up to 0.037 ns, and the 20 worst by
0.001 ns on average). Taking R back to nominal
gives the derivative's 20 worst setup paths 0.026 ns on average, and
the extra 1 % of C takes 0.038 ns from them. On the ECO the two steps are
+0.003 and -0.006 ns on average, and -0.048 ns at most. At the fast corner
every step stays within 0.017 ns. R at nominal and C alone scaled is
the definition the newer hand-off scripts use.

**Pad nets.** The hand-off makes the 43 pad nets into routed signal nets,
each with 2.4 fF and 0.21 ohm of strap at nominal. The sign-off leaves
them special, so they are not in its SPEF. Taking them out of the SPEF
changed no core endpoint, and no pin's path by more than 0.007 ns
(``spi_miso``). The layout tool's
extraction instead gives each pad net 1.62 pF and 3.6 ohm. That slows an
input edge to 2.35 ns at the pad cell, for example in its report of
the worst setup path at the slow corner::

     Cap     Slew    Delay     Time   Description
    1.855   2.351    1.818   20.068 v adc_b_data[6] (in)
    0.010   0.184    2.290   22.358 v u_pad_adc_b_data_6/p2c (sg13g2_IOPadIn)
                             -0.353   slack (VIOLATED)

With a 2.35 ns input edge the pad cell's falling delay grows to 2.29 ns,
while its rising delay stays at 0.11 ns. The forwarded clock and its data
cross their pads on opposite edges in both checks, so setup and hold
both lose about 1.3 ns. The worst input path goes from +0.812 to
-0.353 ns for setup and from +0.699 to -0.646 ns for hold.

**Engine and via resistance.** The sign-off sets every cut layer to the
technology LEF's resistance before extracting. The flow's ``setRC.tcl``
gives the vias a tenth of that. Neither setting reaches either
extractor. Our own extraction with the LEF's via values and one with
``setRC.tcl``'s values gave the same SPEF, and that SPEF equals the sign-off's typical
one byte for byte, apart from the date line. The flow's SPEF with and without
``setRC.tcl`` was also identical. Between the engines, capacitance agrees
within 2.5 % on the long data nets and 7 % on the clock nets. The layout
tool's resistance is 27 to 50 % lower on the data nets and 45 to 77 % lower on
the clock nets, as in the net tables below. This costs 0.040 ns of setup slack
on average (0.052 at most) when the sign-off's engine replaces the flow's
at nominal. OpenSTA on the layout tool's SPEF agreed with the layout
tool's own timing within 0.002 ns at the core endpoints.

**Nominal corners in the flow.** The flow extracts at nominal for both
corners. Scaling C by 1.12 at the slow corner takes 0.458 ns on average from the
derivative's 20 worst setup paths, which is most of the flow's
optimism. At the fast corner, 0.88 costs the hold paths 0.010 ns on
average and 0.033 ns at most.

**Multi-corner session.** The layout tool with one corner in the session
gave the same slack as with both, at every one of the 51,388 endpoints of
each corner (largest difference 0.000001 ns).

**Read order and driving cell.** Reading the SDC before or after the SPEF
changed no endpoint in func slow, func fast or shift fast (largest
difference 0.000 ns).
The late-load hazard did not appear in this OpenSTA, because the SDC's
``set_load`` was counted either way. Leaving ``set_driving_cell`` out, as the
readback of release 2.0 did, changes no core path. It gives the
input paths 0.092 ns more setup and 0.155 ns more hold slack at the slow
corner, and it removes up to 0.293 ns of hold slack from the output paths,
because the clock port then switches faster. Both the readback
(without the driving cell) and the integrator's read (with it) gave
-0.171 ns.

.. list-table:: lanes4: from the hand-off to the sign-off (ns; steps over the 20 worst endpoints)
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - check
     - session
     - worst slack
     - step, mean
     - step, largest
   * - func slow setup
     - hand-off views as delivered (SPEF, then SDC)
     - -0.171
     -
     -
   * - func slow setup
     - nominal SPEF with R and C units scaled as the hand-off
     - -0.171
     - 0.000
     - 0.000
   * - func slow setup
     - R at nominal, C as the hand-off
     - -0.150
     - 0.026
     - 0.028
   * - func slow setup
     - R at nominal, C as the sign-off
     - -0.187
     - -0.038
     - -0.039
   * - func slow setup
     - sign-off SPEF, pad nets without parasitics
     - -0.187
     - 0.000
     - 0.000
   * - func slow setup
     - platform standard-cell Liberty
     - 0.027
     - 0.229
     - 0.237
   * - func slow setup
     - SDC before SPEF
     - 0.027
     - 0.000
     - 0.000
   * - func slow setup
     - sign-off
     - 0.027
     - 0.000
     - 0.000
   * - func fast hold
     - hand-off views as delivered (SPEF, then SDC)
     - 0.116
     -
     -
   * - func fast hold
     - nominal SPEF with R and C units scaled as the hand-off
     - 0.111
     - -0.001
     - -0.007
   * - func fast hold
     - R at nominal, C as the hand-off
     - 0.119
     - 0.002
     - 0.008
   * - func fast hold
     - R at nominal, C as the sign-off
     - 0.116
     - -0.001
     - -0.003
   * - func fast hold
     - sign-off SPEF, pad nets without parasitics
     - 0.116
     - 0.000
     - 0.000
   * - func fast hold
     - platform standard-cell Liberty
     - 0.142
     - 0.023
     - 0.030
   * - func fast hold
     - SDC before SPEF
     - 0.142
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off
     - 0.142
     - 0.000
     - 0.000
   * - shift fast hold
     - hand-off views as delivered (SPEF, then SDC)
     - 0.080
     -
     -
   * - shift fast hold
     - nominal SPEF with R and C units scaled as the hand-off
     - 0.079
     - -0.000
     - -0.006
   * - shift fast hold
     - R at nominal, C as the hand-off
     - 0.080
     - 0.001
     - 0.008
   * - shift fast hold
     - R at nominal, C as the sign-off
     - 0.080
     - -0.001
     - -0.003
   * - shift fast hold
     - sign-off SPEF, pad nets without parasitics
     - 0.080
     - 0.000
     - -0.000
   * - shift fast hold
     - platform standard-cell Liberty
     - 0.101
     - 0.022
     - 0.027
   * - shift fast hold
     - SDC before SPEF
     - 0.101
     - 0.000
     - 0.000
   * - shift fast hold
     - sign-off
     - 0.101
     - 0.000
     - 0.000

.. list-table:: eco1: from the hand-off to the sign-off (ns; steps over the 20 worst endpoints)
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - check
     - session
     - worst slack
     - step, mean
     - step, largest
   * - func slow setup
     - hand-off views as delivered (SPEF, then SDC)
     - 0.289
     -
     -
   * - func slow setup
     - nominal SPEF with R and C units scaled as the hand-off
     - 0.289
     - 0.000
     - 0.000
   * - func slow setup
     - R at nominal, C as the hand-off
     - 0.296
     - 0.003
     - 0.019
   * - func slow setup
     - R at nominal, C as the sign-off
     - 0.252
     - -0.006
     - -0.048
   * - func slow setup
     - sign-off SPEF, pad nets without parasitics
     - 0.252
     - 0.000
     - 0.000
   * - func slow setup
     - platform standard-cell Liberty
     - 0.396
     - 0.035
     - 0.144
   * - func slow setup
     - SDC before SPEF
     - 0.396
     - 0.000
     - 0.000
   * - func slow setup
     - sign-off
     - 0.396
     - 0.000
     - 0.000
   * - func fast hold
     - hand-off views as delivered (SPEF, then SDC)
     - 0.021
     -
     -
   * - func fast hold
     - nominal SPEF with R and C units scaled as the hand-off
     - 0.021
     - -0.000
     - -0.000
   * - func fast hold
     - R at nominal, C as the hand-off
     - 0.011
     - -0.008
     - -0.016
   * - func fast hold
     - R at nominal, C as the sign-off
     - 0.008
     - -0.002
     - -0.004
   * - func fast hold
     - sign-off SPEF, pad nets without parasitics
     - 0.008
     - -0.000
     - -0.000
   * - func fast hold
     - platform standard-cell Liberty
     - 0.035
     - 0.025
     - 0.035
   * - func fast hold
     - SDC before SPEF
     - 0.035
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off
     - 0.035
     - 0.000
     - 0.000
   * - shift fast hold
     - hand-off views as delivered (SPEF, then SDC)
     - 0.021
     -
     -
   * - shift fast hold
     - nominal SPEF with R and C units scaled as the hand-off
     - 0.021
     - -0.000
     - -0.000
   * - shift fast hold
     - R at nominal, C as the hand-off
     - 0.011
     - -0.007
     - -0.016
   * - shift fast hold
     - R at nominal, C as the sign-off
     - 0.008
     - -0.002
     - -0.004
   * - shift fast hold
     - sign-off SPEF, pad nets without parasitics
     - 0.008
     - 0.000
     - 0.000
   * - shift fast hold
     - platform standard-cell Liberty
     - 0.035
     - 0.025
     - 0.028
   * - shift fast hold
     - SDC before SPEF
     - 0.035
     - 0.000
     - 0.000
   * - shift fast hold
     - sign-off
     - 0.035
     - 0.000
     - 0.000

.. list-table:: lanes4: from the flow to the sign-off (ns; steps over the 20 worst endpoints)
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - check
     - session
     - worst slack
     - step, mean
     - step, largest
   * - func slow setup
     - flow: extraction and timing in the layout tool, two corners
     - -0.353
     -
     -
   * - func slow setup
     - one corner in the session
     - -0.353
     - 0.000
     - 0.000
   * - func slow setup
     - flow SPEF timed in OpenSTA
     - -0.354
     - 0.002
     - 0.002
   * - func slow setup
     - sign-off extractor, flow via resistance
     - 0.469
     - -0.040
     - -0.052
   * - func slow setup
     - sign-off extractor, LEF via resistance
     - 0.469
     - 0.000
     - 0.000
   * - func slow setup
     - sign-off nominal SPEF
     - 0.469
     - 0.000
     - 0.000
   * - func slow setup
     - sign-off corner SPEF
     - 0.027
     - -0.458
     - -0.468
   * - func slow setup
     - kit pad-cell Liberty
     - 0.027
     - 0.000
     - 0.000
   * - func slow setup
     - sign-off
     - 0.027
     - 0.000
     - 0.000
   * - func fast hold
     - flow: extraction and timing in the layout tool, two corners
     - 0.133
     -
     -
   * - func fast hold
     - one corner in the session
     - 0.133
     - 0.000
     - 0.000
   * - func fast hold
     - flow SPEF timed in OpenSTA
     - 0.133
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off extractor, flow via resistance
     - 0.140
     - 0.005
     - 0.039
   * - func fast hold
     - sign-off extractor, LEF via resistance
     - 0.140
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off nominal SPEF
     - 0.140
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off corner SPEF
     - 0.142
     - -0.010
     - -0.033
   * - func fast hold
     - kit pad-cell Liberty
     - 0.142
     - 0.000
     - 0.000
   * - func fast hold
     - sign-off
     - 0.142
     - 0.000
     - 0.000

.. list-table:: Hand-off views read other ways, and the newer views (worst slack, ns)
   :header-rows: 1

   * - level
     - check
     - as delivered
     - SDC before SPEF
     - without driving cell
     - newer scripts
     - sign-off
   * - lanes4
     - func slow
     - -0.171
     - -0.171
     - -0.171
     - 0.027
     - 0.027
   * - lanes4
     - func fast
     - 0.116
     - 0.116
     - 0.116
     - 0.142
     - 0.142
   * - lanes4
     - shift fast
     - 0.080
     - 0.080
     - 0.080
     - 0.101
     - 0.101
   * - eco1
     - func slow
     - 0.289
     - 0.289
     - 0.289
     -
     - 0.396
   * - eco1
     - func fast
     - 0.021
     - 0.021
     - 0.021
     -
     - 0.035
   * - eco1
     - shift fast
     - 0.021
     - 0.021
     - 0.021
     -
     - 0.035

.. list-table:: Worst slack of paths from input pins and to output pins (ns)
   :header-rows: 1

   * - level
     - check
     - in: SO
     - in: HO
     - in: HO no driver
     - in: SO SPEF, kit
     - in: flow
     - out: SO
     - out: HO
     - out: HO no driver
     - out: SO SPEF, kit
     - out: flow
   * - lanes4
     - func slow setup
     - 0.812
     - 0.794
     - 0.886
     - 0.795
     - -0.353
     - 2.661
     - 2.658
     - 2.658
     - 2.659
     - 4.359
   * - lanes4
     - func slow hold
     - 0.699
     - 0.681
     - 0.836
     - 0.682
     - -0.646
     - 32.093
     - 32.092
     - 31.799
     - 32.080
     - 33.418
   * - lanes4
     - func fast setup
     - 1.006
     - 0.996
     - 1.035
     - 0.996
     - 0.551
     - 6.192
     - 6.189
     - 6.189
     - 6.191
     - 6.921
   * - lanes4
     - func fast hold
     - 0.379
     - 0.367
     - 0.397
     - 0.367
     - 0.329
     - 27.711
     - 27.706
     - 27.561
     - 27.703
     - 28.249
   * - lanes4
     - shift fast setup
     - 25.725
     - 25.709
     - 25.800
     - 25.710
     - 25.143
     - 23.300
     - 23.271
     - 23.395
     - 23.274
     - 23.254
   * - lanes4
     - shift fast hold
     - 0.379
     - 0.367
     - 0.397
     - 0.367
     - 0.329
     - 2.421
     - 2.410
     - 2.316
     - 2.407
     - 2.507
   * - eco1
     - func slow setup
     - 0.827
     - 0.810
     - 0.903
     - 0.811
     - -0.461
     - 3.351
     - 3.346
     - 3.346
     - 3.349
     - 4.986
   * - eco1
     - func slow hold
     - 0.730
     - 0.710
     - 0.865
     - 0.710
     - -0.619
     - 31.668
     - 31.659
     - 31.367
     - 31.654
     - 33.076
   * - eco1
     - func fast setup
     - 1.013
     - 1.004
     - 1.043
     - 1.004
     - 0.505
     - 6.443
     - 6.441
     - 6.441
     - 6.442
     - 7.178
   * - eco1
     - func fast hold
     - 0.390
     - 0.383
     - 0.414
     - 0.375
     - 0.343
     - 27.519
     - 27.513
     - 27.368
     - 27.512
     - 28.077
   * - eco1
     - shift fast setup
     - 25.724
     - 25.702
     - 25.793
     - 25.709
     - 25.137
     - 23.463
     - 23.453
     - 23.577
     - 23.448
     - 23.445
   * - eco1
     - shift fast hold
     - 0.390
     - 0.383
     - 0.414
     - 0.375
     - 0.343
     - 2.416
     - 2.399
     - 2.306
     - 2.402
     - 2.495

The flow's figures at the output pins are not reliable. For ``irq`` the
layout tool's path search gives 4.359 ns of slack, while its own
``report_checks`` on the same path (the ``set_max_delay`` bound) gives
2.472 ns, and OpenSTA 2.490 ns on its SPEF.

Nets
----

These nets lie on the 20 worst setup paths of func slow. We took the three
data nets and the clock net with the most capacitance in the sign-off's SPEF,
and the pad net of ``core_clk``, which is on every clock path. R is the sum
of the resistors of the net, and C the net's total in the SPEF, with the
SPEF's units applied. The sign-off's slow SPEF carries nominal R and
1.12 times nominal C, the hand-off's 1.11 times both, and the flow's is
nominal.

.. list-table:: lanes4: nets on the worst setup paths, total R and C
   :header-rows: 1

   * - net
     - driver
     - sign-off slow R (ohm)
     - sign-off slow C (fF)
     - hand-off slow R (ohm)
     - hand-off slow C (fF)
     - flow (nominal) R (ohm)
     - flow (nominal) C (fF)
   * - net28257
     - rebuffer28791/Y
     - 936.8
     - 193.0
     - 1039.8
     - 191.3
     - 629.4
     - 171.7
   * - net12365
     - rebuffer12365/X
     - 679.5
     - 181.7
     - 754.2
     - 180.1
     - 495.9
     - 162.0
   * - u_core.u_regs.irq_q
     - u_core.u_regs.irq_q$_DFF_PN0_/Q
     - 758.8
     - 179.2
     - 842.3
     - 177.6
     - 521.8
     - 159.3
   * - clknet_4_2__f__000336_
     - clkbuf_4_2__f__000336_/X
     - 427.2
     - 204.1
     - 474.1
     - 202.3
     - 96.3
     - 194.1
   * - core_clk
     - pad core_clk
     - not in SPEF
     -
     - 0.2
     - 2.6
     - 3.6
     - 1619.9

.. list-table:: eco1: nets on the worst setup paths, total R and C
   :header-rows: 1

   * - net
     - driver
     - sign-off slow R (ohm)
     - sign-off slow C (fF)
     - hand-off slow R (ohm)
     - hand-off slow C (fF)
     - flow (nominal) R (ohm)
     - flow (nominal) C (fF)
   * - net15111
     - max_cap15111/X
     - 937.9
     - 211.8
     - 1041.1
     - 209.9
     - 646.8
     - 184.9
   * - net25126
     - load_slew25393/X
     - 939.7
     - 179.7
     - 1043.1
     - 178.1
     - 541.5
     - 161.2
   * - _035337_
     - _072412_/Y
     - 1013.6
     - 166.8
     - 1125.1
     - 165.3
     - 502.1
     - 149.2
   * - clknet_7_6_0__000334_
     - clkbuf_7_6_0__000334_/X
     - 1533.7
     - 225.1
     - 1702.5
     - 223.1
     - 844.2
     - 201.8
   * - core_clk
     - pad core_clk
     - not in SPEF
     -
     - 0.2
     - 2.6
     - 3.6
     - 1619.9

Endpoints
---------

.. list-table:: lanes4: 20 worst setup, func, slow endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_fit.u_solver.op_quad[29]/D
     - 0.027
     - -0.171
     - 0.491
     - -0.198
     - 0.464
     - 0.662
   * - u_fit.u_solver.op_quad[28]/D
     - 0.068
     - -0.130
     - 0.532
     - -0.198
     - 0.464
     - 0.662
   * - u_fit.u_solver.g_linear[2].linear_value[23]/D
     - 0.075
     - -0.152
     - 0.586
     - -0.227
     - 0.511
     - 0.737
   * - u_fit.u_solver.g_linear[2].linear_value[21]/D
     - 0.075
     - -0.144
     - 0.577
     - -0.219
     - 0.502
     - 0.721
   * - u_fit.u_solver.g_linear[2].linear_value[20]/D
     - 0.079
     - -0.143
     - 0.579
     - -0.222
     - 0.500
     - 0.722
   * - u_fit.u_solver.g_linear[0].linear_value[23]/D
     - 0.087
     - -0.140
     - 0.596
     - -0.226
     - 0.510
     - 0.736
   * - u_fit.u_solver.g_linear[1].linear_value[23]/D
     - 0.093
     - -0.133
     - 0.603
     - -0.226
     - 0.510
     - 0.736
   * - u_fit.u_solver.g_linear[0].linear_value[20]/D
     - 0.101
     - -0.121
     - 0.599
     - -0.223
     - 0.497
     - 0.720
   * - u_fit.u_solver.g_linear[1].linear_value[21]/D
     - 0.103
     - -0.116
     - 0.603
     - -0.219
     - 0.500
     - 0.719
   * - u_fit.u_solver.g_linear[1].linear_value[20]/D
     - 0.105
     - -0.118
     - 0.602
     - -0.223
     - 0.497
     - 0.720
   * - u_fit.u_solver.g_linear[0].linear_value[21]/D
     - 0.109
     - -0.111
     - 0.607
     - -0.219
     - 0.498
     - 0.717
   * - u_fit.u_solver.op_quad[12]/D
     - 0.145
     - -0.071
     - 0.634
     - -0.216
     - 0.490
     - 0.705
   * - u_fit.u_solver.op_quad[23]/D
     - 0.148
     - -0.060
     - 0.624
     - -0.208
     - 0.476
     - 0.684
   * - u_fit.u_solver.g_linear[2].linear_value[22]/D
     - 0.158
     - -0.060
     - 0.651
     - -0.218
     - 0.493
     - 0.711
   * - u_fit.u_solver.g_linear[1].linear_value[22]/D
     - 0.189
     - -0.029
     - 0.676
     - -0.217
     - 0.487
     - 0.704
   * - u_fit.u_solver.op_quad[15]/D
     - 0.191
     - -0.028
     - 0.688
     - -0.220
     - 0.497
     - 0.717
   * - u_fit.u_solver.g_linear[0].linear_value[22]/D
     - 0.195
     - -0.023
     - 0.682
     - -0.218
     - 0.487
     - 0.705
   * - u_fit.u_solver.g_linear[1].linear_value[19]/D
     - 0.214
     - 0.002
     - 0.727
     - -0.211
     - 0.514
     - 0.725
   * - u_fit.u_solver.g_linear[2].linear_value[19]/D
     - 0.216
     - 0.004
     - 0.730
     - -0.211
     - 0.514
     - 0.726
   * - u_fit.u_solver.g_linear[0].linear_value[19]/D
     - 0.220
     - 0.009
     - 0.733
     - -0.211
     - 0.513
     - 0.725

.. list-table:: lanes4: 20 worst hold, func, fast endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[63]
     - 0.142
     - 0.116
     - 0.134
     - -0.025
     - -0.008
     - 0.017
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[54]
     - 0.145
     - 0.119
     - 0.135
     - -0.026
     - -0.010
     - 0.016
   * - u_fifo_a.storage_q[0][37]/SCD
     - 0.145
     - 0.134
     - 0.159
     - -0.011
     - 0.014
     - 0.025
   * - u_fit.g_lane[3].u_lane.product_sin[22]/SCD
     - 0.145
     - 0.122
     - 0.158
     - -0.023
     - 0.013
     - 0.036
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[1].half_sum[18]/SCD
     - 0.146
     - 0.127
     - 0.157
     - -0.019
     - 0.011
     - 0.030
   * - u_fit.g_lane[1].u_lane.u_sums.g_copy[2].half_sum[24]/SCD
     - 0.149
     - 0.129
     - 0.160
     - -0.020
     - 0.011
     - 0.031
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[1].half_sum[16]/SCD
     - 0.151
     - 0.131
     - 0.162
     - -0.020
     - 0.011
     - 0.031
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[61]
     - 0.151
     - 0.124
     - 0.147
     - -0.027
     - -0.005
     - 0.022
   * - u_fit.g_lane[1].u_lane.u_sums.g_copy[0].half_sum[16]/SCD
     - 0.153
     - 0.130
     - 0.169
     - -0.023
     - 0.016
     - 0.039
   * - u_scan_buffer.u_set1_ord1.rdata_q[29]/SCD
     - 0.156
     - 0.133
     - 0.177
     - -0.023
     - 0.021
     - 0.044
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[62]
     - 0.156
     - 0.126
     - 0.133
     - -0.030
     - -0.023
     - 0.007
   * - u_fit.g_lane[1].u_lane.u_sums.g_copy[0].half_sum[21]/SCD
     - 0.157
     - 0.133
     - 0.172
     - -0.024
     - 0.014
     - 0.038
   * - u_fit.u_ctrl.wait_count[1]/SCD
     - 0.157
     - 0.135
     - 0.163
     - -0.022
     - 0.006
     - 0.028
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[2].half_sum[21]/SCD
     - 0.157
     - 0.136
     - 0.165
     - -0.021
     - 0.008
     - 0.029
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[2].half_sum[17]/SCD
     - 0.160
     - 0.136
     - 0.176
     - -0.024
     - 0.016
     - 0.040
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[1].half_sum[4]/SCD
     - 0.160
     - 0.141
     - 0.175
     - -0.020
     - 0.015
     - 0.035
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[51]
     - 0.161
     - 0.131
     - 0.155
     - -0.030
     - -0.006
     - 0.024
   * - u_scan_buffer.u_set0_ord3.u_macro/A_DIN[63]
     - 0.161
     - 0.140
     - 0.170
     - -0.022
     - 0.008
     - 0.030
   * - u_fit.u_phase_gen.g_two_slots.u_sums.g_kind[4].ring[0][0]/SCD
     - 0.162
     - 0.139
     - 0.140
     - -0.023
     - -0.022
     - 0.001
   * - u_fit.u_phase_gen.g_two_slots.u_sums.g_kind[2].ring[0][39]/SCD
     - 0.163
     - 0.139
     - 0.170
     - -0.025
     - 0.007
     - 0.032

.. list-table:: lanes4: 20 worst hold, shift, fast endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_fifo_pos.g_rd_gray_sync[1].u_sync.meta_q/D
     - 0.101
     - 0.080
     - 0.102
     - -0.021
     - 0.001
     - 0.022
   * - u_fifo_pos.g_rd_gray_sync[2].u_sync.meta_q/D
     - 0.107
     - 0.086
     - 0.109
     - -0.021
     - 0.002
     - 0.023
   * - u_fifo_a.g_rd_gray_sync[1].u_sync.meta_q/D
     - 0.108
     - 0.083
     - 0.106
     - -0.025
     - -0.002
     - 0.023
   * - u_fifo_b.g_rd_gray_sync[0].u_sync.meta_q/D
     - 0.109
     - 0.087
     - 0.108
     - -0.022
     - -0.001
     - 0.021
   * - u_fifo_b.g_rd_gray_sync[2].u_sync.meta_q/D
     - 0.110
     - 0.089
     - 0.109
     - -0.021
     - -0.001
     - 0.020
   * - u_fifo_a.g_rd_gray_sync[0].u_sync.meta_q/D
     - 0.112
     - 0.086
     - 0.109
     - -0.026
     - -0.002
     - 0.023
   * - u_fifo_a.g_rd_gray_sync[2].u_sync.meta_q/D
     - 0.113
     - 0.088
     - 0.111
     - -0.025
     - -0.001
     - 0.024
   * - u_error_sync_b.g_sync[2].u_sync.meta_q/D
     - 0.126
     - 0.108
     - 0.132
     - -0.018
     - 0.006
     - 0.024
   * - u_fifo_pos.g_rd_gray_sync[0].u_sync.meta_q/D
     - 0.127
     - 0.105
     - 0.131
     - -0.022
     - 0.004
     - 0.026
   * - u_error_sync_b.g_sync[1].u_sync.meta_q/D
     - 0.129
     - 0.111
     - 0.136
     - -0.018
     - 0.007
     - 0.025
   * - u_fifo_b.g_rd_gray_sync[1].u_sync.meta_q/D
     - 0.138
     - 0.116
     - 0.140
     - -0.022
     - 0.002
     - 0.023
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[63]
     - 0.142
     - 0.116
     - 0.134
     - -0.025
     - -0.008
     - 0.017
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[54]
     - 0.145
     - 0.119
     - 0.135
     - -0.026
     - -0.010
     - 0.016
   * - u_fifo_a.storage_q[0][37]/SCD
     - 0.145
     - 0.134
     - 0.159
     - -0.011
     - 0.014
     - 0.025
   * - u_fit.g_lane[3].u_lane.product_sin[22]/SCD
     - 0.145
     - 0.122
     - 0.158
     - -0.023
     - 0.013
     - 0.036
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[1].half_sum[18]/SCD
     - 0.146
     - 0.127
     - 0.157
     - -0.019
     - 0.011
     - 0.030
   * - u_fit.g_lane[1].u_lane.u_sums.g_copy[2].half_sum[24]/SCD
     - 0.149
     - 0.129
     - 0.160
     - -0.020
     - 0.011
     - 0.031
   * - u_fit.g_lane[0].u_lane.u_sums.g_copy[1].half_sum[16]/SCD
     - 0.151
     - 0.131
     - 0.162
     - -0.020
     - 0.011
     - 0.031
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[61]
     - 0.151
     - 0.124
     - 0.147
     - -0.027
     - -0.005
     - 0.022
   * - u_error_sync_b.g_sync[0].u_sync.meta_q/D
     - 0.152
     - 0.133
     - 0.162
     - -0.019
     - 0.010
     - 0.029

.. list-table:: eco1: 20 worst setup, func, slow endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_spi.read_word_q[6]/D
     - 0.396
     - 0.289
     - 0.910
     - -0.107
     - 0.514
     - 0.621
   * - u_spi.read_word_q[12]/D
     - 0.462
     - 0.379
     - 1.057
     - -0.082
     - 0.596
     - 0.678
   * - u_adc_rx_b.capture_fall_q[7]/D
     - 0.827
     - 0.810
     - 0.520
     - -0.017
     - -0.306
     - -0.290
   * - u_adc_rx_a.capture_fall_q[6]/D
     - 0.830
     - 0.814
     - 0.517
     - -0.016
     - -0.313
     - -0.297
   * - u_adc_rx_a.capture_fall_q[7]/D
     - 0.831
     - 0.814
     - 0.520
     - -0.016
     - -0.311
     - -0.295
   * - u_adc_rx_a.capture_fall_q[0]/D
     - 0.831
     - 0.815
     - 0.518
     - -0.016
     - -0.312
     - -0.296
   * - u_adc_rx_a.capture_fall_q[5]/D
     - 0.831
     - 0.815
     - 0.517
     - -0.016
     - -0.314
     - -0.297
   * - u_adc_rx_a.capture_fall_q[8]/D
     - 0.833
     - 0.817
     - 0.520
     - -0.016
     - -0.313
     - -0.296
   * - u_adc_rx_a.capture_fall_q[1]/D
     - 0.833
     - 0.817
     - 0.521
     - -0.016
     - -0.313
     - -0.296
   * - u_spi.read_word_q[8]/D
     - 0.857
     - 0.761
     - 1.330
     - -0.096
     - 0.473
     - 0.569
   * - u_adc_rx_a.capture_fall_q[2]/D
     - 0.868
     - 0.850
     - 0.550
     - -0.017
     - -0.318
     - -0.300
   * - u_adc_rx_a.capture_fall_q[4]/D
     - 0.868
     - 0.851
     - 0.550
     - -0.017
     - -0.319
     - -0.301
   * - u_adc_rx_a.capture_fall_q[3]/D
     - 0.869
     - 0.851
     - 0.551
     - -0.017
     - -0.318
     - -0.300
   * - u_scan_buffer.u_set1_ord1.rdata_q[10]/D
     - 0.894
     - 0.849
     - 0.984
     - -0.046
     - 0.090
     - 0.135
   * - u_scan_buffer.u_set1_ord1.rdata_q[8]/D
     - 0.908
     - 0.863
     - 0.997
     - -0.046
     - 0.089
     - 0.135
   * - u_adc_rx_b.capture_fall_q[8]/D
     - 0.912
     - 0.894
     - 0.604
     - -0.018
     - -0.308
     - -0.290
   * - u_scan_buffer.u_set1_ord1.rdata_q[3]/D
     - 0.912
     - 0.866
     - 1.003
     - -0.046
     - 0.091
     - 0.137
   * - u_adc_rx_b.capture_fall_q[1]/D
     - 0.913
     - 0.895
     - 0.605
     - -0.018
     - -0.308
     - -0.290
   * - u_adc_rx_b.capture_fall_q[0]/D
     - 0.916
     - 0.898
     - 0.608
     - -0.018
     - -0.309
     - -0.291
   * - u_adc_rx_b.capture_fall_q[6]/D
     - 0.917
     - 0.899
     - 0.609
     - -0.019
     - -0.308
     - -0.290

.. list-table:: eco1: 20 worst hold, func, fast endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[57]
     - 0.035
     - 0.021
     - 0.118
     - -0.015
     - 0.082
     - 0.097
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[53]
     - 0.054
     - 0.040
     - 0.155
     - -0.014
     - 0.101
     - 0.115
   * - u_fit.g_lane[0].u_lane.product_cos[16]/SCD
     - 0.056
     - 0.049
     - 0.124
     - -0.007
     - 0.068
     - 0.075
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[53]
     - 0.066
     - 0.053
     - 0.152
     - -0.013
     - 0.086
     - 0.099
   * - u_fit.g_lane[0].u_lane.product_sin[20]/SCD
     - 0.078
     - 0.070
     - 0.141
     - -0.008
     - 0.062
     - 0.070
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[50]
     - 0.089
     - 0.069
     - 0.138
     - -0.020
     - 0.050
     - 0.069
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[56]
     - 0.089
     - 0.072
     - 0.164
     - -0.017
     - 0.076
     - 0.093
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[56]
     - 0.091
     - 0.073
     - 0.183
     - -0.018
     - 0.092
     - 0.110
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[61]
     - 0.099
     - 0.078
     - 0.161
     - -0.021
     - 0.062
     - 0.083
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[54]
     - 0.101
     - 0.086
     - 0.186
     - -0.015
     - 0.086
     - 0.101
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[56]
     - 0.112
     - 0.090
     - 0.145
     - -0.022
     - 0.032
     - 0.055
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[60]
     - 0.113
     - 0.097
     - 0.206
     - -0.016
     - 0.093
     - 0.109
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[61]
     - 0.119
     - 0.099
     - 0.186
     - -0.020
     - 0.067
     - 0.087
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[55]
     - 0.121
     - 0.107
     - 0.209
     - -0.013
     - 0.088
     - 0.102
   * - u_scan_buffer.u_set0_ord1.u_macro/A_ADDR[6]
     - 0.122
     - 0.111
     - 0.214
     - -0.011
     - 0.093
     - 0.103
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[57]
     - 0.128
     - 0.117
     - 0.199
     - -0.011
     - 0.070
     - 0.082
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[60]
     - 0.138
     - 0.122
     - 0.232
     - -0.016
     - 0.095
     - 0.111
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[49]
     - 0.139
     - 0.128
     - 0.226
     - -0.010
     - 0.087
     - 0.097
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[63]
     - 0.144
     - 0.128
     - 0.233
     - -0.016
     - 0.089
     - 0.105
   * - u_scan_buffer.u_set1_ord1.u_macro/A_ADDR[7]
     - 0.149
     - 0.129
     - 0.240
     - -0.020
     - 0.091
     - 0.111

.. list-table:: eco1: 20 worst hold, shift, fast endpoints of the sign-off (ns)
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - endpoint
     - sign-off
     - hand-off
     - flow
     - HO-SO
     - FL-SO
     - FL-HO
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[57]
     - 0.035
     - 0.021
     - 0.118
     - -0.015
     - 0.082
     - 0.097
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[53]
     - 0.054
     - 0.040
     - 0.155
     - -0.014
     - 0.101
     - 0.115
   * - u_fit.g_lane[0].u_lane.product_cos[16]/SCD
     - 0.055
     - 0.049
     - 0.124
     - -0.007
     - 0.068
     - 0.075
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[53]
     - 0.066
     - 0.053
     - 0.152
     - -0.013
     - 0.086
     - 0.099
   * - u_fit.g_lane[0].u_lane.product_sin[20]/SCD
     - 0.078
     - 0.070
     - 0.141
     - -0.008
     - 0.062
     - 0.070
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[50]
     - 0.089
     - 0.069
     - 0.138
     - -0.020
     - 0.050
     - 0.069
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[56]
     - 0.089
     - 0.071
     - 0.164
     - -0.017
     - 0.076
     - 0.093
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[56]
     - 0.091
     - 0.073
     - 0.183
     - -0.018
     - 0.092
     - 0.110
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[61]
     - 0.099
     - 0.078
     - 0.161
     - -0.021
     - 0.062
     - 0.083
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[54]
     - 0.101
     - 0.086
     - 0.186
     - -0.015
     - 0.086
     - 0.101
   * - u_fifo_b.g_rd_gray_sync[0].u_sync.meta_q/D
     - 0.104
     - 0.083
     - 0.119
     - -0.021
     - 0.015
     - 0.036
   * - u_fifo_b.g_rd_gray_sync[1].u_sync.meta_q/D
     - 0.110
     - 0.089
     - 0.126
     - -0.021
     - 0.016
     - 0.037
   * - u_fifo_b.g_rd_gray_sync[2].u_sync.meta_q/D
     - 0.112
     - 0.091
     - 0.125
     - -0.021
     - 0.014
     - 0.035
   * - u_scan_buffer.u_set1_ord3.u_macro/A_DIN[56]
     - 0.112
     - 0.090
     - 0.145
     - -0.022
     - 0.032
     - 0.055
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[60]
     - 0.113
     - 0.097
     - 0.206
     - -0.016
     - 0.093
     - 0.109
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[61]
     - 0.119
     - 0.099
     - 0.186
     - -0.020
     - 0.067
     - 0.087
   * - u_scan_buffer.u_set0_ord1.u_macro/A_DIN[55]
     - 0.121
     - 0.107
     - 0.209
     - -0.013
     - 0.088
     - 0.102
   * - u_scan_buffer.u_set0_ord1.u_macro/A_ADDR[6]
     - 0.122
     - 0.111
     - 0.214
     - -0.011
     - 0.093
     - 0.103
   * - u_scan_buffer.u_set1_ord1.u_macro/A_DIN[57]
     - 0.128
     - 0.117
     - 0.199
     - -0.011
     - 0.070
     - 0.082
   * - u_fifo_a.g_rd_gray_sync[2].u_sync.meta_q/D
     - 0.131
     - 0.108
     - 0.131
     - -0.023
     - -0.000
     - 0.023

What was not done
-----------------

* The flow column has only the slow and fast corners, as
  ``flow/config.mk`` defines them.
* Where the layout tool takes its via resistance from was not found.
  Neither ``setRC.tcl`` nor the cut layers' resistance changed its SPEF.
* The source of the layout tool's 1.62 pF on each pad net was not
  traced to a layer.
* The cause chain of the flow was run on the derivative only. The ECO
  has its flow column and hand-off chain.
* The newer hand-off scripts were timed on the derivative only. They
  matched the sign-off's worst slack (+0.027, +0.142 and +0.101 ns).
