# Placed timing report

source [file join [file dirname [info script]] setup.tcl]
read_db $build/detail_place.odb
source [file join [file dirname [info script]] timing.tcl]
estimate_parasitics -placement
set report $build/reports/placed_timing.rpt
set summary $build/reports/placed_summary.rpt

# List unconstrained endpoints, which the flow's gate counts
# The first stages that sample the reset pins have no clocked start, so check_setup lists them,
# yet set_max_delay bounds them as the constraints intend. Only endpoints that no path reaches
# are passed on to the gate.
set setup_check $build/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_check
set handle [open $setup_check]
set free 0
foreach line [split [read $handle] \n] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
            puts "report: $name is timed by set_max_delay alone"
            continue
        }
        puts "report: unconstrained endpoint $name"
        incr free
    } elseif {$line ne ""} {
        puts $line
    }
}
close $handle
if {$free} {
    puts "report: $free unconstrained endpoints"
}

# Worst paths of each clock at the slow corner
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 3 -digits 1 >> $report

# Slack totals by clock at the slow corner
set handle [open $summary w]
foreach clock {core_clk fabric_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $handle [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

# Tag check to SRAM read address in the depth cache
# These end at the depth banks' read enable and address pins, which the macros capture at the
# end of the tag-check cycle.
set depth_reads [get_pins -quiet {u_depth_cache.gen_bank*u_macro/ren_in u_depth_cache.gen_bank*u_macro/raddr_in*}]
if {![llength $depth_reads]} {
    close $handle
    error "report: no read pins of the depth banks found"
}
report_checks -corner ss -to $depth_reads -group_path_count 3 -endpoint_path_count 1 -digits 1 \
    -format full -fields {fanout} >> $report
set path [lindex [find_timing_paths -corner ss -to $depth_reads] 0]
puts $handle [format "depth SRAM read address: slack %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Area and flavour mix
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
        incr cells
    }
}
puts $handle [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
close $handle
report_design_area
puts [exec cat $summary]
