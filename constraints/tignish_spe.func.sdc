# asap7 units: ps and fF

set fft_inputs [get_ports {fft_valid fft_start fft_exponent[*] fft_i0[*] fft_q0[*] fft_i1[*] fft_q1[*]}]
set trace_outputs [get_ports {trace_valid trace_start trace_data[*]}]
set hist_inputs [get_ports hist_ready]
set hist_outputs [get_ports {hist_valid hist_last hist_data[*]}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

# chain 15 holds the pclk registers, chains 0 to 14 the clk_core registers
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_inputs [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]

# clk_core
# the speed grade sets its own period before it sources this file; the crossing and reset bounds follow it
if {![info exists clk_core_period]} {
  set clk_core_period 904
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# scan_en is held low in functional mode: scan muxes select D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so it gets twice the margin of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# FFT stream
set_input_delay {*}$core_edge -max 380 $fft_inputs
set_input_delay {*}$core_edge -min 0 $fft_inputs

# trace stream
set_output_delay {*}$core_edge -max 400 $trace_outputs
set_output_delay {*}$core_edge -min 0 $trace_outputs

# histogram readout
set_input_delay {*}$core_edge -max 360 $hist_inputs
set_input_delay {*}$core_edge -min 0 $hist_inputs
set_output_delay {*}$core_edge -max 360 $hist_outputs
set_output_delay {*}$core_edge -min 0 $hist_outputs

# APB
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# resets
# both resets are asynchronous to their clocks and enter only reset synchronisers, so they are bounded, not timed
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# a bounded asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# scan chains, at their shift budgets
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 4000 $apb_scan_inputs
set_input_delay {*}$apb_edge -min 0 $apb_scan_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_scan_outputs
set_output_delay {*}$apb_edge -min 0 $apb_scan_outputs
# with scan_en held low SI is never sampled, so scan_in has no setup path in this mode; hold stays timed
set_false_path -setup -from [get_ports {scan_in[*]}]
# scan_out is read only while the chains shift, so it has no setup path in this mode; hold stays timed
set_false_path -setup -to [get_ports {scan_out[*]}]

# clock domain crossings
# clk_core and pclk are asynchronous: every crossing goes through a synchroniser or a held-data handshake,
# so its delay is bounded to one clk_core period instead of timed
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# as above, for the commit and configuration paths from the APB side
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation across a crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# as above, from the APB side
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# a later constraint file in the same session starts from the default period again
unset clk_core_period
