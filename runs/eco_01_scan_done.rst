ECO 01: SCAN_DONE interrupt and ID version 2
=============================================

The ECO adds ``IRQ_STATUS.SCAN_DONE`` (bit 4, set when a scan ends),
``IRQ_EN`` bit 4 and version 2 in ``ID`` to release 1.1, whose RTL (commit
``97ce809``), scripts and routed layout (DEF SHA-256 ``987da379...``) stay
as they are. The RTL, model and bench changes are patches in
``eco/scan_done``, which ``make eco-sources`` applies to a copy in
``build/eco/scan_done/src``; ``make eco-synth`` synthesizes the copy with
the frozen synthesis script, and that netlist is the ECO's ``files.synth``.
``make eco-gds`` then runs the ECO on release 1.1's routed database, a step
at a time, each saving a database and each run again only when its inputs'
content changes (``tools/README.rst``, section ECO). The figures below come
from the runs on commit ``19b2641`` named in each table; the release
(``runs/release_1_2.rst``) rebuilt the same layout.

Cone
----

The patched netlist has 48,087 cells (release 1.1: 47,925), three registers
more. ``scripts/eco_cones.py`` simulates the patched netlist and the
release's own layout netlist over 16,384 random patterns of the same
leaves (registers, macros, clock gates, pads and inputs, by name) and
compares every register, macro and pad input of the two. Its report,
written before any layout step runs:

============================================ ==========================================
Item                                         Count
============================================ ==========================================
register inputs whose next state differs     3 (``u_regs.irq_q``, ``u_spi.read_word_q[4]``,
                                             ``u_spi.read_word_q[5]``, each D)
new registers                                3 (``u_regs.irq_en_q[4]``,
                                             ``u_regs.irq_status_q[4]``,
                                             ``u_regs.scan_running_q``)
gates copied from the patched netlist        302 (73 inverters, 62 ``a22oi``, 32
                                             ``nand2``, 32 ``nor2``, 25 ``and2``, ...)
signals taken from the layout                164 (register, macro and pad outputs)
layout cells that feed only the changed pins 110
nets the patch touches                       493
============================================ ==========================================

The scan outputs differ too, since the layout drives them from the chains
and the RTL ties them low; those pads are judged against the frozen
synthesized netlist, which agrees with the patched one there.

The ECO's own targets in ``signoff/yasp_chip_eco1.toml`` come from that
report: ``cells_moved`` at most 0; ``cells_added`` at most 610, the 305 new
cells with one repair buffer each; ``cells_removed`` at most 110, the cells
that feed only the changed pins; ``nets_rerouted`` at most 986, the 493
touched nets and as many again for neighbours that the router moves.

Steps
-----

================= ==============================================================================
Step              Result (logs in ``build/flow/logs/ihp-sg13g2/yasp_chip/eco1``)
================= ==============================================================================
``eco_1_patch``   3 pins moved to the new cones, 110 dead gates removed, 305 cells placed with
                  every start cell locked, the farthest 151.7 um from its target (48 moved
                  over 12 rows for want of room nearer). New flops on the leaves of their
                  words or modules (``clknet_leaf_337``, ``_61``, ``_333``, 8, 8 and 7 loads),
                  each in chain 1 or 3 behind a flop of its clock leaf, with the scan enable
                  of a scan flop's net that had room. 416 fill cells make way.
``eco_2_setup``   functional mode, slow corner: 6 buffers on nets that the new loads took past
                  the fanout limit of 8; no setup end under 0.1 ns
``eco_3_hold``    functional mode, fast corner: no hold end under 0.1 ns
``eco_4_hold``    shift mode, fast corner: 6 ends under 0.1 ns, 7 hold buffers; worst
                  0.043 ns (``u_fifo_a.g_rd_gray_sync[2].u_sync.meta_q/D``) to 0.117 ns
``eco_5_route``   626 nets whose pins changed lose their wires and are routed again, every
                  other net held; 5 antenna violations, repaired by 5 jumpers; the fill cells
                  go back where they stood unless a new cell covers them, 416 new fill cells
``6_final``       the flow's final report (database, DEF, netlist, SPEF), its GDS merge, then
                  seal ring and fill
================= ==============================================================================

Repair holds every start cell (``dont_touch`` and locked) and runs without
cell moves, clock tree changes or padding of ends that meet the margin.
Each repair step loads one corner, as the sign-off times them. The link
capture flops are left out of the repair's constraints, since the
sign-off judges them by its port budgets and passes them (see below).

Before and after
----------------

Release 1.1 figures are from run ``base_slack`` (``--only slack``) and the
release 1.1 record; the ECO's from run ``eco_quick3`` (every timing,
layout and logic check but DRC, LVS, power and IR drop, all passed; its
goals check could not finish without the bench's figure) and from the own
checks on the same layout (``make checks-eco``).

The worst setup path now runs from ``u_spi.core_read_address_q[2]`` to
``u_spi.read_word_q[6]``, a register the patch does not change: the
copied read cones load the read address registers further. The worst hold
path in both modes is the SRAM data input named below, 0.035 ns. The shift
mode's former worst path, into FIFO A's read pointer synchronizer, was
repaired from 0.043 to 0.117 ns by the repair's own timing.

========================================== ================= =================
Figure                                     Release 1.1       ECO
========================================== ================= =================
setup slack, ``func``, slow                +0.827 ns         +0.396 ns
hold slack, ``func``, fast                 +0.053 ns         +0.035 ns
hold slack, ``shift``, fast                +0.044 ns         +0.035 ns
core_clk skew, ``func``, slow / fast       0.283 / 0.137 ns  0.313 / 0.153 ns
core_clk skew, ``shift``, slow / fast      0.426 / 0.188 ns  0.426 / 0.188 ns
cells added / removed / resized / moved    none              318 / 110 / 0 / 0
nets rerouted                              none              928
placed cells, utilization                  65,479, 58.0 %    65,687, 58.1 %
========================================== ================= =================

What failed on the way
----------------------

* Cones by structure. A digest of each register's fan-in cone, gate by
  gate, marked 6,666 register inputs as changed: synthesis of the patched
  RTL had rebuilt logic all over the chip. The cones are compared by
  simulation since.
* Signals shared by value. Taking any gate output of the layout whose
  simulated values equal a needed signal first used the frozen
  synthesized netlist as the guide, whose gates the layout's repair has
  since rebuilt (``read_word_q[4]`` differed), then the layout's own
  netlist, where a hold cell was taken for a latch and where a gate equal
  over 16,384 patterns differed in a rare case (the sign-off's equivalence
  failed ``read_word_q[5]``). The cones are now copied whole down to
  registers, macros and pads, and the layout's gates are shared only with
  ``--share-gates``.
* Scan enable. The first choice took the nearest net on any ``SCE`` pin,
  which was a clock gate's test enable, so the new flops shifted under
  ``test_mode`` (equivalence failed on the three new flops). Only scan
  flops' ``SCE`` nets count since.
* Repair with both corners and the plain constraints read link capture
  misses that the sign-off does not see (setup -0.46 ns at
  ``u_adc_rx_a.capture_rise_q[6]``) and padded them with 106 hold buffers.
  One corner per step and the link capture flops left out followed.
* On an earlier version of the patch the router moved wires of 112 nets
  whose pins had not changed, six clock
  nets among them (``clknet_7_6_0`` went from Metal5 down to Metal3 in
  four places), with the held nets under ``dont_touch``, without the
  hold, and with the clock nets routed first: the same 112 each time. On
  the final patch the sign-off counts 928 rerouted nets against the 626
  whose pins changed.
  Judged by the sign-off, the hold slack of ``u_set0_ord1``'s data input
  from ``u_resampler.words_q[57]`` fell from 0.054 to 0.030 ns in that
  layout, and reads 0.035 ns in the final one.
* Stops seen to fail once: FLW-0080 (a new cell placed 130 um from its
  target, with the limit then 100 um; the limit is 200 um since), FLW-0078
  (every leaf of a new flop's word at the fanout limit; the module's
  leaves were added as a second choice), FLW-0079 (no scan flop on the
  chosen leaf; the word's other leaves were added), FLW-0076 (a copy of
  the plan naming ``read_word_q[44]``: "Patched register ... is not in the
  layout") and the cone script on a copy of the layout netlist without
  ``irq_q`` ("patched register u_core.u_regs.irq_q$_DFF_PN0_ is not in the
  layout", exit 1).

Not checked
-----------

The cone script's simulation is a means of finding the cones, not a proof;
the sign-off's equivalence of the ECO's netlist with the patched one is
the proof. The mutant draw on the patched RTL put no mutant on the patch's
own lines, so only the bench's fail-once copies stand for them
(``doc/testbench.rst``).
