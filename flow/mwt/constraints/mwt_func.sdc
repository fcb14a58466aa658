set core_period 1176.47

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# axi clock, divided from clk outside the block and rising on every second clk rise
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set setup_uncertainty 35
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# clock crossing window
# The chip balances the clk and axi_clk pins to within 50 ps either way, so every path between the two clocks is
# timed with that skew on top of the clocks' own uncertainty. An inter-clock uncertainty replaces the clock's own in
# OpenSTA rather than adding to it, so the sum is given. Port paths from one clock to a port timed on the other count
# too, because their port delays follow the registers of the other clock inside the block and move with its pin.
set crossing_window 50
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $crossing_window}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $crossing_window}]
}

# scan enable
if {![info exists ::mwt_scan_en_free] || !$::mwt_scan_en_free} {
  # Scan shift is off in functional operation, so chains and clock gate test enables carry no functional path.
  # The flow's own constraints leave scan_en free and time those paths too.
  set_case_analysis 0 [get_ports scan_en]
}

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

# write ingress, west
port_budget $core 765 [get_ports {wr_*}]

# replica ports, east
port_budget $core 530 [get_ports {rdesc*}]
port_budget $core 470 [get_ports {rack*}]

# host completion and resync, south
port_budget $core 470 [get_ports {cpl_*}]
port_budget $core 590 [get_ports {rsy_*}]

# axi4-lite, north
port_budget $axi 1180 [get_ports {s_axi_*}]

# scan, chain 15 holds the axi_clk flops
port_budget $core 590 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
port_budget $core 590 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
port_budget $axi 590 [get_ports {scan_in[15] scan_out[15]}]

# resets, timed as the rest of the ports
port_budget $core 590 [get_ports rst_n]
port_budget $axi 590 [get_ports axi_rst_n]

# Both resets are asserted asynchronously and only clear their two-flop synchronizer, whose release is clocked.
# Bound each to one period of its own clock, and drop the removal check, which the synchronizer makes moot.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
# axi reset, as the core reset on its own clock
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] [expr {2 * $core_period}]
set_false_path -hold -from [get_ports axi_rst_n]
