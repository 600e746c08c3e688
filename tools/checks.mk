# Four-state check of the control outputs after reset, in Poppy

XPROP_DIR ?= build/checks/xprop
XPROP_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
XPROP_ARGS ?=
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-xprop

# The RTL and then the synthesized netlist as it stands, both from X. The
# netlist is not a prerequisite, so that the check never starts a synthesis,
# and a missing one fails. The kit's cell models run without their specify
# blocks. Only exit 0 with a PASS line passes.
check-xprop:
	@mkdir -p $(XPROP_DIR)
	@set -u; \
	run() { \
	  status=0; timeout 900 poppy sim $(XPROP_MODELS) "$$@" tests/xprop_tb.sv --top xprop_tb --seed 1 --threads 4 \
	    $(XPROP_ARGS) > $(XPROP_DIR)/$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL):' $(XPROP_DIR)/$$name.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$${verdict%%:*}" != PASS ]; then \
	    echo "$${verdict:-FAIL: unknown outputs: Poppy ended with exit $$status and no verdict} ($$name)"; \
	    echo "see $(XPROP_DIR)/$$name.log"; exit 1; \
	  fi; \
	  echo "$$verdict ($$name)"; \
	}; \
	name=rtl; run $(XPROP_RTL); \
	[ -r $(XPROP_NETLIST) ] || { echo "FAIL: unknown outputs: no netlist $(XPROP_NETLIST)"; exit 1; }; \
	name=netlist; run -nospecify $(XPROP_NETLIST)
