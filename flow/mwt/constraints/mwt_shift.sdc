set shift_period 10000

# both clocks come from the tester at 100 MHz, in phase
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: every scan flop takes SI, and every clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc port_budget {clock budget ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# axi4-lite ports and chain 15, which holds the axi_clk flops
port_budget $axi 5000 [get_ports {s_axi_* axi_rst_n scan_in[15] scan_out[15]}]

# every other port on clk
port_budget $core 5000 [get_ports {wr_* rdesc* rack* cpl_* rsy_* rst_n scan_en}]
port_budget $core 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
port_budget $core 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Both resets are asserted asynchronously and only clear their two-flop synchronizer, whose release is clocked.
# Bound each to one shift period, and drop the removal check, which the synchronizer makes moot.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]
# axi reset, as the core reset
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $shift_period
set_false_path -hold -from [get_ports axi_rst_n]
