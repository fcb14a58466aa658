# global-route estimates against OpenRCX at the slow corner: wire capacitance of the longest nets, and WNS
source scripts/checks/common.tcl

# the specification's limits: 10 % mean error, 5 % of the core period
set cap_limit 10.0
set wns_limit 58.8
need_file $::env(GRT_CAPS)
need_file $::env(GRT_WNS)
load_layout ss $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF)

set by_name [dict create]
foreach net [get_nets *] {
  dict set by_name [get_full_name $net] $net
}

# wire capacitance
set scene [sta::find_scene ss]
set count 0
set missing 0
set rebuilt {}
set sum 0.0
set sum_abs 0.0
set rows {}
set channel [open $::env(GRT_CAPS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is wide [lindex $line 3]]} {
    check_fail "unparsed line in $::env(GRT_CAPS): $line"
  }
  lassign $line name length grt_cap terminals
  if {![dict exists $by_name $name]} {
    incr missing
    continue
  }
  # A net that a later stage rebuilt under the same name (a hold buffer in front of a load, say) is no longer the
  # wire that the global route estimated, so it is not compared.
  if {[net_signature [sta::sta_to_db_net [dict get $by_name $name]]] != $terminals} {
    lappend rebuilt $name
    continue
  }
  set rcx_cap [expr {[[dict get $by_name $name] wire_capacitance $scene max] * 1e15}]
  if {$rcx_cap <= 0.0} {
    incr missing
    continue
  }
  set error [expr {($grt_cap - $rcx_cap) / $rcx_cap * 100.0}]
  set sum [expr {$sum + $error}]
  set sum_abs [expr {$sum_abs + abs($error)}]
  lappend rows [list $name $length $grt_cap $rcx_cap $error]
  incr count
}
close $channel
if {$count == 0} {
  check_fail "[expr {$missing + [llength $rebuilt]}] of [expr {$missing + [llength $rebuilt]}] nets could not be\
 compared: $missing gone and [llength $rebuilt] rebuilt since global route"
}
set mean [expr {$sum / $count}]
set mean_abs [expr {$sum_abs / $count}]
puts [format "capacitance: %d nets compared, %d gone and %d rebuilt since global route" $count $missing \
  [llength $rebuilt]]
if {[llength $rebuilt]} {
  puts "  rebuilt: [join [lrange $rebuilt 0 9] {, }][expr {[llength $rebuilt] > 10 ? " and [expr {[llength $rebuilt] - 10}] more" : ""}]"
}
puts [format "capacitance: mean absolute error %.2f %% (limit %.1f %%), mean signed error %+.2f %%" $mean_abs $cap_limit \
  $mean]
puts "  worst nets (length um, global route fF, extracted fF, error %):"
set ranked {}
foreach row $rows {
  lappend ranked [list [expr {abs([lindex $row 4])}] $row]
}
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  puts [format "  %-48s %8.1f %8.3f %8.3f %+7.1f" {*}[lindex $item 1]]
}

# worst setup slack
set grt_wns ""
set channel [open $::env(GRT_WNS)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "wns_ss_ps"} {
    set grt_wns [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $grt_wns]} {
  check_fail "no wns_ss_ps in $::env(GRT_WNS)"
}
set rcx_wns [ps [sta::worst_slack_scene ss max]]
set gap [expr {abs($grt_wns - $rcx_wns)}]
puts [format "wns: global route %.1f ps, extracted %.1f ps, apart %.1f ps (limit %.1f ps)" $grt_wns $rcx_wns $gap $wns_limit]

set failed 0
set left_out [expr {$missing + [llength $rebuilt]}]
if {$left_out > $count / 10} {
  puts "FAIL: $left_out of [expr {$count + $left_out}] nets could not be compared"
  set failed 1
}
if {$mean_abs > $cap_limit} {
  puts [format "FAIL: capacitance mean absolute error %.2f %% over %.1f %%" $mean_abs $cap_limit]
  set failed 1
}
if {$gap > $wns_limit} {
  puts [format "FAIL: WNS apart by %.1f ps, over %.1f ps" $gap $wns_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS: rc_correlation, capacitance %.2f %% apart, WNS %.1f ps apart" $mean_abs $gap]
