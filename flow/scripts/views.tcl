source $::env(TECH_TCL)

set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)
set top $::env(TOP)
set final $::env(BUILD_DIR)/6_final

# abstract
if {$step eq "lef"} {
  read_db $final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

proc open_final {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::final.odb

  # parasitics ahead of the SDC, whose port delays are placed on the clock arrival as timed then
  foreach corner $corners {
    read_spef -corner $corner $::final\_$corner.spef
  }
  set ::clock_tree_built 1
}

# object names in the brackets of a command, wildcards kept
proc command_objects {command} {
  set names {}
  foreach {match body} [regexp -all -inline {\[get_[a-z_]+(?:\s+-\S+)*\s+(\{[^\}]*\}|[^\s\]]+)\]} $command] {
    lappend names {*}[string trim $body "{}"]
  }
  return $names
}

proc command_flags {command} {
  lsort -unique [regexp -all -inline {(?:^|\s)-[a-z_]+} $command]
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing create_generated_clock set_clock_sense set_sense}

# comment block above each exception of the source SDC; commands with no blank line between them share it
proc source_reasons {sdc} {
  set reasons {}
  set comment {}
  set after_comment 0
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    set text [string trim $line]
    if {$text eq ""} {
      set comment {}
      set after_comment 0
    } elseif {[string index $text 0] eq "#"} {
      if {!$after_comment} {
        set comment {}
      }
      lappend comment [string trim [string range $text 1 end]]
      set after_comment 1
    } else {
      set after_comment 0
      set name [lindex [regexp -inline {^\S+} $text] 0]
      if {$name in $::exception_commands} {
        lappend reasons [list $name [command_flags $text] [command_objects $text] $comment]
      }
    }
  }
  close $channel
  return $reasons
}

# write_sdc can merge exceptions of several source lines, so each object takes the reason of its own line
proc find_reason {reasons command} {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  set flags [command_flags $command]
  set found {}
  foreach object [command_objects $command] {
    set comment {}
    foreach entry $reasons {
      lassign $entry source_name source_flags patterns source_comment
      if {$source_name ne $name || $source_flags ne $flags} continue
      foreach pattern $patterns {
        if {[string match $pattern $object]} {
          set comment $source_comment
          break
        }
      }
      if {[llength $comment]} break
    }
    if {![llength $comment]} {
      return {}
    }
    if {$comment ni $found} {
      lappend found $comment
    }
  }
  return [concat {*}$found]
}

# Standalone SDC of one mode. The source SDC places its port delays with the sign-off helper, so it is read on the
# extracted layout at both corners, and OpenSTA writes the result as plain commands and numbers. The reasons of the
# source SDC are then copied above each exception.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set sdc $::env(VIEW_SDC)
  open_final {ss ff}
  read_sdc $sdc
  set raw $views/$top\_$mode.sdc.raw
  write_sdc -no_timestamp -digits 6 $raw

  set channel [open $raw]
  set body [read $channel]
  close $channel
  file delete $raw

  set reasons [source_reasons $sdc]
  set lines [list \
    "# $top, mode $mode: $sdc as read on the final layout at the ss and ff corners, written by OpenSTA write_sdc" \
    "# times in ps and capacitance in fF, the units of the cells' Liberty" \
    "# port delays count from the clock pin of one register near the mean clock arrival (-reference_pin)" \
    "# the comments above exceptions are copied from the source SDC"]
  set missing {}
  set command ""
  foreach line [split $body \n] {
    append command $line \n
    if {[string index $line end] eq "\\"} continue
    set text [string trim $command]
    set command ""
    set joined [string map {\\\n " "} $text]
    set name [lindex [regexp -inline {^\S+} $joined] 0]
    if {$name in $exception_commands} {
      set comment [find_reason $reasons $joined]
      if {![llength $comment]} {
        lappend missing [string range $joined 0 120]
      }
      foreach reason $comment {
        lappend lines "# $reason"
      }
    }
    if {$text ne "" && ![regexp {^#+$|^# Created by write_sdc} $text]} {
      lappend lines $text
    }
  }
  if {[llength $missing]} {
    error "views: no reason in $sdc for [llength $missing] exceptions: [join $missing {; }]"
  }
  set channel [open $views/$top\_$mode.sdc w]
  puts $channel [join $lines \n]
  close $channel
  exit
}

# Timing model of one corner. With several corners loaded, the fast model takes the slow clock-to-output, so each
# corner gets a session of its own. The SDC has no driving cells, because write_timing_model would count the clock
# port's driving cell into every arc.
#
# write_timing_model ignores set_timing_derate, so the arcs come out without the OCV derates and views_derate.py then
# adds each input's derate effect from flat timing to its setup and hold arcs in both models. A clock-to-output arc is
# written from the late arrival alone and has one table for early and late paths. views_derate.py moves it by the
# model's excess over the flat block, for output setup in the ss model and for output hold in the ff model. Output
# hold read from the ss model and output setup read from the ff model are optimistic.
if {$step eq "lib"} {
  set corner $::env(VIEW_CORNER)
  open_final [list $corner]
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $top\_$corner -cell_name $top $::env(VIEW_LIB)
  exit
}

error "views: unknown step $step"
