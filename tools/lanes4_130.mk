# 130 MHz grade yasp_chip_lanes4_130: the derivative's copy with the grade's own patches applied last,
# synthesized with the frozen synthesis script (which reads the copy's SDC, now at 7.692 ns) and laid out as
# flow variant lanes4_130

L130_ROOT := build/lanes4_130
L130_SRC := $(L130_ROOT)/src
# the sources (RTL and SDC) first, then the bench patch, which only adds runs
L130_PATCHES := derivative/lanes4_130/rtl.patch $(wildcard derivative/lanes4_130/bench.patch)
# the flow SDC joins the copy, so that the grade's patch sets its clock too
L130_COPIED := flow/yasp_flow.sdc
L130_SYNTH_DIR := $(L130_ROOT)/synth
L130_SYNTH_NETLIST := $(L130_SYNTH_DIR)/yasp_chip.v
L130_RTL_FILES = $(addprefix $(L130_SRC)/,$(RTL_FILES))
L130_CONFIG := flow/config_lanes4_130.mk
L130_VARIANT := lanes4_130
L130_SDC := $(L130_SRC)/flow/yasp_flow.sdc
L130_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/yasp_chip/$(L130_VARIANT)
L130_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(L130_VARIANT)

.PHONY: lanes4_130-sources lanes4_130-synth lanes4_130-equiv lanes4_130-floorplan lanes4_130-place lanes4_130-cts \
  lanes4_130-grt lanes4_130-route lanes4_130-gds lanes4_130-timing lanes4_130-check lanes4_130-clean

lanes4_130-sources: $(L130_SRC)/patched.sha256
lanes4_130-synth: $(L130_SYNTH_NETLIST)

$(L130_ROOT)/sources.sha256: $(LANES4_SRC)/patched.sha256 FORCE
	$(call derived_stamp,$(LANES4_SRC)/patched.sha256,$(L130_PATCHES) $(L130_COPIED))

$(L130_SRC)/patched.sha256: $(L130_ROOT)/sources.sha256
	$(call derived_sources,$(LANES4_SRC),$(L130_PATCHES),$(L130_COPIED))

$(L130_SYNTH_DIR)/inputs.sha256: $(L130_SRC)/patched.sha256 tools/synth.tcl
	$(call derived_synth_stamp,$(L130_SRC))

$(L130_SYNTH_NETLIST): $(L130_SYNTH_DIR)/inputs.sha256
	$(call derived_synth,$(L130_SRC))

# The grade's synthesized netlist against a reference written from the grade's RTL, with the grade's synthesis
# stages as hints, as equiv-synth does for the chip. The reference takes the RTL's own lane count.
L130_EQ_REFERENCE := build/eqcheck/lanes4_130_reference/ref.v

$(L130_EQ_REFERENCE): $(L130_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top yasp_chip $(KIT_LIBS) --findings $(@D)/findings.txt \
	  -o $@ $(L130_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }

# The own checks read the last PASS or FAIL line as the verdict.
lanes4_130-equiv: $(L130_SYNTH_NETLIST) $(L130_EQ_REFERENCE)
	$(call eqcheck_run,lanes4_130_synth,$(L130_EQ_REFERENCE),$(L130_SYNTH_NETLIST),,,$(L130_SYNTH_DIR)/stages)
	@echo "PASS: the grade's synthesized netlist is equivalent to its RTL (eqcheck exit 0)"

# The layout: the chip's flow with the grade's configuration and the flow SDC of the grade's copy. The placer's
# result depends on the thread count, so it is fixed.
L130_THREADS := 8
# the grade's own placement hooks join the digest of its place stage alone
L130_PLACE_INPUTS := flow/sram_read_registers.tcl flow/sram_read_registers_release.tcl flow/lane_registers_hold.tcl \
  flow/lane_registers_release.tcl
# and its setup ECO after detailed routing that of its route stage
L130_ROUTE_INPUTS := flow/post_detail_route_eco.tcl
L130_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(L130_VARIANT) LAYOUT_CONFIG=$(L130_CONFIG) \
  LAYOUT_NETLIST=$(L130_SYNTH_NETLIST) LAYOUT_SDC=$(L130_SDC) NUM_CORES=$(L130_THREADS) \
  LAYOUT_INPUTS_place="$(LAYOUT_INPUTS_place) $(L130_PLACE_INPUTS)" \
  LAYOUT_INPUTS_route="$(LAYOUT_INPUTS_route) $(L130_ROUTE_INPUTS)"

lanes4_130-floorplan lanes4_130-place lanes4_130-cts lanes4_130-grt lanes4_130-route lanes4_130-gds: lanes4_130-%: lanes4_130-synth
	$(L130_LAYOUT) layout-$*
lanes4_130-timing:
	$(L130_LAYOUT) layout-timing
# the floorplan check of the placed grade, by the grade's rules
lanes4_130-check:
	$(L130_LAYOUT) layout-check

lanes4_130-clean:
	rm -rf $(L130_ROOT)
	$(L130_LAYOUT) layout-clean
