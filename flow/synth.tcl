# Synthesis of one level with Yosys
yosys -import

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set build_dir [file join $root_dir build $level]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $flow_dir settings $level.tcl]
set lanes [expr {[info exists ::env(CFAR_LANES)] ? $::env(CFAR_LANES) : ""}]
if {$lanes ne ""} {
  set build_dir [file join $build_dir lanes_$lanes]
}
file mkdir $build_dir

# Kit cells as black boxes
set map_libs {}
foreach vt $synth_vts {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
    lappend map_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_${stamp}.lib.gz
  }
  lappend map_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $synth_vts 0]_SS_nldm_220123.lib
set all_libs $map_libs
foreach vt {LVT RVT SLVT} {
  lappend all_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [lsort -unique $all_libs] {
  read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# Sources in file-list order
if {[info exists ::env(FILE_LISTS)] && $::env(FILE_LISTS) ne ""} {
  set synth_file_lists $::env(FILE_LISTS)
}
set sources {}
foreach list $synth_file_lists {
  set handle [open [file join $root_dir $list]]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources [file join $root_dir $line]
  }
  close $handle
}

set slang_args [list --top $level -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach module $synth_black_boxes {
  lappend slang_args --blackboxed-module $module
}
# Size study only, written apart from the build, which uses the RTL default
if {$lanes ne ""} {
  lappend slang_args -G CFAR_LANES=$lanes
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Memories to word registers
# Done before synth can join two words into one wide read or copy a read
# pointer into the read port. Both leave flops that the sign-off's rtl check
# cannot pair with the RTL (check_bank_q[1] came out as check_bank_q[0][5:3]).
yosys proc
memory -nowiden -nordff

# A register whose output the RTL marks keep stays a register of its own:
# synthesis would otherwise merge equal pipeline stages, such as two ends'
# copies of one level, into one register that drives both
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*ff* %i

# Coarse synthesis, then keep only the larger modules as hierarchy
synth -top $level -run :fine
foreach box [tee -q -s result.string select -list-mod =A:blackbox] {
  set cost 100000
  if {[rtlil::has_attr -mod $box area]} {
    set cost [expr {int(ceil([rtlil::get_attr -mod -string $box area] / 0.08748))}]
  }
  rtlil::set_attr -mod -uint $box gate_cost_equivalent $cost
}
keep_hierarchy -min_cost $synth_keep_cost
synth -top $level -flatten -run coarse:fine
synth -top $level -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Readable register names
splitnets
yosys rename -wire

# Flops to DFFHQN, so that the scan step can swap them for SDFHx1
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Gate mapping for delay at the clock period
setundef -zero
set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vt_tags 0]"
puts $handle "set_load 3.9"
close $handle
abc {*}$abc_libs {*}$dont_use -constr $constraints -D $synth_clock_period \
  -script "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $synth_vt_tags 0] H -locell TIELOx1_ASAP7_75t_[lindex $synth_vt_tags 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $synth_vt_tags 0] A Y
check -assert -mapped

# Cell counts per module and in total
set stat_libs {}
foreach lib [lsort -unique $all_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build_dir/synth_stats.txt stat {*}$stat_libs -liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v

# A hardened block is used as built, so its instances carry no parameters
foreach module $synth_black_boxes {
  set handle [open $build_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  regsub -all "(\n\\s*$module) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $netlist {\1} netlist
  set handle [open $build_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
