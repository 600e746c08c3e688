Layout run 13: core_clk skew, cause
===================================

Release 1.0 holds the ``core_clk`` skew of the functional mode with 27 ps in
hand and misses the limit of 0.6 ns in the shift mode. This record lists
what sets the earliest and the latest arrival, on the release 1.0 layout,
before any script was changed.

The layout was rebuilt from commit ``ff8edd6`` with an empty build folder.
Its routed DEF is the release's (the same digest in two builds), and
``make check-clocks`` gives the release's figures: 0.573 and 0.252 ns in
the functional mode, 0.688 and 0.299 ns in the shift mode, at the slow and
fast corners. The clock report of commit ``ecc4bfc`` adds a table of the
sinks by group, with each group's earliest and latest sink, its tree delay
from the pad's output, its depth in cells from the pad and its Manhattan
distance from the pad. The pad of ``core_clk`` is in the middle of the south
edge.

Extremes
--------

================ ==================================== ==========================================
Mode, corner     Earliest sink                        Latest sink
================ ==================================== ==========================================
func, slow       SRAM ``u_set1_pos`` clock, 1.668 ns, ``u_resampler.words_q[54]``, behind the
                 depth 9, 1,310 um                    words clock gate, 2.241 ns, depth 11,
                                                      1,430 um
func, fast       the same SRAM, 0.678 ns              the same flop, 0.930 ns
shift, slow      ``u_adc_rx_a.capture_rise_q[6]``,    the same flop, 2.241 ns
                 behind the ADC A clock mux,
                 1.553 ns, depth 8, 2,088 um
shift, fast      ``u_adc_rx_a.capture_rise_q[3]``,    the same flop, 0.930 ns
                 0.631 ns, depth 8, 1,771 um
================ ==================================== ==========================================

Groups at the slow corner in the shift mode (tree delay from the pad's
output; the functional mode has the same figures for every group but the
muxes and latches):

========================== ====== ============= ============= ================================
Group                      Sinks  Earliest (ns) Latest (ns)   Note
========================== ====== ============= ============= ================================
SRAM clock pins                 6         1.668         1.788 hung 0.15 ns ahead on purpose
behind clock gates          6,617         1.776         2.241 words and read-back branches late
behind the ADC A mux          433         1.553         1.938 capture flops earliest
behind the ADC B mux          433         1.602         1.987
behind the position mux       269         1.605         1.949
behind the SPI mux             66         1.821         1.938
lane 0 channel                 96         1.899         2.048
lane 1 channel                 96         1.853         1.971
lockup latches                 14         1.771         1.979
west of the position SRAMs    836         1.772         1.916
rest of the core            1,843         1.797         2.041
========================== ====== ============= ============= ================================

Causes
------

* **Two gated branches.** Of the 84 clock gates, two end late: the
  resampler's words gate (128 flops, 2.002 to 2.241 ns) and the read-back
  gate of the registers (160 flops, 1.887 to 2.097 ns). All others end by
  2.02 ns. The words flops lie along the whole SRAM bank, 1,400 um from
  end to end, and their branch reaches them through buffers of size 4 and 8
  that drive wires of 250 to 500 um into buffers of size 16. One such
  buffer alone takes 0.37 ns.
* **The tree is judged on the placement.** The tree builder prices wires
  from the placement, where this tree's skew over the functional sinks is
  0.27 ns. On the global routes of the same database it is 0.54 ns, and
  extracted after detailed routing 0.56 ns. Most of the tree becomes 0.16
  ns faster on the routes, which take the long nets to Metal4 and Metal5,
  while the two gated branches become up to 0.1 ns slower. The tree's own
  figures cannot foretell the routed skew, so ideas are judged on global
  routes here.
* **SRAM clock pins.** Our hook hangs them 0.15 ns ahead of the mean
  register latency. On the routed layout they are the earliest sinks of
  the functional mode, 0.10 ns ahead of the next group.
* **Links and SPI in the shift mode.** Each clock mux takes ``core_clk``
  from a leaf net of the core tree, and the link's tree behind it is
  balanced for the link clock, with the capture flops on short branches
  close to the pads. Their flops arrive 0.22 ns before the core tree's
  earliest flop.
* **Not a cause.** The clock gates' pins spread from 0.92 to 1.52 ns, but
  the sinks behind them at one depth (11) span the whole window, so the
  spread comes from below the gates. The pad adds 0.43 ns ahead of the
  root at the slow corner, the same for every sink, and every leaf buffer
  drives eight sinks or fewer, as the kit's fanout limit asks.

Attempts
--------

Each attempt ran from the changed stage to the routed layout on four
threads, and ``scripts/clock_report.tcl`` read the routed DEF at both
corners in both modes (tree skew, slow / fast). Ideas were judged on the
global routes, which foretold the routed window within about 0.05 ns,
where the tree's own placement estimate could not.

=== ======================================================== ============= ============= ==========
Run Change                                                   func (ns)     shift (ns)    hold, fast
=== ======================================================== ============= ============= ==========
1.0 release 1.0                                              0.573 / 0.252 0.688 / 0.299 91 ps
0   the tree builder's own bounds (``-max_skew 0.3``,        unchanged     unchanged
    buffer distance, level balance)
1   strongest buffers on the late paths above the leaves;    0.351 / 0.178 0.535 / 0.229 not run
    shift legs centred; SRAM lead 0.05 ns
2   leaf buffers included; legs judged by the shift window   0.323 / 0.141 0.483 / 0.205 slew fails
3   a price of 0.05 ns per mm on a leg's wire; routed slew   0.275 / 0.126 0.428 / 0.184 43 ps
    repair
4   3 with hold repaired again on the routed wires           rejected      rejected
5   3 with an SRAM lead of 0.10 ns                           0.369 / 0.145 0.475 / 0.206 66 ps
6   5 with the SRAM pins hung again on the global routes     0.372 / 0.180 0.545 / 0.233 55 ps
7   3 with hold repaired to 0.2 ns at global routing         0.283 / 0.137 0.426 / 0.188 44 ps
=== ======================================================== ============= ============= ==========

* **0.** The tree builder reported its tree within ``-max_skew 0.3`` by
  its own measure and built the same tree. It raises a buffer distance
  below 151 um to that value, and it always balances gated branches, so
  neither setting changed anything.
* **1.** ``flow/clock_balance.tcl`` runs a first global route before the
  flow's own. It follows the latest sink's path and makes every buffer
  whose whole subtree is later than the median the strongest buffer. In
  the words branch a buffer of size 4 drove a buffer of size 16 over
  250 um, and six buffers changed. ``flow/shift_clock_legs.tcl`` moved the
  ADC legs so that their flops were centred on the core window, but kept
  the position leg, because no net it tried kept the flops inside that
  window.
* **2.** The leaf buffers of late subtrees were strengthened too (13
  buffers in all), and each leg was judged by the shift-mode window it
  leaves. All three link legs then went to one net, up to 1,090 um away,
  and arrived about 0.1 ns later on the routed chip than on the global
  routes. The sign-off's electrical check failed at the slow corner on one
  data net (2.519 ns against a slew limit of 2.507 ns). Its driver, a
  single-drive AND-OR gate, is 242 um from its load, and the detailed
  router took the wire 300 um west round a congested gcell, where the
  global route had it at 64 % of the limit.
* **3.** A leg's wire now costs 0.05 ns per mm in its score, so the ADC
  legs stay within 340 um. ``flow/routed_repair.tcl`` extracts the routed
  wires and repairs each net within a fifth of its slew or capacitance
  limit (three slew and two capacitance nets, five buffers), then routes
  those nets again. Both modes keep over 0.1 ns in hand. Hold at the fast
  corner fell to 43 ps, on the path from ``words_q[115]``, behind the
  strengthened words branch, into an SRAM data pin whose clock now leads
  the registers by less.
* **4.** A hold repair on the extracted routed wires, to 0.1 ns, timed the
  link inputs by the flow's constraints, found them 0.67 ns short and put
  555 buffers on 27 link and core endpoints, after which the router left a
  short on Metal5. The sign-off times those inputs against their pins and
  passes them, so this repair was taken back.
* **5.** With the SRAM lead at 0.10 ns the SRAM hook hung its pins on
  upper tree nets, which the routes make faster, so the SRAMs became the
  earliest sinks again. Hold rose to 66 ps, and the skew of both modes
  grew.
* **6.** Hanging the SRAM pins again on the global routes met its aim
  there (five of six within 0.015 ns), but the legs that followed left the
  position link early and the two ADC links late, and hold reached 55 ps.
* **7.** Attempts 5 and 6 were taken back, and the flow's hold repair at
  global routing went from 0.15 to 0.2 ns. The worst functional hold path
  has 53 ps. The worst path of all is now in the shift mode (44 ps), from
  FIFO A's read pointer into its first synchronizer stage, whose flop the
  leg brings later, and which the flow's functional constraints do not
  time. This is release 1.1, whose fresh build gave the same routed DEF
  (``runs/release_1_1.rst``).

After three well-founded attempts both modes were within the limit with
margin, so no miss is listed. Hold at the fast corner has less in hand
than in release 1.0, which is listed in the release record.
