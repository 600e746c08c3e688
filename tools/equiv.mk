# Equivalence of the netlists with the RTL, by eqcheck

EQ_DIR := build/eqcheck
EQ_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_PAD_LIBERTY = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
PLACED_ODB = $(LAYOUT_RESULTS)/3_place.odb

.PHONY: equiv equiv-synth equiv-placed equiv-clean

equiv: equiv-synth

# The reference is the RTL as word-level cells at the netlist's lane count.
$(EQ_DIR)/reference/ref.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top yasp_chip $(LANES_OVERRIDE) $(KIT_LIBS) --findings $(@D)/findings.txt \
	  -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }

# eqcheck refuses paths through a link and inputs in its working folder, so each check runs in the build
# folder's real path with its inputs one folder below. It also takes cells marked as pads for boxes, which would
# stop scan_en = 0 at its pad, so the job reads a copy of the pad Liberty without that mark. The arguments are
# the check's name, its golden (the reference, or a netlist), the netlist, the constants, and sed commands that
# turn the reference's job into the one wanted, and the synthesis stages given as hints when they are not the chip's.
define eqcheck_run
	@set -e; \
	work=$$(realpath build)/eqcheck/$(1); \
	rm -rf $$work; mkdir -p $$work/in $$work/net $$work/lib; \
	cp $(2) $$work/in/ref.v; \
	if [ -f $(2).boxes ]; then cp $(2).boxes $$work/in/; fi; \
	cp -r $(or $(6),$(SYNTH_DIR)/stages) $$work/in/stages; \
	cp $(3) $$work/net/yasp_chip.v; \
	sed -e '/^ *pad_cell : true;/d' $(EQ_PAD_LIBERTY) > $$work/lib/sg13g2_io_logic.lib; \
	grep -q 'cell (sg13g2_IOPadIn)' $$work/lib/sg13g2_io_logic.lib; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(lib)',)'$$work/lib/sg13g2_io_logic.lib'|" \
	  -e "s|@CONSTANTS@|$(4)|" $(5) tools/eqcheck_job.yaml > $$work/job.yaml; \
	cd $$work; \
	status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || tail -n 5 run.log; \
	if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status on $(1)"; exit 1; fi
endef

equiv-synth: $(SYNTH_NETLIST) $(EQ_DIR)/reference/ref.v
	$(call eqcheck_run,synth,$(EQ_DIR)/reference/ref.v,$(SYNTH_NETLIST),,)

# The placed netlist, written from the layout database after the layout's own make has brought it up to date.
# scan_out becomes a plain wire, and the bond pads, which are drawn cells with no logic, are left out.
SCAN_OUT_AS_WIRE = perl -0pe 's/^(module yasp_chip\b[^;]*?),\s*scan_out\s*\)/$$1)/m \
	or s/^(module yasp_chip\b[^;]*?)\bscan_out\s*,\s*/$$1/m; \
	s/^(\s*)output\s+\[3:0\]\s+scan_out\s*;/$$1wire [3:0] scan_out;/m; s/^\s*bondpad_70x70\s[^;]*;\n//mg'

$(EQ_DIR)/placed_netlist/yasp_chip.v: layout-place
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(PLACED_ODB) $(@D)/written.v > $(@D)/write.tcl
	laypnr -no_init -threads 4 -exit $(@D)/write.tcl > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }
	$(SCAN_OUT_AS_WIRE) $(@D)/written.v > $@
	@grep -q 'wire \[3:0\] scan_out;' $@ || { echo "FAIL: no scan_out port in the placed netlist"; rm -f $@; exit 1; }

# The placed netlist is proved against the synthesized one, with scan_en held at 0 and scan_out taken off both,
# and that one against the RTL: a direct proof against the RTL found no relation between the registers once
# repair had rebuilt the logic. The layout must have placed exactly the netlist that equiv-synth proves.
$(EQ_DIR)/placed_golden/yasp_chip.v: $(SYNTH_NETLIST) layout-place
	@mkdir -p $(@D)
	@cmp -s $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || { echo "FAIL: the layout placed another netlist than $(SYNTH_NETLIST)"; exit 1; }
	$(SCAN_OUT_AS_WIRE) $(SYNTH_NETLIST) > $@

NETLIST_GOLDEN_JOB = -e '/^golden_x:/d' -e '/^coarse_cells:/d' -e '/^hints:/d' -e "s|, 'in/ref.v.boxes'||"

equiv-placed: equiv-synth $(EQ_DIR)/placed_netlist/yasp_chip.v $(EQ_DIR)/placed_golden/yasp_chip.v
	$(call eqcheck_run,placed,$(EQ_DIR)/placed_golden/yasp_chip.v,$(EQ_DIR)/placed_netlist/yasp_chip.v,scan_en: 0,$(NETLIST_GOLDEN_JOB))

equiv-clean:
	rm -rf $(EQ_DIR)
