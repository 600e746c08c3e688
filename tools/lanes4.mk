# Four-lane derivative yasp_chip_lanes4: release 1.2's sources (the copy of eco/scan_done) with the derivative's
# own patches, synthesized with the frozen synthesis script and laid out as flow variant lanes4

LANES4_ROOT := build/lanes4
LANES4_SRC := $(LANES4_ROOT)/src
LANES4_PATCHES := derivative/lanes4/rtl.patch
LANES4_SYNTH_DIR := $(LANES4_ROOT)/synth
LANES4_SYNTH_NETLIST := $(LANES4_SYNTH_DIR)/yasp_chip.v
LANES4_RTL_FILES = $(addprefix $(LANES4_SRC)/,$(RTL_FILES))
LANES4_CONFIG := flow/config_lanes4.mk
LANES4_VARIANT := lanes4
LANES4_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/yasp_chip/$(LANES4_VARIANT)
LANES4_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/yasp_chip/$(LANES4_VARIANT)

.PHONY: lanes4-sources lanes4-synth lanes4-floorplan lanes4-place lanes4-cts lanes4-grt lanes4-route lanes4-gds \
  lanes4-timing lanes4-check lanes4-clean

lanes4-sources: $(LANES4_SRC)/patched.sha256
lanes4-synth: $(LANES4_SYNTH_NETLIST)

# The copy is made again only when the ECO's patched copy or the derivative's patches change in content. Stamps are
# written under a name of their own process, so that builds of several variants can run side by side.
$(LANES4_ROOT)/sources.sha256: $(ECO_SRC)/patched.sha256 FORCE
	$(call derived_stamp,$(ECO_SRC)/patched.sha256,$(LANES4_PATCHES))

# A derived copy: $(call derived_sources,PARENT_SOURCES,PATCHES[,FILES]) as the recipe of COPY/patched.sha256,
# which replaces COPY by the parent's copy and the repository's FILES at their paths, with the patches applied
# in order, and lists its files' digests.
define derived_sources
	rm -rf $(@D)
	cp -r $(1) $(@D)
	rm -f $(@D)/patched.sha256
	$(foreach file,$(3),mkdir -p $(dir $(@D)/$(file)) && cp $(file) $(@D)/$(file);)
	for patch in $(2); do patch -p1 -N -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	cd $(@D) && find . -type f | LC_ALL=C sort | xargs sha256sum > patched.sha256.new && mv patched.sha256.new patched.sha256
endef

# The stamp of a derived copy's inputs: $(call derived_stamp,PARENT_STAMP,PATCHES AND FILES), rewritten only on
# a change
define derived_stamp
	@mkdir -p $(@D)
	@for file in $(2); do [ -f $$file ] || { echo "input $$file of $(@D) is missing"; exit 1; }; done
	@new=$@.$$$$; { cat $(1); sha256sum $(2); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# Synthesis of a derived copy: $(call derived_synth_stamp,COPY) for SYNTH_DIR/inputs.sha256, and
# $(call derived_synth,COPY) for SYNTH_DIR/yasp_chip.v. gatesyn runs in the copy, so that the script reads the
# copy's rtl/files.f and SDC. Only the RTL and the SDC count.
define derived_synth_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { gatesyn --version; sha256sum tools/synth.tcl; grep -E ' \./(rtl|flow)/' $(1)/patched.sha256; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

define derived_synth
	@rm -f $@
	cd $(1) && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(CURDIR)/$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	$(call cell_summary,$(@D))
endef

$(LANES4_SRC)/patched.sha256: $(LANES4_ROOT)/sources.sha256
	$(call derived_sources,$(ECO_SRC),$(LANES4_PATCHES))

$(LANES4_SYNTH_DIR)/inputs.sha256: $(LANES4_SRC)/patched.sha256 tools/synth.tcl
	$(call derived_synth_stamp,$(LANES4_SRC))

$(LANES4_SYNTH_NETLIST): $(LANES4_SYNTH_DIR)/inputs.sha256
	$(call derived_synth,$(LANES4_SRC))

# The layout: the chip's flow with the derivative's configuration, in a make of its own, so that the layout
# rules of tools/layout.mk serve it with their content stamps.
LANES4_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(LANES4_VARIANT) LAYOUT_CONFIG=$(LANES4_CONFIG) \
  LAYOUT_NETLIST=$(LANES4_SYNTH_NETLIST) NUM_CORES=$(LANES4_THREADS)
# the placer's result depends on the thread count, so it is fixed
LANES4_THREADS := 4

lanes4-floorplan: lanes4-synth
	$(LANES4_LAYOUT) layout-floorplan
lanes4-place: lanes4-synth
	$(LANES4_LAYOUT) layout-place
lanes4-cts: lanes4-synth
	$(LANES4_LAYOUT) layout-cts
lanes4-grt: lanes4-synth
	$(LANES4_LAYOUT) layout-grt
lanes4-route: lanes4-synth
	$(LANES4_LAYOUT) layout-route
lanes4-gds: lanes4-synth
	$(LANES4_LAYOUT) layout-gds
lanes4-timing:
	$(LANES4_LAYOUT) layout-timing
# the floorplan check of the placed derivative, by the derivative's rules
lanes4-check:
	$(LANES4_LAYOUT) layout-check

lanes4-clean:
	rm -rf $(LANES4_ROOT)
	$(LANES4_LAYOUT) layout-clean
