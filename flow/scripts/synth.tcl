yosys -import
source $::env(FLOW_SETTINGS)
set reports $::env(FLOW_REPORTS)

# cells and macros as black boxes
foreach lib [concat $lib_files(ss,L) $lib_files(ss,R) $macro_libs] {
  read_liberty -lib $lib
}

read_slang --keep-hierarchy --top $top {*}[lmap dir $::env(RTL_INC) {string cat -I $dir}] {*}$::env(RTL_FILES)
hierarchy -check -top $top

# coarse, keeping the large modules for the report by module
synth -top $top -run :fine
# kit cells count as one gate each for the size estimate
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
# kit cells count as one gate each in the size estimate
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $synth_keep_cost
# The reordering change rewrites the hold match alone, so its cells stay apart from the select loop and
# keep names that an ECO can find.
foreach module $synth_eco_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}
synth -top $top -flatten -run coarse:fine
synth -top $top -noabc -run fine:check

# registers take the names of the wires they drive, before a purge leaves only port names
yosys rename -wire -suffix _reg {t:$_*DFF*}
splitnets
opt -purge

# flops, then logic for the slow corner
set dont_use {}
foreach pattern $synth_dont_use { lappend dont_use -dont_use $pattern }
set seq_lib [lsearch -inline $lib_files(ss,L) *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use
yosys select -assert-count $synth_async_flops t:DFFASR*
yosys select -assert-count $synth_async_flops t:DFFASR* n:*reset_sync.stage* %i
opt
setundef -zero
set liberty_args {}
foreach lib $lib_files(ss,L) { lappend liberty_args -liberty $lib }
abc -D $synth_period {*}$liberty_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean -purge

foreach lib [concat $lib_files(ss,R) $macro_libs] { lappend liberty_args -liberty $lib }
tee -q -o $reports/synth_stat_hier.txt stat {*}$liberty_args
tee -q -o $reports/synth_stat.json stat -json {*}$liberty_args

# cell table by module, each module's own cells without its submodules
package require json
set stat [json::json2dict [read [open $reports/synth_stat.json]]]
set modules [dict get $stat modules]
set table [open $reports/synth_stat.txt w]
puts $table [format "%-58s %8s %8s %10s" module cells flops "area um2"]
set totals {0 0 0.0}
foreach module [lsort [dict keys $modules]] {
  set cells 0
  set flops 0
  set area [expr {[dict exists $modules $module area] ? [dict get $modules $module area] : 0.0}]
  dict for {type count} [dict get $modules $module num_cells_by_type] {
    set submodule [string cat \\ $type]
    if {[dict exists $modules $submodule]} {
      if {[dict exists $modules $submodule area]} {
        set area [expr {$area - $count * [dict get $modules $submodule area]}]
      }
      continue
    }
    incr cells $count
    if {[regexp {^\\?(DFF|SDF)} $type]} {
      incr flops $count
    }
  }
  puts $table [format "%-58s %8d %8d %10.1f" [string trimleft $module \\] $cells $flops $area]
  lassign $totals total_cells total_flops total_area
  set totals [list [expr {$total_cells + $cells}] [expr {$total_flops + $flops}] [expr {$total_area + $area}]]
}
puts $table [format "%-58s %8d %8d %10.1f" total {*}$totals]
close $table

# the kept modules were only for the table
foreach module $synth_eco_modules {
  yosys rename -enumerate -pattern ${module}_% $module*/t:*
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert
yosys select -assert-none {t:$mem_v2} {t:$mem}
tee -q -o $reports/synth_stat_flat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_OUTPUT)
