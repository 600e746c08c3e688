# Power grid

# supply connections: cells, SRAMs and the pad ring's buses
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the pads through a ring on the two top layers. The
# stripes stand 37.8 um apart (10 rows) on both top layers. At 75.6 um the
# placed chip dropped 1.7 % on VDD and 2.0 % on VSS (63 mW at a toggle rate
# of 0.1, no clock tree yet), too close to the 3 % allowed, and at 37.8 um
# it dropped 1.2 %. The pitch also gives every Metal5 strap over an SRAM a
# TopMetal1 stripe of its net every 37.8 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 37.8 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid. The supply pins are upright Metal4 bars: VSS! over the whole
# height, VDD! over the 39 um next to the pin edge and VDDARRAY! over the
# rest. Straps on Metal5 every 10 um, alternating VDD and VSS, cross every
# bar and reach the short VDD! bars at the pin edge in either orientation
# (VDD straps at 5, 25 ... 185 um from the lower edge). TopMetal1 then
# joins them to the core grid.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_pg_pins -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 5.0 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
