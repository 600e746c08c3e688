# Database, libraries and constraints of one ECO step

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill and decap cells, which the ECO takes out and puts back
proc eco_is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_fill_*} $master] || [string match {sg13g2_decap_*} $master]}]
}

proc eco_write {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
  puts "ECO step written to $odb"
}
