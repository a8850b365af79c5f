yosys -import
source flow/config.tcl
file mkdir $reports

# libraries
set map_liberty [cell_liberty SS $primary_vt]
foreach file [concat $map_liberty $macro_libs] {
  read_liberty -lib $file
}

# sources
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] ni $macro_masters} {
    lappend sources $file
  }
}
read_slang --best-effort-hierarchy --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design

# synchronizers
# Each instance of a synchronizer wrapper is its own module, named after its instance path.
# The list keeps scan chains from ending on a synchronizer once the netlist is flat.
set file [open $build/synchronizers.txt w]
foreach module [tee -q -s result.string select -list rop_sync* rop_reset_sync*] {
  set parts [split $module $]
  if {[string first / $module] < 0 && [llength $parts] == 2} {
    puts $file [string range [lindex $parts 1] [string length $design.] end]
  }
}
close $file

# The platform bars ICG cells from mapping, but the clock gates that the RTL instantiates must stay.
setattr -set keep 1 t:ICGx1_ASAP7_75t_$primary_vt

# generic synthesis
# The blend lane holds the loop of the design. It is mapped on its own, because ABC relaxes every
# cone of a module to the delay of that module's slowest path.
setattr -mod -set keep_hierarchy 1 rop_blend_lane*
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops
yosys rename -wire
set dont_use_args {}
foreach pattern $synthesis_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $map_liberty *SEQ*] {*}$dont_use_args
opt

# gates
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach file $map_liberty {
  lappend liberty_args -liberty $file
}
abc -D $abc_delay_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
setattr -mod -unset keep_hierarchy rop_blend_lane*
flatten
opt_clean -purge

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# reports
set stat_args {}
foreach file [concat $map_liberty $macro_libs] {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
