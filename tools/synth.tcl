lassign $argv out threads lib_dir cells
set top fec_decoder
file mkdir $out

# libraries, slow corner
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
    }
}
read_liberty {*}$libs
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

# approved cells only
set list [open $cells/dont_use.txt]
set barred [split [string trim [read $list]] "\n"]
close $list
if {![llength $barred]} {
    error "$cells/dont_use.txt is empty"
}
# scan flops come in later by swap, and DFFHQx4 has no scan twin
lappend barred {SDF*_ASAP7_75t_*} {DFFHQx4_ASAP7_75t_*}
set_dont_use $barred

# design
read_rtl -top $top {*}[lsort [glob rtl/*.v]]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $threads

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

synthesize -stages $out/stages

# netlist and records
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_choices > $out/choices.txt

# reports
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/timing.txt
report_check_types > $out/design_rules.txt

# instances by unit, two levels deep
array set count {}
array set area {}
foreach cell [get_cells *] {
    set path [split [regsub -all {\[\d+\]} [get_full_name $cell] {[*]}] ./]
    set units [list (all) [lindex $path 0]]
    if {[llength $path] == 1} {
        set units {(all) (top)}
    } elseif {[llength $path] > 2} {
        lappend units [join [lrange $path 0 1] .]
    }
    foreach unit $units {
        if {![info exists count($unit)]} {
            set count($unit) 0
            set area($unit) 0.0
        }
        incr count($unit)
        set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    }
}
set table [open $out/units.tsv w]
puts $table "unit\tinstances\tarea_um2"
foreach unit [lsort [array names count]] {
    puts $table [format "%s\t%d\t%.2f" $unit $count($unit) $area($unit)]
}
close $table
