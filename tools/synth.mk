# Synthesis with gatesyn

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/yasp_chip.v

# Left empty, the RTL's own lane count holds. A value overrides the top-level parameter in synthesis and in
# the equivalence reference alike.
FIT_LANES ?=
LANES_OVERRIDE = $(if $(FIT_LANES),-G FIT_LANES=$(FIT_LANES))

RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' rtl/files.f)
SYNTH_INPUTS = rtl/files.f $(RTL_FILES) tools/synth.tcl flow/yasp_func.sdc

# Each build folder keeps a stamp of its inputs' content, the lane count and the tool's version. The stamp is
# rewritten only when that changes, so a touched but unchanged file rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@gatesyn --version > $@.new
	@echo "FIT_LANES $(1)" >> $@.new
	@sha256sum $(SYNTH_INPUTS) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Cells by kind. Logic holds registers and clock gates too. Signal pads count as buffers, as the size check
# counts them.
define cell_summary
	@awk '$$NF ~ /^(sg13g2_|RM_)/ { cells = $$1; name = $$NF; \
	      if (name ~ /^RM_/) macros += cells; \
	      else if (name ~ /IOPad(Vdd|Vss|IOVdd|IOVss)$$/) supplies += cells; \
	      else if (name ~ /IOPad/) pads += cells; \
	      else if (name ~ /^sg13g2_(buf|dlygate)/) buffers += cells; \
	      else if (name ~ /^sg13g2_tie/) ties += cells; \
	      else { logic += cells; if (name ~ /^sg13g2_(s?df|dl)/) registers += cells; if (name ~ /gcp/) gates += cells } } \
	    END { printf "logic %d\nregisters %d\nclock_gates %d\nbuffers %d\nties %d\nsignal_pads %d\nsupply_pads %d\nmacros %d\n", \
	          logic, registers, gates, buffers, ties, pads, supplies, macros }' $(1)/cells.rpt > $(1)/cell_summary.txt
	@cat $(1)/cell_summary.txt
endef

.PHONY: FORCE synth-netlist check-lanes synth-clean

FORCE:

synth: synth-netlist
synth-netlist: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(FIT_LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(FIT_LANES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	$(call cell_summary,$(SYNTH_DIR))

# The same RTL with the lane count set by the top-level parameter, for the size comparison:
# make synth-lanes2, make synth-lanes4.
.PRECIOUS: build/synth/lanes%/inputs.sha256 build/synth/lanes%/yasp_chip.v

synth-lanes%: build/synth/lanes%/yasp_chip.v ;

build/synth/lanes%/inputs.sha256: FORCE
	$(call content_stamp,$*)

build/synth/lanes%/yasp_chip.v: build/synth/lanes%/inputs.sha256
	@rm -f $@
	gatesyn tools/synth.tcl $(@D) $* > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
	$(call cell_summary,$(@D))

# A fit-lane count other than 2 or 4 must stop elaboration in the simulator and in synthesis. Four lanes are
# elaborated first as the control, so that a refusal for a missing file or a broken tool can't pass.
CHECK_LANES ?= 3
LANES_CHECK_DIR := build/synth/lanes-check
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
KIT_LIBS = --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lib $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	--lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	--lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

check-lanes:
	@mkdir -p $(LANES_CHECK_DIR)
	@set -u; \
	elaborate() { \
	  log=$(LANES_CHECK_DIR)/$$1_$$2.log; \
	  if [ $$1 = simulator ]; then \
	    timeout 300 verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module yasp_chip \
	      -GFIT_LANES=$$2 $(KIT_MODELS) $(RTL_FILES) > $$log 2>&1; \
	  else \
	    timeout 300 gatesyn elab --top yasp_chip -G FIT_LANES=$$2 $(KIT_LIBS) \
	      -o $(LANES_CHECK_DIR)/elab_$$2.v $(RTL_FILES) > $$log 2>&1; \
	  fi; \
	}; \
	for tool in simulator synthesis; do \
	  elaborate $$tool 4; status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    echo "FAIL: $$tool does not elaborate the control, FIT_LANES = 4 (exit $$status):"; \
	    tail -n 5 $(LANES_CHECK_DIR)/$${tool}_4.log; exit 1; \
	  fi; \
	  elaborate $$tool $(CHECK_LANES); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "FAIL: FIT_LANES = $(CHECK_LANES) elaborated in $$tool"; exit 1; \
	  elif [ $$status -ne 1 ]; then \
	    echo "FAIL: $$tool ended with exit $$status on FIT_LANES = $(CHECK_LANES), not a refusal:"; \
	    tail -n 5 $(LANES_CHECK_DIR)/$${tool}_$(CHECK_LANES).log; exit 1; \
	  fi; \
	  echo "$$tool refuses FIT_LANES = $(CHECK_LANES):"; \
	  grep -m 1 -i error $(LANES_CHECK_DIR)/$${tool}_$(CHECK_LANES).log; \
	done

synth-clean:
	rm -rf $(SYNTH_DIR)
