# Placed-design checks of the CI flow: constraints that match nothing,
# unconstrained endpoints, macro legality and unconnected supplies.
# Run: DEF_FILE=... SDC_FILE=... FLOW_HOME=... openroad -no_init -exit scripts/check_placed.tcl

set failures 0

proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

foreach name {DEF_FILE SDC_FILE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "check_placed: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(DEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "check_placed: FAIL cannot read $file"
    exit 1
  }
}

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_def $::env(DEF_FILE)

# constraints that match nothing
sta::redirect_string_begin
set sdc_status [catch {read_sdc $::env(SDC_FILE)} sdc_error]
set sdc_text [sta::redirect_string_end]
if {$sdc_status} {
  fail "reading $::env(SDC_FILE): $sdc_error"
}
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
if {[regexp {unconstrained endpoint} $setup_text]} {
  fail "unconstrained endpoints:\n$setup_text"
}

# standard cell legality
if {[catch {check_placement -verbose} placement_error]} {
  fail "check_placement: $placement_error"
}

# macros: placed and fixed, inside the core, on the grid, flat, apart
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros placed, 6 expected"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] && [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on a supply net of its kind, each net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 20} {
  fail "[expr {$open_supplies - 20}] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no supply net $net_name"
  } elseif {[catch {check_power_grid -net $net_name} grid_error]} {
    fail "power grid of $net_name: $grid_error"
  }
}

if {$failures > 0} {
  puts "check_placed: FAIL, $failures problems"
  exit 1
}
puts "check_placed: PASS ([llength $macros] macros, constraints $::env(SDC_FILE))"
