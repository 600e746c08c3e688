# Flow column of the RC correlation: the routed database timed in laypnr
# with its own extraction, as flow/routed_repair.tcl has it

FLOW_HOME ?= /opt/orfs/flow
CORRELATION_DIR ?= /var/cache/yasp-corr
CORRELATION_RESULTS ?= /var/cache/yasp-rel20b/flow/results/ihp-sg13g2/yasp_chip
CORRELATION_LEVELS ?= lanes4 eco1
LAYPNR := $(shell command -v laypnr)

# One session: $(1) level, $(2) mode, $(3) corners, $(4) name of the run,
# $(5) more variables.
# Only the functional session writes the SPEF, which does not depend on
# the mode.
define correlation_layout
	mkdir -p $(CORRELATION_DIR)/runs/$(1)
	env JOB=layout CORNERS="$(3)" $(5) ODB_FILE=$(CORRELATION_RESULTS)/$(1)/6_final.odb SDC_FILE=flow/yasp_$(2).sdc \
	  OUT_PREFIX=$(CORRELATION_DIR)/runs/$(1)/$(4)_$(2) WORK_DIR=$(CORRELATION_DIR)/runs/$(1)/work FLOW_HOME=$(FLOW_HOME) \
	  $(if $(filter func,$(2)),SPEF_FILE=$(CORRELATION_DIR)/runs/$(1)/$(4)_nominal.spef) \
	  $(LAYPNR) -no_init -threads 1 -exit scripts/rc_correlation.tcl > $(CORRELATION_DIR)/runs/$(1)/$(4)_$(2).log 2>&1 \
	  || { tail -n 20 $(CORRELATION_DIR)/runs/$(1)/$(4)_$(2).log; exit 1; }
endef

.PHONY: correlation-flow correlation-flow-single correlation-flow-no-rc $(addprefix correlation-flow-,$(CORRELATION_LEVELS))

correlation-flow: $(addprefix correlation-flow-,$(CORRELATION_LEVELS))

$(addprefix correlation-flow-,$(CORRELATION_LEVELS)): correlation-flow-%:
	$(call correlation_layout,$*,func,slow fast,flow)
	$(call correlation_layout,$*,shift,slow fast,flow)

# The same extraction with one corner in the session, to show what the
# second corner changes
correlation-flow-single:
	$(call correlation_layout,lanes4,func,slow,flow1)
	$(call correlation_layout,lanes4,func,fast,flow1)

# The same extraction without the platform's setRC.tcl, whose via
# resistance is a tenth of the technology LEF's
correlation-flow-no-rc:
	$(call correlation_layout,lanes4,func,slow fast,flow_no_rc,SET_RC=0)
