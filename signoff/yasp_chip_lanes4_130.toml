include = "signoff/yasp_chip_lanes4_130.limits.toml"
design = "design_lanes4_130.json"

# 130 MHz grade of the four-lane derivative: the derivative's sources with the
# grade's own patches applied last (derivative/lanes4_130), the core clock at
# 7.692 ns, its own synthesis and its own layout
[files]
synth = "build/lanes4_130/synth/yasp_chip.v"
def = "build/flow/results/ihp-sg13g2/yasp_chip/lanes4_130/6_final.def"
gds = "build/flow/results/ihp-sg13g2/yasp_chip/lanes4_130/6_final_fill.gds"

[[mode]]
name = "func"
sdc = ["build/lanes4_130/src/flow/yasp_func.sdc"]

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

# 30 % of the 7.692 ns period (2.3076 ns), as the functional SDC sets it
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.307]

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

# Each accumulator of the phase generator and the lanes takes its own registered
# copy of the first-point flag. The copies are equal to the tag line's last stage
# from reset on, and the sign-off's reading of the RTL joins them into one
# register, so the copies are listed and what they feed rests on the random
# runs. make lanes4_130-equiv proves the synthesized netlist against the RTL
# with the copies kept.
[[retimed]]
registers = ["u_core.u_fit.sum_first_copy*"]
reason = "registered copies of the first-point flag, one for each accumulator, that the RTL reading joins into one register; make lanes4_130-equiv proves the synthesized netlist equal to the RTL"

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


# The grade's outline, from 53 % of its netlist at the RTL freeze (988,768 um2
# of cells, 163,209 um2 of scan twins, 759,849 um2 of SRAMs): a core of
# 1,905.12 um square in a die of 2,631 um square (runs/lanes4_130_rtl_freeze.rst).
# The locked limits have no die goal of the grade, so it stands here.
[[goal]]
figure = "die_area_um2"
max = 6922161
