yosys -import
package require json

set build_dir $::env(SYNTH_DIR)
set top $::env(DESIGN)
set period_ps $::env(SYNTH_PERIOD_PS)
set platform $::env(PLATFORM_DIR)
file mkdir $build_dir

# DESIGN FILES
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set files [dict get $design files]
set include_dirs {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
  set include_dirs [dict get $design inc]
}

# LIBERTY
set seq_libs {}
set comb_libs {}
foreach vt $::env(VT_LIST) {
  lappend seq_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend comb_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach lib [concat $seq_libs $comb_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set slang_args [list --top $top --keep-hierarchy --compat=vcs --ignore-assertions]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
if {$::env(ENGINES) ne ""} {
  lappend slang_args -G ENGINES=$::env(ENGINES)
}
foreach cell [concat $::env(MACROS) $::env(CLOCK_GATE_CELL)] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$files
# Declarations with initial values would otherwise keep them as flop init attributes
setattr -unset init
hierarchy -check -top $top

# Units keep their own module until mapping, so that cells can be counted by unit
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 $unit ${unit}\$*
}
flatten

# GENERIC SYNTHESIS
synth -top $top -hieropt -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# CLOCK GATES
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops take the name of the register bit they drive, so equivalence can pair them
splitnets -ports A:keep_hierarchy
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# FLOPS
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use
opt

# COMBINATIONAL MAPPING
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set liberty_args {}
foreach lib $comb_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUFFER)

# REPORTS BY UNIT
set stat_libs {}
foreach lib [concat $seq_libs $comb_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build_dir/stat_units.json stat -json {*}$stat_libs -top $top
tee -q -o $build_dir/stat_units.txt stat {*}$stat_libs -top $top

# Stat prints its Liberty messages ahead of the JSON
set handle [open $build_dir/stat_units.json]
set text [read $handle]
close $handle
set modules [dict get [json::json2dict [string range $text [string first "\{" $text] end]] modules]
set macro_area 0.0
foreach lib $macro_libs {
  set handle [open $lib]
  regexp {area\s*:\s*([0-9.]+)} [read $handle] -> macro_area
  close $handle
}
set units [dict create]
set macro_count 0
set child_area 0.0
set unit_map [open $build_dir/unit_instances.txt w]
dict for {module figures} $modules {
  set unit [lindex [split [string trimleft $module \\] \$] 0]
  if {$unit ne $top} {
    set child_area [expr {$child_area + [dict get $figures area]}]
    puts $unit_map "[string range $module [string first \$$top. $module]+[string length \$$top.] end] $unit"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {copies 0 cells 0 flops 0 gates 0 area 0.0}
  }
  set module_cells [expr {[dict get $figures num_cells] - [dict get $figures num_submodules]}]
  set module_area [dict get $figures area]
  set module_flops 0
  set module_gates 0
  foreach {cell count} [dict get $figures num_cells_by_type] {
    if {[regexp {^(DFF|SDF)} $cell]} {
      incr module_flops $count
    }
    if {[regexp {^ICG} $cell]} {
      incr module_gates $count
    }
    if {$cell in $::env(MACROS)} {
      incr macro_count $count
      incr module_cells -$count
      set module_area [expr {$module_area - $count * $macro_area}]
    }
  }
  dict with units $unit {
    incr copies
    incr cells $module_cells
    incr flops $module_flops
    incr gates $module_gates
    set area [expr {$area + $module_area}]
  }
}
close $unit_map

# The top module's area includes its units
dict with units $top {
  set area [expr {$area - $child_area}]
}

set handle [open $build_dir/units.txt w]
puts $handle [format "%-20s %6s %9s %7s %6s %10s" unit copies cells flops gates area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $handle [format "%-20s %6d %9d %7d %6d %10.1f" $unit [dict get $entry copies] [dict get $entry cells] \
    [dict get $entry flops] [dict get $entry gates] [dict get $entry area]]
  incr total_cells [dict get $entry cells]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $handle [format "%-20s %6s %9d %7s %6s %10.1f" total "" $total_cells "" "" $total_area]

# PLACED-INSTANCE ESTIMATE
# Four hold buffers on each of the 34 input nets of every macro, one hold buffer for every four scan
# flops, one tree buffer for every 20 clock sinks and 5% of the cells in repair buffers
set flops 0
set gates 0
dict for {unit entry} $units {
  incr flops [dict get $entry flops]
  incr gates [dict get $entry gates]
}
set macro_hold [expr {$macro_count * 34 * 4}]
set flop_hold [expr {$flops / 4}]
set tree [expr {($flops + $gates) / 20}]
set repair [expr {round(0.05 * $total_cells)}]
puts $handle [format "\nplaced estimate %d = %d cells + %d macro hold + %d flop hold + %d tree + %d repair" \
  [expr {$total_cells + $macro_hold + $flop_hold + $tree + $repair}] $total_cells $macro_hold $flop_hold $tree $repair]
close $handle

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $build_dir/stat_flat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/$top.v
