# Hand-off views of the routed chip for chip integration

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LAYOUT ?= build/flow/results/ihp-sg13g2/yasp_chip/base
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNERS := slow typ fast

# OpenROAD cannot read the router's .odb, whose schema is newer, so the
# sessions read the DEF written from it and refuse a DEF older than it.
HANDOFF_DEF := $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_ODB := $(HANDOFF_LAYOUT)/6_final.odb

HANDOFF_GDS := $(HANDOFF_DIR)/yasp_chip.gds
HANDOFF_LEF := $(HANDOFF_DIR)/yasp_chip.lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yasp_chip_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/yasp_chip_$(corner).spef)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/yasp_chip.v $(HANDOFF_DIR)/yasp_chip_pg.v
HANDOFF_SDCS := $(HANDOFF_DIR)/yasp_chip_func.sdc $(HANDOFF_DIR)/yasp_chip_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/yasp_chip.manifest

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc handoff-manifest handoff-clean

# Each session loads the whole chip, so they run one after another.
.NOTPARALLEL: handoff handoff-lib handoff-spef

handoff: handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist handoff-sdc handoff-manifest
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-sdc: $(HANDOFF_SDCS)
handoff-manifest: $(HANDOFF_MANIFEST)

# One OpenROAD session with its log: $(1) names the log, $(2) gives the
# session's own variables.
define handoff_session
	mkdir -p $(HANDOFF_LOGS)
	env $(2) DEF_FILE=$(HANDOFF_DEF) ODB_FILE=$(HANDOFF_ODB) OUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_LOGS) \
	  FLOW_HOME=$(FLOW_HOME) timeout $(HANDOFF_TIMEOUT) openroad -no_init -threads 4 -exit scripts/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "FAIL: $(1) session, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
endef

# A copy is made under a temporary name and kept only when it is not empty.
define handoff_copy
	mkdir -p $(@D)
	cp $< $@.partial
	test -s $@.partial || { echo "FAIL: $< is empty"; rm -f $@.partial; exit 1; }
	mv $@.partial $@
endef

$(HANDOFF_GDS): $(HANDOFF_LAYOUT)/6_final_fill.gds
	$(handoff_copy)

$(HANDOFF_LEF): $(HANDOFF_DEF) scripts/handoff_views.tcl
	$(call handoff_session,lef,VIEW=lef)
	test -s $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_DEF) scripts/handoff_views.tcl
	$(call handoff_session,netlist,VIEW=netlist)
	test -s $(HANDOFF_DIR)/yasp_chip.v
	test -s $(HANDOFF_DIR)/yasp_chip_pg.v

# Each corner is written in a session of its own, with only its own
# Liberty loaded. With several corners in one session the fast model can
# carry the slow corner's clock-to-output and hide hold misses.
$(HANDOFF_DIR)/yasp_chip_%.lib $(HANDOFF_DIR)/yasp_chip_%.spef: $(HANDOFF_DEF) flow/yasp_func.sdc scripts/handoff_views.tcl
	$(call handoff_session,timing_$*,VIEW=timing CORNER=$* SDC_FILE=flow/yasp_func.sdc)
	test -s $(HANDOFF_DIR)/yasp_chip_$*.lib
	test -s $(HANDOFF_DIR)/yasp_chip_$*.spef

$(HANDOFF_DIR)/yasp_chip_func.sdc: flow/yasp_func.sdc
	$(handoff_copy)

$(HANDOFF_DIR)/yasp_chip_shift.sdc: flow/yasp_shift.sdc
	$(handoff_copy)

# The manifest can be checked with sha256sum -c, which skips its comment lines.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_DEF)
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

handoff-clean:
	rm -rf $(HANDOFF_DIR)
