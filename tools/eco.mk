# ECO scan_done on release 1.1: the patches of eco/scan_done applied to a copy of the sources, and the copy
# synthesized with the frozen synthesis script

ECO_NAME := scan_done
ECO_ROOT := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/model.patch eco/$(ECO_NAME)/bench.patch \
  eco/set_free/rtl.patch $(wildcard eco/set_free/bench.patch)
ECO_COPIED := rtl model tb tests flow/yasp_func.sdc
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/yasp_chip.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-clean

eco-sources: $(ECO_SRC)/patched.sha256
eco-synth: $(ECO_SYNTH_NETLIST)

# The copy is made again only when the sources or the patches change in content. The stamp is written under a
# name of its own process, since the derivative's build reads it too, beside the two-lane builds.
$(ECO_ROOT)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_PATCHES); do [ -f $$file ] || { echo "ECO patch $$file is missing"; exit 1; }; done
	@new=$@.$$$$; { find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(ECO_SRC)/patched.sha256: $(ECO_ROOT)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r $(filter-out flow/%,$(ECO_COPIED)) $(ECO_SRC)/
	cp $(filter flow/%,$(ECO_COPIED)) $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do [ -s $$patch ] || continue; patch -p1 -N -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > patched.sha256.new && mv patched.sha256.new patched.sha256

# gatesyn runs in the copy, so that the script reads the patched rtl/files.f and SDC. Only the RTL and the SDC
# of the copy count, so that a change of the bench patch synthesizes nothing.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/patched.sha256 tools/synth.tcl
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl; grep -E ' \./(rtl|flow)/' $(ECO_SRC)/patched.sha256; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	cd $(ECO_SRC) && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	$(call cell_summary,$(ECO_SYNTH_DIR))

eco-clean:
	rm -rf $(ECO_ROOT)

# The ECO on release 1.1's routed database, a step at a time in laypnr, each
# from the database of the step before. A step runs again when the content
# of its inputs changes: a stamp of their digests stands beside its result.
ECO_LAYOUT := $(ECO_ROOT)/layout
ECO_VARIANT := eco1
ECO_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)
ECO_START := $(LAYOUT_RESULTS)/6_final.odb
ECO_START_CHAINS := $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)/scan_chains.rpt
ECO_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO_LEFS := $(ECO_KIT_LEF)/sg13g2_stdcell.lef $(ECO_KIT_LEF)/sg13g2_io.lef $(ECO_KIT_LEF)/bondpad_70x70.lef \
  $(ECO_KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(ECO_KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
ECO_CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))
ECO_ENV = ECO_NAME=$(ECO_NAME) ECO_START_CELLS=$(abspath $(ECO_LAYOUT)/start_cells.txt) \
  ECO_START_NETS=$(abspath $(ECO_LAYOUT)/start_nets.txt) ECO_FILLERS=$(abspath $(ECO_LAYOUT)/fillers.txt)

# A stamp of the digests of $(1), rewritten only when they change
define eco_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "ECO input $$file is missing"; exit 1; }; done
	@sha256sum $(1) | sed -e 's@ .*/@ @' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A step in laypnr: the script $(1) with the environment $(2), logged as $(3), on $(4) threads, at the corners
# $(5) (the flow's configuration would override them in the environment)
define eco_step
	@rm -f $@
	env $(ECO_ENV) $(2) $(ECO_MAKE) NUM_CORES=$(4) CORNERS="$(or $(5),slow fast)" run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(3) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error' $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/$(3).log | tail -n 5; exit 1; }
	@grep -h '^ECO' $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/$(3).log
	@test -f $@ || { echo "ECO step $(3) wrote no $@"; exit 1; }
endef

.PHONY: eco-cones eco-layout eco-gds
.PRECIOUS: $(ECO_LAYOUT)/%.inputs

eco-cones: $(ECO_ROOT)/cones/patch.tcl
eco-layout: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final_fill.gds

# the functional patch: changed registers and their cones, from the frozen and the patched netlist
$(ECO_ROOT)/cones/inputs: $(ECO_SYNTH_NETLIST) FORCE | layout-gds
	$(call eco_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(LAYOUT_RESULTS)/6_final.v scripts/eco_cones.py)

$(ECO_ROOT)/cones/patch.tcl: $(ECO_ROOT)/cones/inputs
	python3 scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --layout $(LAYOUT_RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_CELL_LIBERTY) \
	  --tcl $@.partial --report $(ECO_ROOT)/cones/cones.rpt
	mv $@.partial $@

$(ECO_LAYOUT)/eco_1_patch.inputs: $(ECO_ROOT)/cones/patch.tcl FORCE
	$(call eco_stamp,$(ECO_START) $(ECO_START_CHAINS) $< flow/eco_patch.tcl flow/eco_load.tcl flow/yasp_func.sdc)

$(ECO_LAYOUT)/eco_1_patch.odb: $(ECO_LAYOUT)/eco_1_patch.inputs
	$(call eco_step,flow/eco_patch.tcl,ECO_INPUT=$(ECO_START) ECO_SDC=$(abspath flow/yasp_func.sdc) \
	  ECO_PLAN=$(abspath $(ECO_ROOT)/cones/patch.tcl) ECO_CHANGES=$(abspath $(ECO_LAYOUT)/changes.txt) \
	  ECO_CHAINS_IN=$(ECO_START_CHAINS) ECO_CHAINS_OUT=$(abspath $(ECO_LAYOUT)/scan_chains.rpt) \
	  ECO_OUTPUT=$(abspath $@),eco_1_patch,4)

# Repair: setup and slew at the slow corner, hold at the fast one in each mode.
ECO_REPAIR_INPUTS = flow/eco_repair.tcl flow/eco_load.tcl flow/corners.tcl

$(ECO_LAYOUT)/eco_2_setup.inputs: $(ECO_LAYOUT)/eco_1_patch.odb FORCE
	$(call eco_stamp,$< $(ECO_REPAIR_INPUTS) flow/yasp_func.sdc)

$(ECO_LAYOUT)/eco_2_setup.odb: $(ECO_LAYOUT)/eco_2_setup.inputs
	$(call eco_step,flow/eco_repair.tcl,ECO_MODE=func ECO_REPAIR=setup ECO_HOLD_MARGIN=0.1 \
	  ECO_INPUT=$(abspath $(ECO_LAYOUT)/eco_1_patch.odb) ECO_SDC=$(abspath flow/yasp_func.sdc) ECO_OUTPUT=$(abspath $@),eco_2_setup,4,slow)

$(ECO_LAYOUT)/eco_3_hold_func.inputs: $(ECO_LAYOUT)/eco_2_setup.odb FORCE
	$(call eco_stamp,$< $(ECO_REPAIR_INPUTS) flow/yasp_func.sdc)

$(ECO_LAYOUT)/eco_3_hold_func.odb: $(ECO_LAYOUT)/eco_3_hold_func.inputs
	$(call eco_step,flow/eco_repair.tcl,ECO_MODE=func ECO_REPAIR=hold ECO_HOLD_MARGIN=0.1 \
	  ECO_INPUT=$(abspath $(ECO_LAYOUT)/eco_2_setup.odb) ECO_SDC=$(abspath flow/yasp_func.sdc) ECO_OUTPUT=$(abspath $@),eco_3_hold_func,4,fast)

$(ECO_LAYOUT)/eco_4_hold_shift.inputs: $(ECO_LAYOUT)/eco_3_hold_func.odb FORCE
	$(call eco_stamp,$< $(ECO_REPAIR_INPUTS) flow/yasp_shift.sdc)

$(ECO_LAYOUT)/eco_4_hold_shift.odb: $(ECO_LAYOUT)/eco_4_hold_shift.inputs
	$(call eco_step,flow/eco_repair.tcl,ECO_MODE=shift ECO_REPAIR=hold ECO_HOLD_MARGIN=0.1 \
	  ECO_INPUT=$(abspath $(ECO_LAYOUT)/eco_3_hold_func.odb) ECO_SDC=$(abspath flow/yasp_shift.sdc) ECO_OUTPUT=$(abspath $@),eco_4_hold_shift,4,fast)

$(ECO_LAYOUT)/eco_5_route.inputs: $(ECO_LAYOUT)/eco_4_hold_shift.odb FORCE
	$(call eco_stamp,$< flow/eco_route.tcl flow/eco_load.tcl flow/yasp_func.sdc)

$(ECO_LAYOUT)/eco_5_route.odb: $(ECO_LAYOUT)/eco_5_route.inputs
	@mkdir -p $(ECO_LAYOUT)/reports
	$(call eco_step,flow/eco_route.tcl,ECO_INPUT=$(abspath $(ECO_LAYOUT)/eco_4_hold_shift.odb) \
	  ECO_SDC=$(abspath flow/yasp_func.sdc) ECO_REPORTS=$(abspath $(ECO_LAYOUT)/reports) \
	  ECO_DROPPED_FILLERS=$(abspath $(ECO_LAYOUT)/fillers_dropped.txt) ECO_OUTPUT=$(abspath $@),eco_5_route,8)

# The routed ECO stands in as the flow's fill stage of its own variant, whose
# final report writes the database, DEF, netlist and SPEF.
$(ECO_RESULTS)/6_final.inputs: $(ECO_LAYOUT)/eco_5_route.odb FORCE
	$(call eco_stamp,$< $(LAYOUT_RESULTS)/6_final.sdc)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.inputs
	cp $(ECO_LAYOUT)/eco_5_route.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) NUM_CORES=4 do-6_report > /dev/null
	@test -f $@ || { echo "the final report wrote no $@"; exit 1; }

$(ECO_RESULTS)/6_final.gds.inputs: $(ECO_RESULTS)/6_final.def FORCE
	$(call eco_stamp,$< $(FLOW_HOME)/util/def2stream.py)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds.inputs
	$(ECO_MAKE) do-gds > $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/6_merge.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/6_merge.log; exit 1; }

$(ECO_RESULTS)/6_final_fill.gds.inputs: $(ECO_RESULTS)/6_final.gds FORCE
	$(call eco_stamp,$(ECO_RESULTS)/6_final.gds.inputs $(LAYOUT_FILL_SCRIPT))

$(ECO_RESULTS)/6_final_fill.gds: $(ECO_RESULTS)/6_final_fill.gds.inputs
	rm -f $@
	KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(LAYOUT_FILL_SCRIPT) \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$@.partial > $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/7_seal_fill.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(ECO_VARIANT)/7_seal_fill.log; exit 1; }
	mv $@.partial $@
