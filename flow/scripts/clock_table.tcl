# clock insertion delay at the pins and the axi_clk skew that the crossings tolerate, one corner a session
source $::env(TECH_TCL)
source flow/scripts/backend.tcl

set corner $::env(HANDOFF_CORNER)
set odb $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
foreach path [list $odb $spef $sdc] {
  if {![file readable $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
}

define_corners $corner
foreach lib $::libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# worst slack of the register paths from one clock to the other, in ps
proc crossing_slack {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "FAIL: no $side path from $from to $to at $::corner"
    exit 1
  }
  set path [lindex $ends 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc crossings {} {
  set found [dict create]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      dict set found $from,$to,$side [crossing_slack $from $to $side]
    }
  }
  return $found
}

set channel [open $::env(HANDOFF_OUT) w]

# insertion delay from each clock pin to its registers, midway between early and late arrival
dict for {key values} [sink_latencies] {
  lassign [split $key ,] clock scene
  if {$scene ne $corner} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [format "latency %s %s %d %.1f %.1f %.1f" $corner $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# An axi_clk that arrives d later than clk adds d to the setup slack of clk to axi_clk paths and takes it from
# their hold slack, and the other way round for axi_clk to clk paths. The port delays follow each clock's own
# registers, so only these crossings bound the skew, ports timed on one clock and driven or read by the other
# included.
set base [crossings]
dict for {key value} $base {
  lassign [split $key ,] from to side
  puts $channel [format "crossing %s %s %s %s %.1f %s" $corner $from $to $side {*}$value]
}

# The constraints carry the window as an inter-clock uncertainty. Unset, it gives way to the clocks' own
# uncertainty, and the slack that comes back on each check is the window that sign-off timed.
foreach {from to} {clk axi_clk axi_clk clk} {
  unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
}
set open [crossings]
dict for {key value} $open {
  lassign [split $key ,] from to side
  puts $channel [format "window %s %s %s %s %.1f" $corner $from $to $side \
    [expr {[lindex $value 0] - [lindex [dict get $base $key] 0]}]]
}

# skew limits: the window plus the slack left under it
set late [expr {min([lindex [dict get $open clk,axi_clk,min] 0], [lindex [dict get $open axi_clk,clk,max] 0])}]
set early [expr {min([lindex [dict get $open clk,axi_clk,max] 0], [lindex [dict get $open axi_clk,clk,min] 0])}]
puts $channel [format "skew %s late %.1f early %.1f" $corner $late $early]

# the same limits applied as a source latency on axi_clk, which must leave the worst crossing at zero
foreach {name shift} [list late $late early [expr {-$early}]] {
  set_clock_latency -source $shift [get_clocks axi_clk]
  set worst 1e9
  dict for {key value} [crossings] {
    set worst [expr {min($worst, [lindex $value 0])}]
  }
  puts $channel [format "applied %s %s %.1f %.1f" $corner $name $shift $worst]
}
close $channel
puts "clock_table: $::env(HANDOFF_OUT)"
