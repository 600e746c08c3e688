# ECO scan_done on release 1.1: the patches of eco/scan_done applied to a copy of the sources, and the copy
# synthesized with the frozen synthesis script

ECO_NAME := scan_done
ECO_ROOT := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/model.patch eco/$(ECO_NAME)/bench.patch
ECO_COPIED := rtl model tb tests flow/yasp_func.sdc
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/yasp_chip.v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-clean

eco-sources: $(ECO_SRC)/patched.sha256
eco-synth: $(ECO_SYNTH_NETLIST)

# The copy is made again only when the sources or the patches change in content.
$(ECO_ROOT)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_PATCHES); do [ -f $$file ] || { echo "ECO patch $$file is missing"; exit 1; }; done
	@find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	@sha256sum $(ECO_PATCHES) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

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
