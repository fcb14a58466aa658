set step $::env(PORTS_STEP)
set top $::env(TOP)
set corner $::env(PORTS_CORNER)
set sdc $::env(PORTS_SDC)
set flat_file $::env(PORTS_WORK)/ports_flat_$corner.tsv
source $::env(TECH_TCL)
suppress_msg 1212

proc fail {text} {
  puts "port timing: $text"
  exit 1
}

# SDC commands, continuation lines joined
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line
    if {[string index $command end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    lappend commands [string trim $command]
    set command ""
  }
  return $commands
}

proc read_logged {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || [regexp {Warning|Error} $log]} {
    fail "$file does not read cleanly: [string range $log 0 400] $message"
  }
}

# worst slack of the paths from an input or to an output, in ps; empty where no path is checked
proc slack_ps {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [expr {[$end slack] * 1e12}]
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# worst setup and hold slack at every data port, clocks left out
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set slacks $name [list [get_property $port direction] [slack_ps $port max] [slack_ps $port min]]
  }
  return $slacks
}

# The clock's early (min) or late (max) rise arrival at a register clock pin, in ps, the unit of the kit's Liberty
proc clock_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    lappend found $time
  }
  $paths finish
  if {![llength $found]} {
    fail "no $clock arrival at $pin_name"
  }
  set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
  return [expr {$time * 1e12}]
}

# worst and total negative slack, setup then hold, in ps
proc summary {} {
  set fields {}
  foreach side {max min} {
    lappend fields [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    lappend fields [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  }
  return $fields
}

proc open_flat {} {
  foreach lib $::libs($::corner) {
    read_liberty $lib
  }
  read_verilog $::env(PORTS_NETLIST)
  link_design $::top
  read_spef $::env(PORTS_SPEF)
}

# the source SDC with its helper, for the same figures as the view
if {$step eq "source"} {
  open_flat
  set ::clock_tree_built 1
  read_sdc $::env(PORTS_SOURCE_SDC)
  set channel [open $::env(PORTS_WORK)/ports_source_$corner.tsv w]
  puts $channel [join [concat summary [summary]] \t]
  close $channel
  exit
}

# flat netlist with SPEF and the SDC view
if {$step eq "flat"} {
  open_flat
  read_logged $sdc
  sta::worst_slack_cmd max

  set channel [open $flat_file w]
  set references {}
  foreach command [sdc_commands $sdc] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $command -> clock pin]} {
      dict set references "$pin $clock" 1
    }
  }
  foreach key [dict keys $references] {
    lassign $key pin clock
    puts $channel [join [list latency $pin $clock [clock_arrival $pin $clock max] [clock_arrival $pin $clock min]] \t]
  }
  dict for {name values} [port_slacks] {
    puts $channel [join [concat port $name $values] \t]
  }
  puts $channel [join [concat summary [summary]] \t]
  close $channel
  exit
}

# the flat step's reference pin latencies, port slacks and summary
proc read_flat {} {
  set ::latency {}
  set ::flat {}
  set channel [open $::flat_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      latency { dict set ::latency [lindex $fields 1] [lrange $fields 3 4] }
      port { dict set ::flat [lindex $fields 1] [lrange $fields 2 4] }
      summary { set ::view_summary [lrange $fields 1 end] }
    }
  }
  close $channel
}

# The SDC view with each port delay moved by its reference pin's latency, later for an input and earlier for an
# output. With inner set, commands on inner objects and the derates are kept. Returns the number left out.
proc write_port_sdc {file inner} {
  set channel [open $file w]
  set dropped 0
  foreach command [sdc_commands $::sdc] {
    if {[regexp {^set_(?:input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> value head pin tail]} {
      lassign [dict get $::latency $pin] late early
      set shift [expr {[string match "*-min*" $head] ? $early : $late}]
      if {[string match set_output_delay* $command]} {
        set shift [expr {-$shift}]
      }
      set command "[lindex [split $command] 0] [expr {$value + $shift}] $head$tail"
    } elseif {!$inner && [regexp {^set_timing_derate|^current_design|get_pins|get_cells|get_nets|get_lib_cells} $command]} {
      incr dropped
      continue
    }
    puts $channel $command
  }
  close $channel
  return $dropped
}

# The slack each port loses to the derates inside the block: the flat netlist with the port delays of the model SDC,
# timed as read and again with every derate at 1.0. Timed as read, it must give the flat step's slacks, which shows
# that the moved port delays stand for the reference pins.
if {$step eq "derate"} {
  read_flat
  set derate_sdc $::env(PORTS_WORK)/$top\_$corner\_derate_ports.sdc
  write_port_sdc $derate_sdc 1
  open_flat
  read_logged $derate_sdc
  set derated [port_slacks]
  unset_timing_derate
  set plain [port_slacks]

  set channel [open $::env(PORTS_WORK)/ports_derate_$corner.tsv w]
  dict for {name values} $::flat {
    set row [list port $name [lindex $values 0]]
    foreach index {1 2} {
      set flat_slack [lindex $values $index]
      set derated_slack [lindex [dict get $derated $name] $index]
      set plain_slack [lindex [dict get $plain $name] $index]
      if {$flat_slack eq "" && $derated_slack eq "" && $plain_slack eq ""} {
        lappend row ""
        continue
      }
      if {$flat_slack eq "" || $derated_slack eq "" || $plain_slack eq ""} {
        fail "$name is checked in only some of the flat sessions ($flat_slack, $derated_slack, $plain_slack)"
      }
      if {abs($derated_slack - $flat_slack) > 0.5} {
        fail [format "%s: %.1f ps with the moved port delays, %.1f ps in the flat step" $name $derated_slack $flat_slack]
      }
      lappend row [format %.3f [expr {$plain_slack - $derated_slack}]]
    }
    puts $channel [join $row \t]
  }
  close $channel
  exit
}

# Liberty model under a one-instance top, with the SDC's clocks, ports and exceptions. The model holds the clock
# tree, so derates on inner cells are left out, and each port delay moves by its reference pin's latency, later for
# an input and earlier for an output. PORTS_BEFORE names the slacks of the model as written, before the offsets, for
# a second difference column. The model as delivered (no PORTS_TAG) must not read more output slack than the flat
# block on the check its corner is for, setup at ss and hold at ff.
if {$step eq "model"} {
  read_flat
  set flat $::flat
  set channel [open $::env(PORTS_WORK)/ports_source_$corner.tsv]
  set source_summary [lrange [split [string trim [read $channel]] \t] 1 end]
  close $channel

  set model_sdc $::env(PORTS_WORK)/$top\_$corner\_model_ports.sdc
  set dropped [write_port_sdc $model_sdc 0]

  # the cells' Liberty for the driving cells
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
  read_liberty $::env(PORTS_LIB)
  read_verilog $::env(PORTS_WRAPPER)
  link_design $top\_wrapper
  read_logged $model_sdc
  set model [port_slacks]

  set tag [expr {[info exists ::env(PORTS_TAG)] ? "_$::env(PORTS_TAG)" : ""}]
  set channel [open $::env(PORTS_WORK)/ports_model$tag\_$corner.tsv w]
  dict for {name values} $model {
    puts $channel [join [concat port $name $values] \t]
  }
  close $channel

  # per-port slacks of the model as written, before the offsets
  set before {}
  if {[info exists ::env(PORTS_BEFORE)]} {
    set channel [open $::env(PORTS_BEFORE)]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      dict set before [lindex $fields 1] [lrange $fields 2 4]
    }
    close $channel
    if {[lsort [dict keys $before]] ne [lsort [dict keys $model]]} {
      fail "$::env(PORTS_BEFORE) does not hold the ports of the model"
    }
  }
  set sources [expr {[dict size $before] ? {model before} : {model}}]

  # groups: a bus, or the ports whose names differ only in a digit
  set groups {}
  dict for {name values} $flat {
    regsub -all {\[\d+\]} $name {[*]} group
    regsub -all {\d} $group {*} group
    dict lappend groups $group $name
  }
  set rows {}
  set worst {}
  foreach source $sources {
    dict set worst $source {setup {0 ""} hold {0 ""}}
  }
  foreach group [lsort [dict keys $groups]] {
    set row [list $group [llength [dict get $groups $group]] [lindex [dict get $flat [lindex [dict get $groups $group] 0]] 0]]
    foreach side {setup hold} index {1 2} {
      set flat_worst ""
      foreach name [dict get $groups $group] {
        set flat_slack [lindex [dict get $flat $name] $index]
        if {$flat_slack ne "" && ($flat_worst eq "" || $flat_slack < $flat_worst)} {
          set flat_worst $flat_slack
        }
      }
      lappend row [expr {$flat_worst eq "" ? "-" : [format %.1f $flat_worst]}]
      foreach source $sources {
        set slacks [expr {$source eq "model" ? $model : $before}]
        set model_worst ""
        foreach name [dict get $groups $group] {
          set flat_slack [lindex [dict get $flat $name] $index]
          set model_slack [lindex [dict get $slacks $name] $index]
          if {$model_slack ne "" && ($model_worst eq "" || $model_slack < $model_worst)} {
            set model_worst $model_slack
          }
          if {$flat_slack ne "" && $model_slack ne ""} {
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs([lindex [dict get $worst $source $side] 0])} {
              dict set worst $source $side [list $difference $name]
            }
          } elseif {$flat_slack ne $model_slack} {
            fail "$name has a $side check in only one of the flat netlist ($flat_slack) and the $source model ($model_slack)"
          }
        }
        if {$source eq "model"} {
          lappend row [expr {$model_worst eq "" ? "-" : [format %.1f $model_worst]}]
        }
        lappend row [expr {$flat_worst eq "" || $model_worst eq "" ? "-" : [format %+.1f [expr {$model_worst - $flat_worst}]]}]
      }
    }
    lappend rows $row
  }

  set channel [open $::env(PORTS_WORK)/port_timing$tag\_$corner.txt w]
  puts $channel "corner $corner, mode func: worst slack per port group in ps, flat netlist with SPEF against the Liberty model"
  if {[dict size $before]} {
    puts $channel "diff is model minus flat with the offsets in the model, before without them"
    set format "%-22s %5s %-6s %10s %10s %8s %8s %10s %10s %8s %8s"
    set header [list group ports dir "setup flat" model diff before "hold flat" model diff before]
  } else {
    set format "%-22s %5s %-6s %10s %10s %8s %10s %10s %8s"
    set header [list group ports dir "setup flat" model diff "hold flat" model diff]
  }
  puts $channel ""
  puts $channel [format $format {*}$header]
  foreach row $rows {
    puts $channel [format $format {*}$row]
  }
  puts $channel ""
  foreach source $sources {
    foreach side {setup hold} {
      lassign [dict get $worst $source $side] difference name
      set label [expr {$source eq "model" ? "" : ", before the offsets"}]
      puts $channel [format "largest %s difference at one port%s: %+.1f ps (%s)" $side $label $difference $name]
    }
  }
  puts $channel "model SDC: $dropped commands on inner objects left out, port delays moved by the reference pin latency"
  puts $channel ""
  puts $channel "flat netlist, whole block      setup WNS  setup TNS   hold WNS   hold TNS"
  puts $channel [format "%-30s %10s %10s %10s %10s" "SDC view" {*}$view_summary]
  puts $channel [format "%-30s %10s %10s %10s %10s" "source SDC with its helper" {*}$source_summary]
  puts $channel ""
  close $channel

  # optimistic outputs
  if {$tag eq ""} {
    set index [expr {$corner eq "ss" ? 1 : 2}]
    set check [expr {$corner eq "ss" ? "setup" : "hold"}]
    set optimistic {}
    dict for {name values} $model {
      if {[lindex $values 0] ne "output"} continue
      set flat_slack [lindex [dict get $flat $name] $index]
      set model_slack [lindex $values $index]
      if {$flat_slack eq "" && $model_slack eq ""} continue
      if {$model_slack - $flat_slack > 0.1} {
        lappend optimistic [format "%s %+.1f" $name [expr {$model_slack - $flat_slack}]]
      }
    }
    if {[llength $optimistic]} {
      fail "[llength $optimistic] outputs read more $check slack in the $corner model than in the flat block:\
        [join [lrange $optimistic 0 9] {, }]"
    }
  }
  exit
}

error "port timing: unknown step $step"
