yosys -import

# abc hangs on a long temporary path
set ::env(TMPDIR) /tmp

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [env_or REPO_ROOT [pwd]]]
set results [file normalize [env_or BUILD_DIR $root/build/mwt]]
set reports [file normalize [env_or REPORT_DIR $results/reports]]
file mkdir $results $reports
source [env_or TECH_TCL build/tech/tech.tcl]

# rtl list in design.json order
set design_file [open $root/design.json]
set design [read $design_file]
close $design_file
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
  error "synth: no top in design.json"
}
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_block]} {
  error "synth: no file list in design.json"
}
set rtl {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_block] {
  lappend rtl $root/$name
}
if {[env_or SYNTH_RTL ""] ne ""} {
  set rtl $::env(SYNTH_RTL)
}
foreach name $rtl {
  if {![file exists $name]} {
    error "synth: missing $name"
  }
}

# lvt first; SYNTH_VT may add SL or R for abc
set vts [env_or SYNTH_VT L]
set map_libs {}
foreach vt $vts {
  lappend map_libs {*}$vt_libs(ss,$vt)
}
set seq_lib [lsearch -inline -glob $vt_libs(ss,L) *SEQ*]
set lib_args {}
foreach lib [concat $map_libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set parameters {}
if {[env_or WINDOWS ""] ne ""} {
  lappend parameters -G WINDOWS=$::env(WINDOWS)
}
# wide tables unroll past slang's default of 4000 iterations
read_slang --top $top --keep-hierarchy --ignore-assertions --unroll-limit 100000 {*}$parameters {*}$rtl
hierarchy -check -top $top

# register arrays are mapped word by word before synthesis can widen them. A widened array
# (win_state) gives flops the names of other words, and the rtl check then pairs the wrong bits.
yosys proc
memory -nowiden

# coarse synthesis with the units kept, so their size shows. State machines keep their rtl
# encoding for the same reason: a recoded state register reuses the rtl bit names.
synth -top $top -nofsm -run :fine
set units {}
foreach module [split [tee -q -s result.string select -list-mod =*] \n] {
  if {[regexp {^mwt_(ingress|map|overlap|fanout|replica_queue|owt|completion|bitmap|scanner|csr)\$} $module]} {
    lappend units $module
  }
}
tee -q -o $reports/synth_units.txt stat {*}$units

flatten
opt_clean -purge

# Objects come out of opt_clean's thread pool, and out of passes that keep them by heap address, in an order that
# changes from run to run. abc maps, and techmap and insbuf name, by that order, so the design is sorted by name
# ahead of each of them, which makes the netlist the same on every run and in every folder.
sort
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
delete t:\$print
chformal -remove
sort

# flops take the name of the rtl register bit they hold
splitnets
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*
opt_clean -purge

# A register that drives an output port takes the port's name, and a SPEF node such as rdesc0_data[5]:10 then reads
# as a pin of that register. Such registers take a _reg suffix.
set ports {}
foreach line [split [tee -q -s result.string select -list o:*] \n] {
  lappend ports [lindex [split [string trim $line] /] end]
}
set renames {}
foreach line [split [tee -q -s result.string select -list t:\$_*DFF*] \n] {
  set name [lindex [split [string trim $line] /] end]
  regsub {^\\} $name {} bare
  regsub {\[\d+\]$} $bare {} base
  if {$bare ne "" && $base in $ports} {
    lappend renames $bare
  }
}
yosys cd $top
foreach bare $renames {
  yosys rename "\\$bare" "\\${bare}_reg"
}
yosys cd ..

# Reset synchronizers keep the asynchronous-clear flop, which no other flop may use. Its wire and inverters take the
# flop's name, since techmap numbers new objects in an order that changes from run to run.
set async_map $results/async_flops.v
set map_file [open $async_map w]
foreach {type reset_inverter} {$_DFF_PP0_ 1 $_DFF_PN0_ 0} {
  set clear R
  if {$reset_inverter} {
    set clear {\_TECHMAP_REPLACE_.resetn }
  }
  puts $map_file "module \\$type (input C, input D, input R, output Q);
  wire \\_TECHMAP_REPLACE_.qn ;
  wire \\_TECHMAP_REPLACE_.resetn ;"
  if {$reset_inverter} {
    puts $map_file "  INVx1_ASAP7_75t_L \\_TECHMAP_REPLACE_.reset_inverter  (.A(R), .Y(\\_TECHMAP_REPLACE_.resetn ));"
  }
  puts $map_file "  DFFASRHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SETN(1'b1), .RESETN($clear), .QN(\\_TECHMAP_REPLACE_.qn ));
  INVx1_ASAP7_75t_L \\_TECHMAP_REPLACE_.output_inverter  (.A(\\_TECHMAP_REPLACE_.qn ), .Y(Q));
endmodule"
}
close $map_file
sort
techmap -map $async_map t:\$_DFF_PP0_ t:\$_DFF_PN0_
techmap
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use SDF* -dont_use ICG*
opt -purge
setundef -zero

# delay-oriented mapping without the adder cells
set period [env_or SYNTH_PERIOD_PS 1176]
set constr_file $results/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
sort
abc {*}$lib_args {*}$dont_use_args -constr $constr_file -D $period \
  -script "+strash;dch,-f;map,-B,0.9,-D,$period;topo;stime,-c;buffer,-c;upsize,-c,-D,$period;dnsize,-c,-D,$period;stime,-p"

sort
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# reports
tee -q -o $reports/synth_check.txt check -mapped
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -top $top {*}$lib_args
set counts [open $reports/synth_stat.txt a]
foreach {label pattern} {
  flops {t:DFF* t:SDF*}
  clock_gates t:ICG*
  buffers {t:BUF* t:HB*}
  inverters t:INV*
  tie_cells t:TIE*
  macros {t:fakeram_* t:fakeregfile_*}
  lvt t:*_ASAP7_75t_L
  slvt t:*_ASAP7_75t_SL
  rvt t:*_ASAP7_75t_R
  all t:*
} {
  set found [tee -q -s result.string select -count {*}$pattern]
  regexp {(\d+)} $found -> number
  puts $counts [format "%-12s %d" $label $number]
}
close $counts

sort
write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v
