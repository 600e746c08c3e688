# Checks of the layout that the sign-off command does not make

CHECKS_DIR := build/checks
CHECK_DEF ?= build/flow/results/ihp-sg13g2/yasp_chip/base/6_final.def
CHECK_CHAINS ?= build/flow/reports/ihp-sg13g2/yasp_chip/base/scan_chains.rpt
CHECK_SIGNOFF_RUN ?= build/signoff/yasp_chip
CHECK_TIMEOUT ?= 1800

.PHONY: checks check-capture check-clocks check-utilization check-ir-em check-scan capture-table

# Every own check runs to its verdict, and the target fails at the end if
# any of them failed. The four-state check comes from the simulator's
# include. A level adds checks of its own through LISTED_CHECKS, each a
# make target. One of those that fails stays open instead, where
# signoff/pending has a row under its name that quotes every finding of its
# log word for word, so a new or changed finding fails the target.
OWN_CHECKS := check-capture check-clocks check-utilization check-ir-em check-scan check-xprop
LISTED_CHECKS ?=

checks:
	@failed=; open=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(CHECKS_DIR); \
	for check in $(LISTED_CHECKS); do \
	  log=$(CHECKS_DIR)/$$check.log; status=0; \
	  timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory $$check > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL):' $$log | tail -n 1); \
	  row=$$(grep "^$$check " signoff/pending || true); \
	  if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = PASS ]; then \
	    echo "$$verdict"; [ -z "$$row" ] || echo "note: signoff/pending lists $$check, which passes now"; continue; \
	  fi; \
	  echo "$${verdict:-FAIL: $$check ended with exit $$status and no verdict}"; echo "see $$log"; \
	  findings=$$(grep '^FAIL: ' $$log | grep -vxF -- "$$verdict" | sed 's/^FAIL: //'); \
	  quoted=$$( [ -n "$$row" ] && [ -n "$$findings" ] && [ "$${verdict%%:*}" = FAIL ] && \
	    printf '%s\n' "$$findings" | while IFS= read -r finding; do \
	      printf '%s' "$$row" | grep -qF -- "$$finding" || echo no; done ); \
	  if [ -n "$$row" ] && [ -n "$$findings" ] && [ "$${verdict%%:*}" = FAIL ] && [ -z "$$quoted" ]; then \
	    echo "open: $$check, every finding listed in signoff/pending"; open="$$open $$check"; \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	total=$$(( $(words $(OWN_CHECKS) $(LISTED_CHECKS)) )); \
	if [ -n "$$failed" ]; then echo "FAIL: own checks:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "OPEN: own checks, $$(( total - $$(echo $$open | wc -w) )) of $$total pass, listed in signoff/pending:$$open"; exit 0; fi; \
	echo "PASS: own checks, all $$total"

# A shell function that runs a check into its log and prints the verdict. A
# check passes only with exit 0 and a PASS line, so a crash, a time-out or a
# missing verdict fails. Every corner runs before the recipe gives its status.
CHECK_RUN = mkdir -p $(CHECKS_DIR); failed=0; \
	check() { \
	  name=$$1; log=$(CHECKS_DIR)/$$1.log; shift; status=0; \
	  timeout $(CHECK_TIMEOUT) "$$@" > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL):' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = PASS ]; then echo "$$verdict"; return; fi; \
	  echo "$${verdict:-FAIL: $$name ended with exit $$status and no verdict}"; echo "see $$log"; failed=1; \
	}

# One corner per session. Both scripts extract the parasitics of a routed
# layout once per corner and reuse them while they are newer than the DEF.
CHECK_TCL = env DEF_FILE=$(CHECK_DEF) OUT_DIR=$(CHECKS_DIR) openroad -no_init -threads 4 -exit

check-capture:
	@rm -f $(CHECKS_DIR)/capture_slow.tsv $(CHECKS_DIR)/capture_fast.tsv $(CHECKS_DIR)/capture_table.rst; \
	$(CHECK_RUN); \
	for corner in slow fast; do \
	  check capture_$$corner env CORNER=$$corner SDC_FILE=$(FUNC_SDC) $(CHECK_TCL) scripts/capture_table.tcl; \
	done; \
	if [ -f $(CHECKS_DIR)/capture_table.rst ]; then echo "table in $(CHECKS_DIR)/capture_table.rst"; fi; \
	exit $$failed

# The capture table of the hand-over, written into the documents from both
# corners of one layout. The document is written even when a lane misses,
# and then says so, but the target fails.
CAPTURE_DOCUMENT ?= doc/capture_table.rst

capture-table:
	@rm -f $(CHECKS_DIR)/capture_slow.tsv $(CHECKS_DIR)/capture_fast.tsv; \
	$(CHECK_RUN); \
	for corner in slow fast; do \
	  check capture_$$corner env CORNER=$$corner SDC_FILE=$(FUNC_SDC) $(CHECK_TCL) scripts/capture_table.tcl; \
	done; \
	check capture_document env CORNER=document DEF_FILE=$(CHECK_DEF) OUT_DIR=$(CHECKS_DIR) \
	  TABLE_FILE=$(CAPTURE_DOCUMENT) tclsh scripts/capture_table.tcl; \
	exit $$failed

# The shift mode hands core_clk to the link and SPI flops too. A level with
# tighter clock limits than the specification's gives them in CLOCK_LIMITS
# (SKEW_LIMIT, INSERTION_LIMIT).
CLOCK_LIMITS ?=
# A level with a clock of its own gives its functional SDC in FUNC_SDC.
FUNC_SDC ?= flow/yasp_func.sdc

check-clocks:
	@$(CHECK_RUN); \
	for mode in func shift; do \
	  sdc=flow/yasp_shift.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	  for corner in slow fast; do \
	    check clocks_$${mode}_$$corner env MODE=$$mode CORNER=$$corner SDC_FILE=$$sdc $(CLOCK_LIMITS) $(CHECK_TCL) scripts/clock_report.tcl; \
	  done; \
	done; \
	exit $$failed

check-utilization:
	@$(CHECK_RUN); \
	check utilization env DEF_FILE=$(CHECK_DEF) openroad -no_init -exit scripts/utilization.tcl; \
	exit $$failed

# reads the power grid analysis of a whole sign-off run
check-ir-em:
	@$(CHECK_RUN); \
	check ir_em python3 scripts/ir_em_check.py $(CHECK_SIGNOFF_RUN); \
	exit $$failed

check-scan:
	@$(CHECK_RUN); \
	check scan_shift env DEF_FILE=$(CHECK_DEF) CHAIN_REPORT=$(CHECK_CHAINS) WORK_DIR=$(CHECKS_DIR)/scan \
	  scripts/scan_shift_sim.sh; \
	exit $$failed
