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

# Liberty model under a one-instance top, with the SDC's clocks, ports and exceptions. The model holds the clock
# tree, so derates on inner cells are left out, and each port delay moves by its reference pin's latency, later for
# an input and earlier for an output. write_timing_model drops the derates, so the model reads more slack than the
# flat block by their effect inside the block.
if {$step eq "model"} {
  set latency {}
  set flat {}
  set channel [open $flat_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      latency { dict set latency [lindex $fields 1] [lrange $fields 3 4] }
      port { dict set flat [lindex $fields 1] [lrange $fields 2 4] }
      summary { set view_summary [lrange $fields 1 end] }
    }
  }
  close $channel
  set channel [open $::env(PORTS_WORK)/ports_source_$corner.tsv]
  set source_summary [lrange [split [string trim [read $channel]] \t] 1 end]
  close $channel

  set model_sdc $::env(PORTS_WORK)/$top\_$corner\_model_ports.sdc
  set channel [open $model_sdc w]
  set dropped 0
  foreach command [sdc_commands $sdc] {
    if {[regexp {^set_(?:input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command -> value head pin tail]} {
      lassign [dict get $latency $pin] late early
      set shift [expr {[string match "*-min*" $head] ? $early : $late}]
      if {[string match set_output_delay* $command]} {
        set shift [expr {-$shift}]
      }
      set command "[lindex [split $command] 0] [expr {$value + $shift}] $head$tail"
    } elseif {[regexp {^set_timing_derate|^current_design|get_pins|get_cells|get_nets|get_lib_cells} $command]} {
      incr dropped
      continue
    }
    puts $channel $command
  }
  close $channel

  # the cells' Liberty for the driving cells
  foreach lib $::libs($corner) {
    read_liberty $lib
  }
  read_liberty $::env(PORTS_LIB)
  read_verilog $::env(PORTS_WRAPPER)
  link_design $top\_wrapper
  read_logged $model_sdc
  set model [port_slacks]

  # groups: a bus, or the ports whose names differ only in a digit
  set groups {}
  dict for {name values} $flat {
    regsub -all {\[\d+\]} $name {[*]} group
    regsub -all {\d} $group {*} group
    dict lappend groups $group $name
  }
  set rows {}
  set worst {setup {0 ""} hold {0 ""}}
  foreach group [lsort [dict keys $groups]] {
    set row [list $group [llength [dict get $groups $group]] [lindex [dict get $flat [lindex [dict get $groups $group] 0]] 0]]
    foreach side {setup hold} index {1 2} {
      set flat_worst ""
      set model_worst ""
      foreach name [dict get $groups $group] {
        set flat_slack [lindex [dict get $flat $name] $index]
        set model_slack [lindex [dict get $model $name] $index]
        if {$flat_slack ne "" && ($flat_worst eq "" || $flat_slack < $flat_worst)} {
          set flat_worst $flat_slack
        }
        if {$model_slack ne "" && ($model_worst eq "" || $model_slack < $model_worst)} {
          set model_worst $model_slack
        }
        if {$flat_slack ne "" && $model_slack ne ""} {
          set difference [expr {$model_slack - $flat_slack}]
          if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
            dict set worst $side [list $difference $name]
          }
        } elseif {$flat_slack ne $model_slack} {
          fail "$name has a $side check in only one of the flat netlist ($flat_slack) and the model ($model_slack)"
        }
      }
      foreach value [list $flat_worst $model_worst] {
        lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
      }
      lappend row [expr {$flat_worst eq "" || $model_worst eq "" ? "-" : [format %+.1f [expr {$model_worst - $flat_worst}]]}]
    }
    lappend rows $row
  }

  set format "%-22s %5s %-6s %10s %10s %8s %10s %10s %8s"
  set channel [open $::env(PORTS_WORK)/port_timing_$corner.txt w]
  puts $channel "corner $corner, mode func: worst slack per port group in ps, flat netlist with SPEF against the Liberty model"
  puts $channel ""
  puts $channel [format $format group ports dir "setup flat" model diff "hold flat" model diff]
  foreach row $rows {
    puts $channel [format $format {*}$row]
  }
  puts $channel ""
  foreach side {setup hold} {
    lassign [dict get $worst $side] difference name
    puts $channel [format "largest %s difference at one port: %+.1f ps (%s)" $side $difference $name]
  }
  puts $channel "model SDC: $dropped commands on inner objects left out, port delays moved by the reference pin latency"
  puts $channel ""
  puts $channel "flat netlist, whole block      setup WNS  setup TNS   hold WNS   hold TNS"
  puts $channel [format "%-30s %10s %10s %10s %10s" "SDC view" {*}$view_summary]
  puts $channel [format "%-30s %10s %10s %10s %10s" "source SDC with its helper" {*}$source_summary]
  puts $channel ""
  close $channel
  exit
}

error "port timing: unknown step $step"
