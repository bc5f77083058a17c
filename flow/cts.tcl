# Clock tree synthesis

source [file join [file dirname [info script]] setup.tcl]
read_db $build/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the register files off their clock nets
# The tree builder gives macros a tree of their own, clocked well ahead of the flops. Their
# clock pins are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pins {}
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend pins $iterm
        set name [[$iterm getNet] getName]
        $iterm disconnect
    }
    lappend macro_clocks $inst $pins $name
}
puts "cts: took the clock pins of [expr {[llength $macro_clocks] / 3}] register files off the tree"

# Build both trees
set clock_buffer BUFx12_ASAP7_75t_$primary_tag
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets

# Return the leaf nets below a clock net that clock flops, each with its driver
proc leaf_nets {net} {
    set leaves {}
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match BUF* $master]} {
            # Dummy loads that balance the tree drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } elseif {[string match SDFH* $master]} {
            incr flops
        }
    }
    if {$flops && $driver ne ""} {
        lappend leaves [list $net $driver]
    }
    return $leaves
}

# Give each register file a clock buffer of its own beside its clock pins
# The two pins load 50 fF, several times a leaf's flops. On a leaf they made it 100 ps late, so
# the address inputs missed hold by that much. The buffer is fed from the net above the nearest
# leaf, so the register file is clocked like the flops of that leaf.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set leaves_by_net {}
foreach {inst pins name} $macro_clocks {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "cts: the clock net $name of [$inst getName] is gone"
    }
    if {![dict exists $leaves_by_net $name]} {
        dict set leaves_by_net $name [leaf_nets $net]
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set parent $net
    set nearest 1e30
    foreach leaf [dict get $leaves_by_net $name] {
        lassign $leaf leaf_net driver
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set parent [[$driver findITerm A] getNet]
        }
    }

    # Place the buffer just outside the pin edge and let detailed placement legalize it
    set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$label]
    set output [odb::dbNet_create $block clknet_macro_$label]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    set gap [expr {2 * $dbu}]
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] on [$buffer getName] from [$parent getName]"
}

# Time with the built tree
# The port budgets count from the mean arrival at the registers, so the constraints are read
# again now that the tree gives each register its latency.
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# Report the insertion delay and its spread over the registers of each clock
foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {ss ff} {
        set times [lsort -real [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]]
        puts [format "cts: %-10s %s latency mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d registers" \
            $clock $corner [sta::time_sta_ui [dict get $means $corner]] [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold with a margin for the top level
# Setup is left to the RTL for now. Its repair ran for over 25 minutes without a result, because
# the deepest paths fail by more than sizing and buffering can recover.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# Repair hold on the scan paths too
# The functional constraints hold scan_en at 0, which leaves every scan input untimed. The shift
# constraints replace the functional ones for this repair and are then read back.
read_sdc [file join [file dirname $env(SDC)] shift.sdc]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_sdc $env(SDC)

# Drop the shift budget of the scan outputs, which the functional constraints leave unset
unset_output_delay [get_ports {scan_out[*]}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/cts.odb
