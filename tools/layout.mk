# Layout with the stock flow scripts on laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_NETLIST ?= build/synth/yasp_chip.v
LAYOUT_SDC ?= flow/yasp_flow.sdc
LAYOUT_VARIANT ?= base
LAYOUT_WORK := $(abspath build/flow)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)
LAYPNR := $(shell command -v laypnr)

# The netlist and SDC are copied in as the flow's synthesis results, and make
# is told (-o) that they are up to date, so that it never reruns synthesis.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# laypnr's databases are its own, so every stage that other tools read is
# also written as DEF (to $(2) when given)
define layout_def
	ODB_FILE=$(LAYOUT_RESULTS)/$(1).odb DEF_FILE=$(or $(2),$(LAYOUT_RESULTS)/$(1).def) \
	  $(LAYPNR) -no_init -threads $(or $(NUM_CORES),4) -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

# A stage is run again when the content of its inputs changes. A digest of
# each stage's own scripts is kept beside the results, and a stage whose
# digest differs is removed with every later one. Make's dates then only
# fill in the stages that are missing. The netlist and SDC copies are made
# again at once, since make has already judged them by the time they would
# be removed.
LAYOUT_INPUTS_floorplan = $(LAYOUT_CONFIG) $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/pad_ring.tcl \
  flow/scan_swap.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/macro_place.tcl flow/pdn.tcl
LAYOUT_INPUTS_place = flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/lane_regions.tcl flow/lane_regions_remove.tcl
LAYOUT_INPUTS_cts = flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clock.tcl flow/link_clocks.tcl flow/capture_data.tcl \
  flow/scan_run_ends.tcl
LAYOUT_INPUTS_grt = flow/pre_global_route.tcl flow/clock_balance.tcl flow/shift_clock_legs.tcl flow/post_global_route.tcl \
  flow/capture_data.tcl
LAYOUT_INPUTS_route = flow/post_detail_route.tcl flow/routed_repair.tcl flow/corners.tcl flow/bond_straps.tcl flow/clock_balance_routed.tcl
LAYOUT_INPUTS_fill = $(LAYOUT_FILL_SCRIPT)

layout-inputs:
	@mkdir -p $(LAYOUT_RESULTS); stale=; \
	stage() { \
	  name=$$1; prefixes=$$2; shift 2; \
	  for file in "$$@"; do [ -f "$$file" ] || { echo "layout input $$file is missing"; exit 1; }; done; \
	  digest=$$(cat "$$@" | sha256sum | cut -c1-16); \
	  if [ -z "$$stale" ] && [ "$$digest" != "$$(cat $(LAYOUT_RESULTS)/.inputs_$$name 2>/dev/null)" ]; then \
	    stale=$$name; echo "layout inputs changed at stage $$name, which is run again with every later stage"; \
	  fi; \
	  if [ -n "$$stale" ]; then \
	    for prefix in $$prefixes; do rm -f $(LAYOUT_RESULTS)/$$prefix*; done; \
	  fi; \
	  echo $$digest > $(LAYOUT_RESULTS)/.inputs_$$name; \
	}; \
	stage floorplan "1_synth 2_" $(LAYOUT_INPUTS_floorplan); \
	if [ "$$stale" = floorplan ]; then \
	  cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	fi; \
	stage place "3_" $(LAYOUT_INPUTS_place); \
	stage cts "4_" $(LAYOUT_INPUTS_cts); \
	stage grt "5_1_ route.guide" $(LAYOUT_INPUTS_grt); \
	stage route "5_2_ 5_3_ 5_route 6_" $(LAYOUT_INPUTS_route); \
	stage fill "6_final_fill" $(LAYOUT_INPUTS_fill)

.PHONY: layout-inputs layout-netlist layout-floorplan layout-place layout-timing layout-clocks layout-check layout-picture layout-routed-picture layout-cts layout-grt layout-route layout-gds layout-seal-fill layout-clean

layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

# With -o, make also ignores a newer netlist or SDC further down, so the
# database built from them is removed along with a copy whose content
# changed. A newer file with the same content, as in a fresh checkout, only
# touches the copy.
define layout_copy
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else rm -f $(LAYOUT_RESULTS)/1_synth.odb; cp $< $@; fi
endef

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) | layout-inputs
	$(layout_copy)

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) | layout-inputs
	$(layout_copy)

layout-floorplan: layout-netlist
	$(LAYOUT_MAKE) floorplan
	$(call layout_def,2_floorplan)

layout-place: layout-netlist
	$(LAYOUT_MAKE) place
	$(call layout_def,3_place)

# checks and reports on the placed chip
layout-timing:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing > /dev/null
	@echo "written $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)/placed_timing.rpt"

layout-check:
	DEF_FILE=$(LAYOUT_RESULTS)/3_place.def CONFIG=$(LAYOUT_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

layout-picture:
	DEF_FILE=$(LAYOUT_RESULTS)/3_place.def IMAGE_FILE=doc/img/placement.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/save_picture.tcl

layout-routed-picture:
	DEF_FILE=$(LAYOUT_RESULTS)/6_final.def IMAGE_FILE=doc/img/layout.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl

layout-cts: layout-place
	$(LAYOUT_MAKE) cts
	$(call layout_def,4_cts)

layout-grt: layout-cts
	$(LAYOUT_MAKE) grt
	$(call layout_def,5_1_grt)

layout-route: layout-grt
	$(LAYOUT_MAKE) route
	$(call layout_def,5_route)

# The stock finish step merges the GDS again on every run, because its merge
# depends on a phony check, and KLayout writes the time into each GDS. So
# finish leaves the merged GDS alone (-o), and from the final DEF on a step
# runs only when the content of its inputs changes. The DEF replaces the old
# one only when it differs, and the merge and the seal ring and fill keep a
# stamp of their inputs beside their output.
LAYOUT_FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
LAYOUT_MERGED := $(LAYOUT_RESULTS)/6_final.gds

layout-gds: layout-route
	$(LAYOUT_MAKE) -o $(LAYOUT_MERGED) finish
	$(call layout_def,6_final,$(LAYOUT_FINAL_DEF).new)
	if cmp -s $(LAYOUT_FINAL_DEF).new $(LAYOUT_FINAL_DEF); then rm -f $(LAYOUT_FINAL_DEF).new; \
	  else mv -f $(LAYOUT_FINAL_DEF).new $(LAYOUT_FINAL_DEF); fi
	$(MAKE) --no-print-directory layout-seal-fill

# A stamp holds the tool's version ($(1)) and the digests of the input files
# ($(2)), and is rewritten only when they change. Its lines also run under
# make -n, so that a dry run reads the same stamps as a real one. A stamp
# missing beside its output, as in a layout built before the stamps were
# kept, takes the output's date, so that the output is kept.
define layout_stamp
	+@{ $(1) && for file in $(2); do sha256sum < $$file || exit 1; done; } > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; \
	  elif [ ! -f $@ ] && [ -f $(@:.inputs=) ]; then mv -f $@.new $@; touch -r $(@:.inputs=) $@; \
	  else mv -f $@.new $@; fi
endef

$(LAYOUT_MERGED).inputs: $(LAYOUT_FINAL_DEF) FORCE | layout-inputs
	$(call layout_stamp,klayout -v,$(LAYOUT_FINAL_DEF) $(FLOW_HOME)/util/def2stream.py)

$(LAYOUT_MERGED): $(LAYOUT_MERGED).inputs
	$(LAYOUT_MAKE) $@

# seal ring and density fill, added to the final GDS by KLayout with the kit's
# device library
LAYOUT_GDS := $(LAYOUT_RESULTS)/6_final_fill.gds
LAYOUT_FILL_SCRIPT ?= scripts/seal_and_fill.py
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

layout-seal-fill: $(LAYOUT_GDS)

# The merge's stamp counts too, so that a dry run sees a merge to come.
$(LAYOUT_GDS).inputs: $(LAYOUT_MERGED) FORCE | layout-inputs
	$(call layout_stamp,klayout -v,$(LAYOUT_MERGED).inputs $(LAYOUT_MERGED) $(LAYOUT_FILL_SCRIPT))

$(LAYOUT_GDS): $(LAYOUT_GDS).inputs
	rm -f $@
	KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(LAYOUT_FILL_SCRIPT) \
	  -rd input=$(LAYOUT_MERGED) -rd output=$@.partial > $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)/7_seal_fill.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)/7_seal_fill.log; exit 1; }
	mv $@.partial $@

layout-clean:
	rm -rf $(LAYOUT_WORK)/results/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT) \
	  $(LAYOUT_WORK)/logs/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT) \
	  $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT) \
	  $(LAYOUT_WORK)/objects/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)

# clock arrivals and slack per clock of one stage, at each corner alone
REPORT_STAGE ?= 4_cts
layout-clocks:
	for corner in slow fast; do \
	  $(LAYOUT_MAKE) run CORNERS=$$corner REPORT_ODB=$(REPORT_STAGE).odb \
	    RUN_SCRIPT=$(abspath flow/clock_arrivals.tcl) RUN_LOG_NAME_STEM=clocks_$(REPORT_STAGE)_$$corner > /dev/null || exit 1; \
	  cat $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(LAYOUT_VARIANT)/clocks_$(REPORT_STAGE)_$$corner.rpt; \
	done
