# Functional mode of yasp_chip

set core_period 8.695

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded link clocks, both edges in use
create_clock -name adc_dco_a -period 20.0 [get_ports adc_dco_a]
create_clock -name adc_dco_b -period 20.0 [get_ports adc_dco_b]
create_clock -name pos_clk -period 20.0 [get_ports pos_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {adc_dco_a adc_dco_b pos_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_dco_a adc_dco_b pos_clk}]

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# Functional operation holds test_mode low: each clock mux passes its own link or SPI clock, and the reset
# synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional operation, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ADC link A, centre-aligned on both edges at the pins
set adc_a_pins [get_ports {adc_a_frame adc_a_data[*]}]
set_input_delay -clock adc_dco_a -max 8.25 $adc_a_pins
set_input_delay -clock adc_dco_a -min 1.75 -add_delay $adc_a_pins
set_input_delay -clock adc_dco_a -clock_fall -max 8.25 -add_delay $adc_a_pins
set_input_delay -clock adc_dco_a -clock_fall -min 1.75 -add_delay $adc_a_pins

# ADC link B
set adc_b_pins [get_ports {adc_b_frame adc_b_data[*]}]
set_input_delay -clock adc_dco_b -max 8.25 $adc_b_pins
set_input_delay -clock adc_dco_b -min 1.75 -add_delay $adc_b_pins
set_input_delay -clock adc_dco_b -clock_fall -max 8.25 -add_delay $adc_b_pins
set_input_delay -clock adc_dco_b -clock_fall -min 1.75 -add_delay $adc_b_pins

# position link
set pos_pins [get_ports {pos_frame pos_data[*]}]
set_input_delay -clock pos_clk -max 7.25 $pos_pins
set_input_delay -clock pos_clk -min 2.75 -add_delay $pos_pins
set_input_delay -clock pos_clk -clock_fall -max 7.25 -add_delay $pos_pins
set_input_delay -clock pos_clk -clock_fall -min 2.75 -add_delay $pos_pins

# SPI, mode 0: MOSI held 10 ns about each rise, MISO valid 20 ns after a fall and taken at the next rise
set_input_delay -clock spi_sck -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 10.0 -add_delay [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 -add_delay [get_ports spi_miso]

# asynchronous inputs
# rst_n asserts at any time and is released through a synchronizer in each domain, so only the delay to the
# synchronizers is bounded, to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# spi_cs_n resets the SPI shift logic and is synchronized into the core. The bound leaves most of the 50 ns
# from chip select to the first SCK rise for the reset to be released.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports spi_cs_n]
# spi_cs_n has no hold relation to any clock.
set_false_path -hold -from [get_ports spi_cs_n]

# interrupt
set_output_delay -clock core_clk -max 0.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 -add_delay [get_ports irq]
# irq is a level that the controller samples on its own clock, so its delay is bounded from the register to the
# pin, leaving out the clock tree.
set_max_delay -ignore_clock_latency $core_period -to [get_ports irq]
# irq has no hold relation to the controller.
set_false_path -hold -to [get_ports irq]

# scan ports
# scan_in keeps the shift mode's hold budget, data changing at the clock edge, and 30% of the period for setup.
set_input_delay -clock core_clk -max [expr {0.3 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {scan_in[*]}]

# scan outputs, with the shift mode's budget
set_output_delay -clock core_clk -max 12.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 -add_delay [get_ports {scan_out[*]}]
# scan_out carries the ends of the chains, which mean nothing in functional operation.
set_false_path -to [get_ports {scan_out[*]}]

# clock domain crossings
# Every crossing between the core and a link or SPI domain lands in a two-stage synchronizer, or is a word held
# still until a synchronized pointer or toggle says it is there. Each bit is bounded to one core period, so the
# Gray pointers move one bit at a time at the far side and the held words settle before they are read.
foreach domain {adc_dco_a adc_dco_b pos_clk spi_sck} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $domain] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks $domain]
}
# The clocks of a crossing are unrelated, so hold across it has no meaning.
foreach domain {adc_dco_a adc_dco_b pos_clk spi_sck} {
    set_false_path -hold -from [get_clocks $domain] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $domain]
}
