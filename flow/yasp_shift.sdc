# Scan shift mode of yasp_chip

set shift_period 40.0

# shift clock, which reaches every domain through its clock mux
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# test_mode steers every link and SPI clock mux to core_clk, opens every clock gate and hands rst_n straight to
# the flops.
set_case_analysis 1 [get_ports test_mode]
# scan_en puts every flop on its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan ports and outputs, 12 ns of the 40 ns period outside the chip
set_input_delay -clock core_clk -max 12.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 12.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 -add_delay [all_outputs]

# static inputs
set static_pins [get_ports {rst_n spi_cs_n spi_mosi adc_a_frame adc_a_data[*] adc_b_frame adc_b_data[*] pos_frame pos_data[*]}]
# The tester holds these pins still while the chains shift (rst_n high, spi_cs_n high), so only their delay is
# bounded, to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from $static_pins
# A pin that does not move has no hold relation to the shift clock.
set_false_path -hold -from $static_pins

# functional outputs during shift
# spi_miso comes from a falling-edge flop, so in shift its data leaves half a period after the launch edge. The
# tester observes only scan_out while the chains shift, and spi_miso carries no chain, so it is not timed here.
set_false_path -to [get_ports spi_miso]
