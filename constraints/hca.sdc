# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "hca.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set core_period 12.5
  set host_period 20.0
} else {
  set core_period 50.0
  set host_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry a wider derate at every corner.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Half the cell library's own limit keeps slow-corner edges short on the long channel nets. The
# SRAM's Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which no cell can drive; the flow holds
# those pins to 0.75 ns through its copy of the view.
set_max_transition 0.75 [current_design]

# TEST PORTS
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# test_mode selects the raw core reset around the synchronizer and is static in each mode.
set_case_analysis $test_level [get_ports test_mode]
# Functional mode holds scan_en off and shift mode on. The flow leaves it free (hca_scan_enable_free),
# so that shift paths are repaired along with functional ones.
if {!([info exists ::hca_scan_enable_free] && $::hca_scan_enable_free)} {
  set_case_analysis $test_level [get_ports scan_en]
}

# PORT GROUPS
set estimator_inputs [get_ports {est_valid est_data[*] est_last}]
set estimator_outputs [get_ports est_ready]
set formatter_inputs [get_ports fmt_ready]
set formatter_outputs [get_ports {fmt_valid fmt_data[*] fmt_last}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] hwrite hsize[*] htrans[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_scan_inputs [get_ports {scan_in[7]}]
set host_scan_outputs [get_ports {scan_out[7]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core hclk}]
if {$mode eq "func"} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $estimator_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $formatter_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $ahb_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_core_n test_mode scan_en scan_in[*]}]
  set_load 0.020 $estimator_outputs
  set_load 0.040 $formatter_outputs
  set_load 0.030 $ahb_outputs
  set_load 0.020 [get_ports {scan_out[*]}]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_core_n test_mode scan_en scan_in[*] est_valid est_data[*] est_last fmt_ready hresetn hsel haddr[*] hwrite hsize[*] htrans[*] hready hwdata[*]}]
  set_load 0.040 [all_outputs]
}

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set host_edge [at_mean_arrival hclk]

if {$mode eq "func"} {
  # Estimator, abutting
  set_input_delay {*}$core_edge -min 0.0 $estimator_inputs
  set_input_delay {*}$core_edge -max 5.0 $estimator_inputs
  set_output_delay {*}$core_edge -min 0.0 $estimator_outputs
  set_output_delay {*}$core_edge -max 5.0 $estimator_outputs

  # Formatter, across the chip
  set_input_delay {*}$core_edge -min 0.0 $formatter_inputs
  set_input_delay {*}$core_edge -max 6.25 $formatter_inputs
  set_output_delay {*}$core_edge -min 0.0 $formatter_outputs
  set_output_delay {*}$core_edge -max 6.25 $formatter_outputs

  # AHB-Lite
  set_input_delay {*}$host_edge -min 0.0 $ahb_inputs
  set_input_delay {*}$host_edge -max 10.0 $ahb_inputs
  set_output_delay {*}$host_edge -min 0.0 $ahb_outputs
  set_output_delay {*}$host_edge -max 9.0 $ahb_outputs

  set other_input_delay 5.0
  set other_output_delay 5.0
} else {
  # Every port in shift mode
  set_input_delay {*}$core_edge -min 0.0 [concat $estimator_inputs $formatter_inputs]
  set_input_delay {*}$core_edge -max 20.0 [concat $estimator_inputs $formatter_inputs]
  set_output_delay {*}$core_edge -min 0.0 [concat $estimator_outputs $formatter_outputs]
  set_output_delay {*}$core_edge -max 20.0 [concat $estimator_outputs $formatter_outputs]
  set_input_delay {*}$host_edge -min 0.0 $ahb_inputs
  set_input_delay {*}$host_edge -max 20.0 $ahb_inputs
  set_output_delay {*}$host_edge -min 0.0 $ahb_outputs
  set_output_delay {*}$host_edge -max 20.0 $ahb_outputs

  set other_input_delay 20.0
  set other_output_delay 20.0
}

# Scan and test
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_input_delay {*}$core_edge -max $other_input_delay $core_scan_inputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$core_edge -max $other_output_delay $core_scan_outputs
set_input_delay {*}$host_edge -min 0.0 $host_scan_inputs
set_input_delay {*}$host_edge -max $other_input_delay $host_scan_inputs
set_output_delay {*}$host_edge -min 0.0 $host_scan_outputs
set_output_delay {*}$host_edge -max $other_output_delay $host_scan_outputs
set_input_delay {*}$core_edge -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max $other_input_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$host_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_edge -max $other_input_delay -add_delay [get_ports scan_en]
# With scan_en free in the flow, its functional-mode setup paths would be repaired although neither
# sign-off mode has them (func holds it at 0, shift runs at 50 ns), so the flow leaves their setup out.
if {$mode eq "func" && [info exists ::hca_scan_enable_free] && $::hca_scan_enable_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# CROSSINGS
# Every crossing between the clocks is a four-phase handshake with held data behind a synchronizer,
# so the path to the first stage needs only a settling bound of one core period, and no hold check.
set crossing_bound 12.5
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Held data and synchronizer inputs only, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# ASYNCHRONOUS RESET
# rst_core_n is asserted and released with no relation to either clock. Its release reaches the core through
# the reset synchronizer (or directly in test mode), so it keeps a settling bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
