rtl/yasp_clock_gate.sv
rtl/yasp_clock_mux.sv
rtl/yasp_clock_inv.sv
rtl/yasp_sync.sv
rtl/yasp_reset_sync.sv
rtl/yasp_sram_512x64.sv
rtl/yasp_sram_512x32.sv
rtl/yasp_async_fifo.sv
rtl/yasp_error_sync.sv
rtl/yasp_adc_rx.sv
rtl/yasp_pos_rx.sv
rtl/yasp_sample_history.sv
rtl/yasp_farrow_step.sv
rtl/yasp_resampler.sv
rtl/yasp_scan_buffer.sv
rtl/yasp_spi_slave.sv
rtl/yasp_regs_counter.sv
rtl/yasp_regs.sv
rtl/yasp_multiplier.sv
rtl/yasp_accumulator.sv
rtl/yasp_sine_table.sv
rtl/yasp_divider.sv
rtl/yasp_cordic.sv
rtl/yasp_phase_gen.sv
rtl/yasp_fit_lane.sv
rtl/yasp_solver.sv
rtl/yasp_fit_ctrl.sv
rtl/yasp_fit.sv
rtl/yasp_core.sv
rtl/yasp_chip.sv
