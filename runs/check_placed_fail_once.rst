Placed-design check seen to fail
================================

``scripts/check_placed.tcl`` runs in CI on the placed DEF with the layout
constraints. It was run on the placement of commit ``7418a4e`` three ways:

================================================ ====== =================================================
Input                                            Exit   Lines
================================================ ====== =================================================
placed DEF, ``flow/yasp_flow.sdc``               0      ``check_placed: PASS (6 macros, ...)``
same DEF, SDC with two exceptions on absent      1      ``FAIL constraint: [WARNING STA-0366] port
port and pin                                            'no_such_port' not found.`` and three more
DEF with ``u_set1_ord1`` turned to R180, SDC     1      ``FAIL unconstrained endpoints`` and ``FAIL macro
without the zero input delay on ``spi_cs_n``            u_core.u_scan_buffer.u_set1_ord1.u_macro has
                                                        orientation R180``
================================================ ====== =================================================

The unconnected-supply branch was not seen to fail on a bad input: no
placement with a loose supply pin was built.
