# Pad ring

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_width 80.0

# pad supply buses
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad order, south to north on the west and east rows and west to east on
# the north and south rows. Each entry is a run of abutting pads whose
# anchor pad (the last item, or the only pad) is centred at the given
# fraction of the row. A forwarded clock is the anchor of its link, so it
# sits in the middle of its data pads. Supply pads stand alone, so fill
# always separates them from the next pad.
set pad_runs {
  IO_WEST {
    {0.06 u_pad_iovss_west}
    {0.19 u_pad_vdd_west}
    {0.50 {u_pad_adc_a_frame u_pad_adc_a_data_0 u_pad_adc_a_data_1 u_pad_adc_a_data_2
           u_pad_adc_a_data_3 u_pad_adc_dco_a u_pad_adc_a_data_4 u_pad_adc_a_data_5
           u_pad_adc_a_data_6 u_pad_adc_a_data_7} u_pad_adc_dco_a}
    {0.81 u_pad_vss_west}
    {0.94 u_pad_iovdd_west}
  }
  IO_NORTH {
    {0.28 {u_pad_adc_b_frame u_pad_adc_b_data_0 u_pad_adc_b_data_1 u_pad_adc_b_data_2
           u_pad_adc_b_data_3 u_pad_adc_dco_b u_pad_adc_b_data_4 u_pad_adc_b_data_5
           u_pad_adc_b_data_6 u_pad_adc_b_data_7} u_pad_adc_dco_b}
    {0.56 u_pad_iovdd_north}
    {0.68 u_pad_vss_north}
    {0.80 u_pad_vdd_north}
    {0.92 u_pad_iovss_north}
  }
  IO_SOUTH {
    {0.05 u_pad_iovdd_south}
    {0.25 {u_pad_pos_frame u_pad_pos_data_0 u_pad_pos_data_1 u_pad_pos_clk
           u_pad_pos_data_2 u_pad_pos_data_3} u_pad_pos_clk}
    {0.40 u_pad_rst_n}
    {0.48 u_pad_core_clk}
    {0.60 u_pad_vss_south}
    {0.75 u_pad_vdd_south}
    {0.90 u_pad_iovss_south}
  }
  IO_EAST {
    {0.05 u_pad_vss_east}
    {0.13 u_pad_iovdd_east}
    {0.50 {u_pad_scan_in_0 u_pad_scan_out_0 u_pad_scan_in_1 u_pad_scan_out_1
           u_pad_scan_en u_pad_test_mode u_pad_spi_cs_n u_pad_spi_sck u_pad_spi_mosi
           u_pad_spi_miso u_pad_irq u_pad_scan_in_2 u_pad_scan_out_2 u_pad_scan_in_3
           u_pad_scan_out_3} u_pad_spi_sck}
    {0.87 u_pad_iovss_east}
    {0.95 u_pad_vdd_east}
  }
}

proc find_row {name} {
  foreach row [[ord::get_db_block] getRows] {
    if {[$row getName] eq $name} {
      return $row
    }
  }
  utl::error FLW 5 "No pad row $name."
}

# place the runs
set placed {}
foreach {row_name runs} $pad_runs {
  set box [[find_row $row_name] getBBox]
  if {$row_name eq "IO_NORTH" || $row_name eq "IO_SOUTH"} {
    set start [expr {[$box xMin] / double($dbu)}]
    set end [expr {[$box xMax] / double($dbu)}]
  } else {
    set start [expr {[$box yMin] / double($dbu)}]
    set end [expr {[$box yMax] / double($dbu)}]
  }
  set spans {}
  foreach run $runs {
    lassign $run fraction run_pads anchor
    if {$anchor eq ""} {
      set anchor [lindex $run_pads 0]
    }
    set index [lsearch -exact $run_pads $anchor]
    set location [expr {floor($start + $fraction * ($end - $start) - ($index + 0.5) * $pad_width)}]
    foreach name $run_pads {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1 "Pad $name of the pad order is not in the netlist."
      }
      place_pad -row $row_name -location $location $name
      lappend placed $name
      lappend spans [list $location [expr {$location + $pad_width}] $name [[$inst getMaster] getType]]
      set location [expr {$location + $pad_width}]
    }
  }

  # Supply pads need fill on both sides, since some of them break the
  # kit's rules where they abut another pad.
  set previous [list $start $start corner PAD_SPACER]
  foreach span [concat [lsort -real -index 0 $spans] [list [list $end $end corner PAD_SPACER]]] {
    set gap [expr {[lindex $span 0] - [lindex $previous 1]}]
    if {$gap < 0} {
      utl::error FLW 3 "Pads [lindex $previous 2] and [lindex $span 2] overlap on $row_name."
    }
    if {$gap < 5 && ([lindex $span 3] eq "PAD_POWER" || [lindex $previous 3] eq "PAD_POWER")} {
      utl::error FLW 4 "Supply pad beside [lindex $span 2] on $row_name has only $gap um of fill."
    }
    set previous $span
  }
}

# every pad of the netlist is in the order
set pad_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
    lappend pad_insts [$inst getName]
    if {[lsearch -exact $placed [$inst getName]] < 0} {
      utl::error FLW 2 "Pad [$inst getName] is missing from the pad order."
    }
  }
}

# corners, fill, bond pads and the chip pins on them
place_corners sg13g2_Corner
foreach row_name {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row_name {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_insts \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals [get_pins u_pad_*/pad]
remove_io_rows
