# Hand-off views of the routed chip for chip integration

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
# The hand-off is the layout of the latest release, the ECO scan_done on release 1.1.
HANDOFF_LAYOUT ?= build/flow/results/ihp-sg13g2/yasp_chip/eco1
HANDOFF_TIMEOUT ?= 1800
# The timing readback must give the sign-off's worst slack of the same
# layout in every mode and corner, within the tolerance (ns).
HANDOFF_SIGNOFF ?= build/signoff/yasp_chip_eco1/report.json
HANDOFF_SLACK_TOLERANCE ?= 0.010
# the documents' pad table of the same layout: doc/pad_table_lanes4.rst for
# the four-lane derivative
HANDOFF_PAD_DOC ?= doc/pad_table.rst
HANDOFF_CORNERS := slow typ fast

# OpenROAD cannot read the router's .odb, whose schema is newer, so the
# sessions read the DEF written from it and refuse a DEF older than it.
HANDOFF_DEF := $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_ODB := $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_FILL_GDS := $(HANDOFF_LAYOUT)/6_final_fill.gds

HANDOFF_GDS := $(HANDOFF_DIR)/yasp_chip.gds
HANDOFF_LEF := $(HANDOFF_DIR)/yasp_chip.lef
HANDOFF_LIBS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yasp_chip_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yasp_chip_$(corner).spef)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/yasp_chip.v $(HANDOFF_DIR)/yasp_chip_pg.v
HANDOFF_SDCS := $(HANDOFF_DIR)/yasp_chip_func.sdc $(HANDOFF_DIR)/yasp_chip_shift.sdc
HANDOFF_PADS := $(HANDOFF_DIR)/yasp_chip_pads.rst
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_PADS)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/yasp_chip.manifest

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc handoff-pads handoff-manifest \
  handoff-check handoff-clean

# Each session loads the whole chip, so they run one after another.
.NOTPARALLEL: handoff handoff-lib handoff-spef handoff-check

handoff: handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc handoff-pads handoff-manifest
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-sdc: $(HANDOFF_SDCS)
handoff-pads: $(HANDOFF_PADS)
handoff-manifest: $(HANDOFF_MANIFEST)

# The views are judged by the content of their inputs, since the layout's
# DEF can be written again unchanged. Each input has a stamp of its digest,
# rewritten only when the content changes, and the views depend on the
# stamps. The stamps are also written under make -n, so that a dry run
# reads the same stamps as a real one.
HANDOFF_STAMPS = $(HANDOFF_DIR)/inputs
HANDOFF_INPUTS = $(HANDOFF_DEF) $(HANDOFF_FILL_GDS) scripts/handoff_views.tcl flow/corners.tcl scripts/pad_order.py \
  flow/yasp_func.sdc flow/yasp_shift.sdc
handoff_input = $(HANDOFF_STAMPS)/$(notdir $(1)).sha256

define handoff_stamp
$(call handoff_input,$(1)): $(1) FORCE
	+@mkdir -p $$(@D)
	+@sha256sum < $(1) > $$@.new
	+@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

$(foreach input,$(HANDOFF_INPUTS),$(eval $(call handoff_stamp,$(input))))

HANDOFF_SESSION_INPUTS = $(call handoff_input,$(HANDOFF_DEF)) $(call handoff_input,scripts/handoff_views.tcl) \
  $(call handoff_input,flow/corners.tcl)

# One OpenROAD session with its log: $(1) names the log, $(2) gives the
# session's own variables.
define handoff_session
	mkdir -p $(HANDOFF_LOGS)
	env $(2) DEF_FILE=$(HANDOFF_DEF) ODB_FILE=$(HANDOFF_ODB) OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_LOGS) \
	  FLOW_HOME=$(FLOW_HOME) timeout $(HANDOFF_TIMEOUT) openroad -no_init -threads 4 -exit scripts/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "FAIL: $(1) session, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# A copy of $(1) is made under a temporary name and kept only when it is not
# empty.
define handoff_copy
	mkdir -p $(@D)
	cp $(1) $@.partial
	test -s $@.partial || { echo "FAIL: $(1) is empty"; rm -f $@.partial; exit 1; }
	mv $@.partial $@
endef

$(HANDOFF_GDS): $(call handoff_input,$(HANDOFF_FILL_GDS))
	$(call handoff_copy,$(HANDOFF_FILL_GDS))

$(HANDOFF_LEF): $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,lef,VIEW=lef)
	test -s $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,netlist,VIEW=netlist)
	test -s $(HANDOFF_DIR)/yasp_chip.v
	test -s $(HANDOFF_DIR)/yasp_chip_pg.v

# Each corner is written in a session of its own, with only its own
# Liberty loaded. With several corners in one session the fast model can
# carry the slow corner's clock-to-output and hide hold misses. The shift
# model has a session of its own too, on the SPEF of its corner.
$(HANDOFF_DIR)/yasp_chip_func_%.lib $(HANDOFF_DIR)/yasp_chip_%.spef: $(HANDOFF_SESSION_INPUTS) $(call handoff_input,flow/yasp_func.sdc)
	$(call handoff_session,func_$*,VIEW=timing MODE=func CORNER=$* SDC_FILE=flow/yasp_func.sdc)
	test -s $(HANDOFF_DIR)/yasp_chip_func_$*.lib
	test -s $(HANDOFF_DIR)/yasp_chip_$*.spef

$(HANDOFF_DIR)/yasp_chip_shift_%.lib: $(HANDOFF_DIR)/yasp_chip_%.spef $(HANDOFF_SESSION_INPUTS) $(call handoff_input,flow/yasp_shift.sdc)
	$(call handoff_session,shift_$*,VIEW=timing MODE=shift CORNER=$* SDC_FILE=flow/yasp_shift.sdc SPEF_FILE=$<)
	test -s $@

$(HANDOFF_DIR)/yasp_chip_func.sdc: $(call handoff_input,flow/yasp_func.sdc)
	$(call handoff_copy,flow/yasp_func.sdc)

$(HANDOFF_DIR)/yasp_chip_shift.sdc: $(call handoff_input,flow/yasp_shift.sdc)
	$(call handoff_copy,flow/yasp_shift.sdc)

$(HANDOFF_PADS): $(call handoff_input,$(HANDOFF_DEF)) $(call handoff_input,scripts/pad_order.py)
	mkdir -p $(@D)
	python3 scripts/pad_order.py $(HANDOFF_DEF) $@.partial
	mv $@.partial $@

# The manifest can be checked with sha256sum -c, which skips its comment lines.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(call handoff_input,$(HANDOFF_DEF))
	set -e; \
	commit=$$(git rev-parse HEAD); \
	test -z "$$(git status --porcelain)" || commit="$$commit, with uncommitted changes"; \
	layout=$$(sha256sum < $(HANDOFF_DEF)); \
	{ echo "# yasp_chip hand-off views"; \
	  echo "# commit $$commit"; \
	  echo "# layout $(HANDOFF_DEF), sha256 $${layout%% *}"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.partial
	mv $@.partial $@
	cat $@

# Every view read back in the tool that consumes it, one reader at a time.
# A reader passes only with exit 0 and a PASS line, so a view that cannot be
# read, a crash or a time-out fails.
HANDOFF_READBACK = env VIEW_DIR=$(HANDOFF_DIR) DEF_FILE=$(HANDOFF_DEF) FLOW_HOME=$(FLOW_HOME)

handoff-check: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_LOGS); failed=0; \
	readback() { \
	  name=$$1; log=$(HANDOFF_LOGS)/readback_$$1.log; shift; status=0; \
	  timeout $(HANDOFF_TIMEOUT) "$$@" > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL):' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$${verdict%%:*}" = PASS ]; then echo "$$verdict"; return; fi; \
	  echo "$${verdict:-FAIL: readback $$name ended with exit $$status and no verdict}"; echo "see $$log"; failed=1; \
	}; \
	readback manifest sh -c 'cd $(HANDOFF_DIR) && sha256sum --check --strict yasp_chip.manifest \
	  && echo "PASS: readback manifest: every view as listed"'; \
	readback gds $${PYTHON_EXE:-python3} scripts/handoff_readback_gds.py $(HANDOFF_GDS) $(HANDOFF_DEF); \
	readback lef $(HANDOFF_READBACK) READER=lef openroad -no_init -exit scripts/handoff_readback.tcl; \
	readback netlist $(HANDOFF_READBACK) READER=netlist NETLIST=yasp_chip.v SUPPLIES=0 \
	  openroad -no_init -exit scripts/handoff_readback.tcl; \
	readback netlist_pg $(HANDOFF_READBACK) READER=netlist NETLIST=yasp_chip_pg.v SUPPLIES=1 \
	  openroad -no_init -exit scripts/handoff_readback.tcl; \
	layout=$$(sha256sum < $(HANDOFF_DEF)); \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    readback timing_$${mode}_$$corner $(HANDOFF_READBACK) READER=timing MODE=$$mode CORNER=$$corner \
	      SIGNOFF_REPORT=$(HANDOFF_SIGNOFF) SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) LAYOUT_DIGEST=$${layout%% *} \
	      sta -no_init -no_splash -threads 4 -exit scripts/handoff_readback.tcl; \
	    readback model_$${mode}_$$corner $(HANDOFF_READBACK) READER=model MODE=$$mode CORNER=$$corner \
	      sta -no_init -no_splash -exit scripts/handoff_readback.tcl; \
	  done; \
	done; \
	readback pads $(HANDOFF_READBACK) READER=pads openroad -no_init -exit scripts/handoff_readback.tcl; \
	readback pad_table sh -c 'diff $(HANDOFF_PAD_DOC) $(HANDOFF_PADS) \
	  && echo "PASS: readback pad_table: $(HANDOFF_PAD_DOC) is the pad table of this layout"'; \
	exit $$failed

handoff-clean:
	rm -rf $(HANDOFF_DIR)
