# Yurimaguas-ASP, from RTL to a signed-off GDS. The tools' own commands stand in the includes under tools/.

SIGNOFF_CONFIG := signoff/yasp_chip.toml

.DEFAULT_GOAL := gds
.PHONY: synth place route gds signoff checks-eco ci ci-sources ci-early ci-eco check-placed pad-table clean

# Equivalence comes last, since its rules name the netlists of the others.
# The layout comes next, since the ECO's include names its results.
include tools/synth.mk
include tools/layout.mk
include $(filter-out tools/synth.mk tools/layout.mk tools/equiv.mk,$(sort $(wildcard tools/*.mk)))
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk

synth: synth-netlist
place: layout-place
route: layout-route
gds: layout-gds

# Both levels: release 1.1's layout and the ECO on it. SIGNOFF_ARGS passes
# options such as --record or --release to both sign-offs. The own checks run
# on each layout whatever the sign-off's verdict, and the target fails at the
# end if anything failed.
ECO_CONFIG := signoff/yasp_chip_eco1.toml
ECO_CHECKS = CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains.rpt \
  CHECK_SIGNOFF_RUN=build/signoff/yasp_chip_eco1 CHECKS_DIR=build/checks/eco1 XPROP_DIR=build/checks/eco1/xprop \
  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO_SYNTH_NETLIST)

signoff: gds eco-gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/yasp_chip || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/yasp_chip_eco1 || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	exit $$status

# the own checks on the ECO's layout alone
checks-eco: eco-gds
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# CI: the sources, the lane check, the flow through global placement, the placed netlist against the RTL, the
# early sign-off of the placed DEF, and the ECO's sources and early sign-off. Further checks join through CI_CHECKS.
ci: ci-sources check-lanes layout-place check-placed layout-check equiv-placed ci-early ci-eco $(CI_CHECKS)

ci-sources:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints that match nothing, unconstrained endpoints, macro legality and supplies of the placed chip
check-placed: layout-place
	DEF_FILE=$(LAYOUT_RESULTS)/3_place.def SDC_FILE=$(LAYOUT_SDC) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_placed.tcl

ci-early: layout-place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early

# The ECO's sources on the patched copy, and its early sign-off on its synthesized netlist
ci-eco: eco-synth
	signoff run $(ECO_CONFIG) -j 8 --only lock,design,bench --out build/signoff/ci_eco
	signoff run $(ECO_CONFIG) -j 4 --early $(ECO_SYNTH_NETLIST) --out build/signoff/early_eco

# the pad table of doc/pad_order.rst, from the layout of the latest release
pad-table: eco-layout
	python3 scripts/pad_order.py $(ECO_RESULTS)/6_final.def doc/pad_table.rst

clean: layout-clean equiv-clean synth-clean
	rm -rf build/signoff
