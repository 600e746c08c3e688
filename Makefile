# Yurimaguas-ASP, from RTL to a signed-off GDS. The tools' own commands stand in the includes under tools/.

SIGNOFF_CONFIG := signoff/yasp_chip.toml

.DEFAULT_GOAL := gds
.PHONY: synth place route gds signoff ci ci-sources ci-early check-placed pad-table clean

# Equivalence comes last, since its rules name the netlists of the others.
include tools/synth.mk
include $(filter-out tools/synth.mk tools/equiv.mk,$(sort $(wildcard tools/*.mk)))
include tools/equiv.mk
include scripts/checks.mk
include scripts/handoff.mk

synth: synth-netlist
place: layout-place
route: layout-route
gds: layout-gds

# SIGNOFF_ARGS passes options such as --record or --release to the sign-off.
# The own checks run whatever the sign-off's verdict, and the target fails
# at the end if either failed.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/yasp_chip || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# CI: the sources, the lane check, the flow through global placement, the placed netlist against the RTL and the
# early sign-off of the placed DEF. Further checks join through CI_CHECKS.
ci: ci-sources check-lanes layout-place check-placed layout-check equiv-placed ci-early $(CI_CHECKS)

ci-sources:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints that match nothing, unconstrained endpoints, macro legality and supplies of the placed chip
check-placed: layout-place
	DEF_FILE=$(LAYOUT_RESULTS)/3_place.def SDC_FILE=$(LAYOUT_SDC) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_placed.tcl

ci-early: layout-place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early

# the pad table of doc/pad_order.rst, from the routed layout
pad-table: gds
	python3 scripts/pad_order.py $(LAYOUT_RESULTS)/6_final.def doc/pad_table.rst

clean: layout-clean equiv-clean synth-clean
	rm -rf build/signoff
