include = "signoff/yasp_chip_eco1.limits.toml"
design = "design_eco1.json"

# ECOs scan_done and set_free on release 1.1: the patched RTL, its synthesized netlist and the layout of both
[files]
synth = "build/eco/scan_done/synth/yasp_chip.v"
def = "build/flow/results/ihp-sg13g2/yasp_chip/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/yasp_chip/eco1/6_final_fill.gds"

# Release 1.1's routed layout is the start. The ECO adds its cones, three
# flops, repair buffers and fill where cells gave way, and nothing else may
# move. The except list is generated: scripts/eco_frozen_except.py writes
# it from the ECO's change list (the dead gates removed and the new flops).
[frozen]
start = "build/flow/results/ihp-sg13g2/yasp_chip/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_070762_",
  "_070763_",
  "_070764_",
  "_070765_",
  "_070766_",
  "_070767_",
  "_070771_",
  "_070773_",
  "_070774_",
  "_070775_",
  "_070776_",
  "_070777_",
  "_070778_",
  "_070779_",
  "_070780_",
  "_070781_",
  "_071919_",
  "_071920_",
  "_071921_",
  "_071922_",
  "_071923_",
  "_071924_",
  "_071925_",
  "_071926_",
  "_071927_",
  "_071928_",
  "_071929_",
  "_071930_",
  "_071931_",
  "_071932_",
  "_071933_",
  "_071934_",
  "_071935_",
  "_071936_",
  "_071937_",
  "_071938_",
  "_071939_",
  "_071940_",
  "_071941_",
  "_071942_",
  "_071943_",
  "_071944_",
  "_071945_",
  "_071946_",
  "_071947_",
  "_071948_",
  "_071949_",
  "_071950_",
  "_071951_",
  "_071952_",
  "_071953_",
  "_071954_",
  "_071955_",
  "_071956_",
  "_071957_",
  "_071958_",
  "_071959_",
  "_071960_",
  "_071961_",
  "_071962_",
  "_071963_",
  "_071964_",
  "_071966_",
  "_071967_",
  "_071968_",
  "_071969_",
  "_071970_",
  "_071971_",
  "_071972_",
  "_071973_",
  "_071976_",
  "_071979_",
  "_071983_",
  "_071986_",
  "_071987_",
  "_071989_",
  "_071992_",
  "_071995_",
  "_072000_",
  "_072001_",
  "_072004_",
  "_072006_",
  "_072009_",
  "_072011_",
  "_072012_",
  "_072015_",
  "_072018_",
  "_072021_",
  "_072024_",
  "_072025_",
  "_072026_",
  "_072027_",
  "_072030_",
  "_072033_",
  "_072041_",
  "_072042_",
  "_072043_",
  "_072045_",
  "_072046_",
  "_072047_",
  "_072048_",
  "_072049_",
  "_072050_",
  "_072051_",
  "_072052_",
  "_072053_",
  "_072054_",
  "_072055_",
  "_072056_",
  "_072057_",
  "_072058_",
  "_072060_",
  "_072061_",
  "_072062_",
  "_072067_",
  "_072068_",
  "_072069_",
  "_072070_",
  "_072071_",
  "_072072_",
  "_074347_",
  "_074348_",
  "_074454_",
  "_074455_",
  "_074456_",
  "rebuffer11094",
  "rebuffer12308",
  "rebuffer14692",
  "u_core.u_regs.irq_en_q[4]$_DFFE_PN0P_",
  "u_core.u_regs.irq_status_q[4]$_DFF_PN0_",
  "u_core.u_regs.scan_running_q$_DFF_PN0_",
]
reason = "the dead gates of the eight replaced cones are removed, and the three new flops join the core clock tree"

# Bounds from the cone report (runs/eco_02_set_free.rst), which the cones
# step writes before any layout step runs: the patch copies 405 gates and adds 3
# flops, and each new cell may bring one repair buffer; 128 cells of the
# layout feed only the eight changed pins; the patch touches 644 nets, and
# the router may move as many again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 816

[[goal]]
figure = "cells_removed"
max = 128

[[goal]]
figure = "nets_rerouted"
max = 1288

[[mode]]
name = "func"
sdc = ["flow/yasp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/yasp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the kit's cells and its pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The output pads drive the 10 pF board load, beyond their Liberty limit but inside their tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF on each output, within the range of the pad's delay tables"

# scan ports in shift, and the outputs that the specification gives no budget
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 12.0]

# scan, stitched in the layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches four chains between scan_in and scan_out; the RTL ties scan_out low"

# clock domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset reaches only the reset synchronizers, directly and through the soft link resets"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode hands rst_n straight to the flops, and the tester holds it high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.link_reset_a_q", "u_core.u_regs.link_reset_b_q", "u_core.u_regs.link_reset_pos_q"]
reason = "a soft link reset asserts the link's reset at once and is released through the link's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_*.wr_gray_q", "u_core.u_fifo_*.rd_gray_q"]
reason = "FIFO pointers, Gray-coded, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_*.storage_q*"]
reason = "a FIFO entry is read only after the synchronized write pointer shows it written, and is not written again until the synchronized read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_rx_*.error_gray_q", "u_core.u_pos_rx.error_gray_q"]
reason = "error counts, Gray-coded, which move at most once per link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_toggle_q", "u_core.u_spi.write_toggle_q"]
reason = "SPI request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_address_q", "u_core.u_spi.write_address_q", "u_core.u_spi.write_data_q"]
reason = "request words, held from the toggle until the next request and taken by the core on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_sync_cs_n.meta_q"]
reason = "chip select, seen by the core to arm the decoder after reset"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "chip select high resets the SPI shift logic asynchronously, and SCK is idle for at least 50 ns after chip select falls"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_word_q"]
reason = "the read word is loaded within about ten core cycles of the address byte and is shifted out from the fourth byte, over seven SCK periods later"

[[crossing]]
scheme = "static"
from = ["u_core.u_spi.armed_q"]
reason = "set once after reset while chip select is high and SCK idle, then constant"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync_core.sync_q"]
reason = "the synchronized core reset also resets the SPI logic, which needs no release of its own because SCK is idle for 100 ns after rst_n rises"

