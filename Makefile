# Yurimaguas-ASP, from RTL to a signed-off GDS. The tools' own commands stand in the includes under tools/.

SIGNOFF_CONFIG := signoff/yasp_chip.toml

.DEFAULT_GOAL := gds
.PHONY: synth place route gds signoff checks-eco checks-lanes4 checks-lanes4_130 ci ci-chip ci-levels ci-sources ci-early \
  ci-eco ci-lanes4 ci-lanes4_130 check-placed pad-table pad-table-lanes4 clean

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

# All four levels: release 1.1's layout, the ECO on it (release 1.2), the
# four-lane derivative and its 130 MHz grade. SIGNOFF_ARGS passes options
# such as --record or --release to every sign-off. The sources and
# netlists are made first, one after another, since the ECO's copy is the
# derivative's start and the derivative's the grade's. Then the two-lane
# layouts (release 1.1, then the ECO on it) build beside the four-lane
# ones (the derivative, then the grade), each layout step at the thread
# count that built it. The sign-offs then run in two lanes on two sets of
# cores, each followed by the own checks on its layout: release 1.1's and
# then the ECO's on one, the derivative's and then the grade's on the
# other. The target fails at the end if anything failed, and with --record
# if runs/signoff.csv lacks a level's figures.
ECO_CONFIG := signoff/yasp_chip_eco1.toml
ECO_CHECKS = CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains.rpt \
  CHECK_SIGNOFF_RUN=build/signoff/yasp_chip_eco1 CHECKS_DIR=build/checks/eco1 XPROP_DIR=build/checks/eco1/xprop \
  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO_SYNTH_NETLIST)
LANES4_SIGNOFF_CONFIG := signoff/yasp_chip_lanes4.toml
LANES4_CHECKS = CHECK_DEF=$(LANES4_RESULTS)/6_final.def CHECK_CHAINS=$(LANES4_REPORTS)/scan_chains.rpt \
  CHECK_SIGNOFF_RUN=build/signoff/yasp_chip_lanes4 CHECKS_DIR=build/checks/lanes4 XPROP_DIR=build/checks/lanes4/xprop \
  XPROP_RTL="$(LANES4_RTL_FILES)" XPROP_NETLIST=$(LANES4_SYNTH_NETLIST) CLOCK_LIMITS="SKEW_LIMIT=0.5 INSERTION_LIMIT=3.3" \
  LISTED_CHECKS=lanes4-check
# The grade holds every sink, SRAM clock pins included, to the
# specification's 0.6 ns and its registers alone to 0.5 ns, and proves its
# synthesized netlist against its RTL.
L130_SIGNOFF_CONFIG := signoff/yasp_chip_lanes4_130.toml
L130_CHECKS = CHECK_DEF=$(L130_RESULTS)/6_final.def CHECK_CHAINS=$(L130_REPORTS)/scan_chains.rpt \
  CHECK_SIGNOFF_RUN=build/signoff/yasp_chip_lanes4_130 CHECKS_DIR=build/checks/lanes4_130 \
  XPROP_DIR=build/checks/lanes4_130/xprop XPROP_RTL="$(L130_RTL_FILES)" XPROP_NETLIST=$(L130_SYNTH_NETLIST) \
  FUNC_SDC=$(L130_SRC)/flow/yasp_func.sdc CLOCK_LIMITS="SKEW_LIMIT=0.6 REGISTER_SKEW_LIMIT=0.5 INSERTION_LIMIT=3.3" \
  LISTED_CHECKS="lanes4_130-check lanes4_130-equiv"
SIGNOFF_LOGS := build/signoff/logs
# cores of each sign-off, pinned to its own set where the machine has 15.
# Two sign-offs run at a time: with three side by side the memory of 47 GB
# ran out during DRC, and the kernel ended one of them (release 2.0 run).
SIGNOFF_CORES := 7
SIGNOFF_LEVELS := yasp_chip yasp_chip_eco1 yasp_chip_lanes4 yasp_chip_lanes4_130

signoff:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory synth-netlist eco-synth lanes4-synth lanes4_130-synth || exit 1; \
	echo "building the two-lane layouts and the four-lane ones side by side, logs in $(SIGNOFF_LOGS)"; \
	$(MAKE) --no-print-directory gds eco-gds > $(SIGNOFF_LOGS)/build_lanes2.log 2>&1 & two=$$!; \
	$(MAKE) --no-print-directory lanes4-gds lanes4_130-gds > $(SIGNOFF_LOGS)/build_lanes4.log 2>&1 & four=$$!; \
	wait $$two || { status=1; echo "FAIL: two-lane build"; tail -n 20 $(SIGNOFF_LOGS)/build_lanes2.log; }; \
	wait $$four || { status=1; echo "FAIL: four-lane build"; tail -n 20 $(SIGNOFF_LOGS)/build_lanes4.log; }; \
	[ $$status -eq 0 ] || exit 1; \
	echo "layouts built in $$(( ($$(date +%s) - start) / 60 )) min"; \
	cores() { if [ $$(nproc) -ge 15 ]; then echo "taskset -c $$1"; fi; }; \
	level() { \
	  name=$$1; pin=$$2; config=$$3; shift 3; \
	  { $$(cores $$pin) signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/$$name \
	      || echo "LEVEL FAIL: sign-off of $$name"; \
	    $(MAKE) --no-print-directory checks "$$@" || echo "LEVEL FAIL: own checks of $$name"; \
	  } > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	}; \
	{ level yasp_chip 0-6 $(SIGNOFF_CONFIG); level yasp_chip_eco1 0-6 $(ECO_CONFIG) $(ECO_CHECKS); } & two=$$!; \
	{ level yasp_chip_lanes4 7-14 $(LANES4_SIGNOFF_CONFIG) $(LANES4_CHECKS); \
	  level yasp_chip_lanes4_130 7-14 $(L130_SIGNOFF_CONFIG) $(L130_CHECKS); } & four=$$!; \
	wait $$two; wait $$four; \
	for name in $(SIGNOFF_LEVELS); do \
	  echo "== $$name"; grep -E '^(SIGNOFF |PASS: own|OPEN: own|FAIL: own|LEVEL FAIL)' $(SIGNOFF_LOGS)/$$name.log; \
	  grep -q '^LEVEL FAIL' $(SIGNOFF_LOGS)/$$name.log && status=1; \
	  grep -q '^SIGNOFF \(PASS\|OPEN\)' $(SIGNOFF_LOGS)/$$name.log || { echo "LEVEL FAIL: no verdict of $$name"; status=1; }; \
	  case " $(SIGNOFF_ARGS) " in *" --record "*) \
	    grep -q "^$$name," runs/signoff.csv || { echo "FAIL: runs/signoff.csv has no figures of $$name"; status=1; };; esac; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

# the own checks on the ECO's layout alone, and on the derivative's
checks-eco: eco-gds
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

checks-lanes4: lanes4-gds
	$(MAKE) --no-print-directory checks $(LANES4_CHECKS)

checks-lanes4_130: lanes4_130-gds
	$(MAKE) --no-print-directory checks $(L130_CHECKS)

# CI: the sources, the lane check, the flow through global placement, the placed netlist against the RTL, the
# early sign-off of the placed DEF, and the ECO's, the derivative's and the grade's sources and early sign-offs. Further
# checks join through CI_CHECKS. The chip's chain and the other levels' share no build folder, so they run side by side
# to keep CI near 20 minutes, each into a log that is shown when both have ended.
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory ci-chip > $(CI_LOGS)/chip.log 2>&1 & chip=$$!; \
	$(MAKE) --no-print-directory ci-levels > $(CI_LOGS)/levels.log 2>&1 & levels=$$!; \
	wait $$chip || status=1; chip_status=$$status; \
	wait $$levels || status=1; \
	cat $(CI_LOGS)/chip.log $(CI_LOGS)/levels.log; \
	[ $$chip_status -eq 0 ] || echo "FAIL: CI of the chip, see $(CI_LOGS)/chip.log"; \
	[ $$status -eq $$chip_status ] || echo "FAIL: CI of the other levels, see $(CI_LOGS)/levels.log"; \
	exit $$status

ci-chip: ci-sources check-lanes layout-place check-placed layout-check equiv-placed ci-early $(CI_CHECKS)

ci-levels: ci-eco ci-lanes4 ci-lanes4_130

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

# The derivative's sources on its copy, and its early sign-off on its synthesized netlist
ci-lanes4: lanes4-synth
	signoff run $(LANES4_SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff/ci_lanes4
	signoff run $(LANES4_SIGNOFF_CONFIG) -j 4 --early $(LANES4_SYNTH_NETLIST) --out build/signoff/early_lanes4

# The grade's sources on its copy, its synthesized netlist against its RTL, and its early sign-off on that netlist
ci-lanes4_130: lanes4_130-synth lanes4_130-equiv
	signoff run $(L130_SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out build/signoff/ci_lanes4_130
	signoff run $(L130_SIGNOFF_CONFIG) -j 4 --early $(L130_SYNTH_NETLIST) --out build/signoff/early_lanes4_130

# the pad table of doc/pad_order.rst, from the layout of release 1.2, and the
# derivative's from its own layout
pad-table: eco-layout
	python3 scripts/pad_order.py $(ECO_RESULTS)/6_final.def doc/pad_table.rst

pad-table-lanes4: lanes4-gds
	python3 scripts/pad_order.py $(LANES4_RESULTS)/6_final.def doc/pad_table_lanes4.rst

clean: layout-clean equiv-clean synth-clean
	rm -rf build/signoff
