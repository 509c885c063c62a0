yosys -import
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set out_dir $::env(SYNTH_DIR)
set lanes $::env(LANES)
set period $::env(SYNTH_PERIOD_PS)
file mkdir $out_dir

# ABC reads no compressed Liberty, so the mapping libraries are unpacked into the build folder. It also
# crashes on the sequential group, which dfflibmap covers.
set lib_copy_dir [file join $out_dir lib]
file mkdir $lib_copy_dir
set synth_libs {}
foreach lib $cell_libs(slow) {
  if {![regexp {_(SEQ_)?([A-Z]+VT)_SS_} [file tail $lib] -> seq vt] || $seq ne "" || $vt ni $::env(SYNTH_VT)} {
    continue
  }
  set copy [file join $lib_copy_dir [file rootname [file tail $lib]]]
  if {[file extension $lib] eq ".gz"} {
    set input [open $lib rb]
    zlib push gunzip $input
    set output [open $copy wb]
    fcopy $input $output
    close $input
    close $output
  } else {
    file copy -force $lib [file join $lib_copy_dir [file tail $lib]]
    set copy [file join $lib_copy_dir [file tail $lib]]
  }
  lappend synth_libs $copy
}

# libraries as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs(slow) {*}$macro_libs

read_slang --top $design --keep-hierarchy --compat=vcs --ignore-assertions -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# coarse synthesis, flat
# -nordff keeps the registers in front of and behind the small arrays' read ports as the RTL's own flops.
# Merged into the ports, they came out as flops of the read address, which no register of the RTL matches.
synth -flatten -noabc -nordff -run :fine -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]

# The scan step keeps the reset synchronizers' flops, which need an asynchronous reset, and finds them
# by these instance paths, since flattening drops the module boundaries.
set scopes [tee -q -s result.string select -list t:\$scopeinfo a:module=smg_reset_sync* %i]
set channel [open [file join $out_dir reset_sync.txt] w]
foreach scope [split [string trim $scopes] \n] {
  puts $channel [string range $scope [string length $design/] end]
}
close $channel
delete t:\$scopeinfo

# fine synthesis
synth -top $design -noabc -nordff -run fine: -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
chformal -remove
renames -wire
opt -purge

# flops on the primary threshold
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $cell_libs(slow) *SEQ_[lindex $vt_flavors 0]_SS_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# gate mapping for delay at the slow corner
set constraint_file [file join $out_dir abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
abc -script [file join $::env(FLOW_HOME) scripts abc_speed.script] {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $driver_cell A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $design.v]

# counts
set stat_args {}
foreach lib [concat $cell_libs(slow) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o [file join $out_dir stat_full.txt] stat {*}$stat_args

proc count {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed \n]]
}

set cells [count $design/t:*]
set flops [count $design/t:DFF*ASAP7* $design/t:SDF*ASAP7*]
set latches [count $design/t:DHL*ASAP7* $design/t:DLL*ASAP7*]
set gates [count $design/t:ICG*ASAP7*]
set macros 0
foreach name $macro_names {
  incr macros [count $design/t:$name]
}
set slvt [count $design/t:*_ASAP7_75t_SL]

set cell_area 0.0
set macro_area 0.0
set channel [open [file join $out_dir stat_full.txt]]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*([0-9]+)\s+([0-9.eE+-]+)\s+(\S+)$} $line -> number area name]} {
    continue
  }
  if {[string match *_ASAP7_75t_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {$name in $macro_names} {
    set macro_area [expr {$macro_area + $area}]
  }
}
close $channel

set channel [open [file join $out_dir stat.txt] w]
puts $channel [format "%-16s %s" design $design]
puts $channel [format "%-16s %s" LANES $lanes]
puts $channel [format "%-16s %d" cells $cells]
puts $channel [format "%-16s %d" flops $flops]
puts $channel [format "%-16s %d" latches $latches]
puts $channel [format "%-16s %d" clock_gates $gates]
puts $channel [format "%-16s %d" macros $macros]
puts $channel [format "%-16s %d" slvt_cells $slvt]
puts $channel [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-16s %.0f" macro_area_um2 $macro_area]
close $channel
puts [read [open [file join $out_dir stat.txt]]]
