# Timing repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] gate_views.tcl]
source $env(TECH)
set build $env(BUILD)
set platform [file join $env(FLOW_HOME) platforms asap7]
set_thread_count $threads
suppress_message STA 1111
suppress_message STA 1212

# Read both corners with clock gates that pass the clock in shift mode, so that the shift
# repair sees the registers behind every clock gate
read_ungated_corners $build/ungated_views
set input $env(ECO_INPUT)
set output $env(ECO_OUTPUT)
read_db $input.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_repair.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_$primary_tag
set markers 0

# Margins
# Setup and hold keep 5 and 8 ps over the routed parasitics. The new cells' short wires add
# little once routed, and hold at the GPU top reads 4 to 6 ps worse than in the block alone.
# Clock pins are held to 50 ps of slew at SS, which kept them under 45 ps at TT in run 009,
# against the limit of 60 ps at TT.
set setup_margin 5
set hold_margin 8
set clock_slew_limit 50
# Port registers are held within 40 ps of their clock's mean at SS and FF, against sign-off's
# 50 ps at every corner: the buffers of this stage's hoisting are timed here without their
# routed wires.
set port_skew_limit 40

# Read the routed wires' parasitics
# ASAP7 ships one rule set, so both corners get the same parasitics, extracted in a session of
# their own (flow/extract.tcl). Each corner reads them, as the final report does, whose slack
# equalled sign-off's in run 009.
foreach corner {ss ff} {
    read_spef -corner $corner $input.spef
}

# Return each net's pins and each cell's master
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Remove a net's routed wires
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Return the net of a pin as the router names it, or NULL
proc pin_net {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return NULL
}

# Run the detailed router on the changed nets
proc route_changed_nets {} {
    upvar #0 violations violations
    detailed_route -output_drc $violations -verbose 1
}

# Return each port register's clock pin that sits more than limit (ps) from its clock's mean at
# SS or FF, with its signed offsets in ps
proc off_port_registers {limit} {
    set registers [timed_port_registers]
    set off {}
    foreach clock {core_clk fabric_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            if {![dict exists $registers [get_full_name [$pin instance]]]} continue
            set offsets [lmap corner {ss ff} {
                expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui [dict get $means $corner]]}
            }]
            if {max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) > $limit} {
                dict set off $pin $offsets
            }
        }
    }
    return $off
}

# Return a pin's latest rising clock arrival at a corner, in ps
proc clock_arrival_at {pin corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> found] && $found eq $corner
            && ($latest eq "" || [$path arrival] > $latest)} {
            set latest [$path arrival]
        }
    }
    $paths finish
    return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# Feed the clock buffer of each late port register from one level higher
# A leaf that the tree stage or this stage buffered for slow clock pins clocks its port
# registers one buffer after their clock's mean: run 010's u_tex_addr.input_hq[192] sat
# 62.9 ps late at SS against sign-off's 50 ps. Its buffer then takes its input from the net
# above the leaf's driver, in parallel with that driver, when that brings the register within
# the limit at SS and FF. The gain is counted as the driver's delay from input to output.
proc hoist_late_port_buffers {limit} {
    set count 0
    set done {}
    dict for {pin offsets} [off_port_registers $limit] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set leaf [[$inst findITerm CLK] getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {[dict exists $done [$buffer getName]]} continue
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            puts "eco: port register $name at [lmap o $offsets {format %+.1f $o}] ps is not behind a clock buffer"
            continue
        }
        set middle [[$buffer findITerm A] getNet]
        set driver [[$middle getFirstOutput] getInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "eco: port register $name at [lmap o $offsets {format %+.1f $o}] ps has no clock buffer above its own"
            continue
        }
        set gains [lmap corner {ss ff} {
            expr {[clock_arrival_at [get_pins [$driver getName]/Y] $corner]
                - [clock_arrival_at [get_pins [$driver getName]/A] $corner]}
        }]
        set after [lmap offset $offsets gain $gains {expr {$offset - $gain}}]
        if {max(abs([lindex $after 0]), abs([lindex $after 1])) >= max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))} {
            puts "eco: port register $name at [lmap o $offsets {format %+.1f $o}] ps gains nothing from hoisting"
            continue
        }
        set upper [[$driver findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        dict set done [$buffer getName] 1
        puts [format "eco: port register %s at %s ps: %s fed from %s, about %s ps" $name \
            [lmap o $offsets {format %+.1f $o}] [$buffer getName] [$upper getName] [lmap o $after {format %+.1f $o}]]
        incr count
    }
    return $count
}

# Return the count of endpoints and pins that the repair must still mend
proc misses {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slow 0
    foreach pin [sta::all_registers -clock_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_slew_limit} {
            incr slow
        }
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set ports [dict size [off_port_registers $::port_skew_limit]]
    read_sdc [file join [file dirname $::env(SDC)] shift.sdc]
    set shift_hold [sta::worst_slack_cmd min]
    read_sdc $::env(SDC)
    puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d clock pins over %d ps, %d slew or capacitance misses, %d port registers over %d ps" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $shift_hold] $slow $::clock_slew_limit $electrical \
        $ports $::port_skew_limit]
    return [expr {($setup < 0) + ($hold < 0) + ($shift_hold < 0) + $slow + $electrical + $ports}]
}

puts "eco: before repair"
report_tns -digits 1
set repair [misses]
if {$repair} {

    # Note each net's pins and each cell's master
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    set masters_before [dict create]
    set routed_cells {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend routed_cells $inst
        }
    }

    # Repair clock slew, electrical limits, setup and hold
    # Hold goes last, with setup kept, because hold cells on the scan inputs and the register
    # files' inputs must not undo the setup repair.
    set_global_routing_layer_adjustment M2 0.60
    set_global_routing_layer_adjustment M3 0.45
    set_global_routing_layer_adjustment M4-$signal_layer_max 0.20
    global_route -start_incremental
    buffer_slow_clock_pins $clock_slew_limit $clock_buffer clkbuf_eco_[file tail $output]
    hoist_late_port_buffers $port_skew_limit
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    # Free the HB delay cells for hold repair only
    # Freed before the electrical repair, they served it as repeaters: run 010's first repair
    # put 35 HB1xp67 cells on long wires, one with 426 ps of slew on a register file's input,
    # which cost 38 ps of setup.
    unset_dont_use [get_lib_cells */HB*xp67_*]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0

    # Repair hold in shift mode too
    # The shift constraints take the functional ones' place for this repair and are then read
    # back. Hops between chains' flops behind different clock gates are timed only here.
    read_sdc [file join [file dirname $env(SDC)] shift.sdc]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    read_sdc $env(SDC)

    # Legalize only the new and resized cells
    foreach inst $routed_cells {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $routed_cells {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Remove the wires of every net whose pins changed or whose cells were resized or moved
    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set rerouted [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set rerouted $name 1
        }
    }
    set changed_nets [llength [dict keys $rerouted]]

    # Route every net again from its guides
    # In run 014 the router stopped with DRT-1231 (a pin without access point) in its third
    # iteration over the routed design, twice, each time on a pin of a net that the round had not
    # touched (texture_req_addr[1]'s scan enable, then a write pointer's D pin), 40 minutes in,
    # also with the wires of the new and resized cells' row neighbours removed. The first
    # detailed route of the same design met no such pin. So every net's wires are removed, the
    # clock nets' too, and the router routes the whole die again from the global router's guides,
    # which the incremental global route below keeps for unchanged nets and renews for changed
    # ones. It costs about as long as the first detailed route (72 minutes in run 014), against
    # about 40 minutes for each attempt that stopped.
    set all_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        destroy_wire $net
        incr all_nets
    }
    puts "eco: $changed_nets nets changed; the wires of all $all_nets signal and clock nets removed"

    # Route the changed nets
    # The incremental global router reports congestion where the routed design already fills the
    # reduced lower layers (GRT-0116 in the trial on run 009). It renews only the changed nets'
    # guides, which the detailed router then follows, so congestion is allowed here.
    global_route -end_incremental -allow_congestion
    set violations $build/reports/[file tail $output]_drc.rpt
    set route_log $build/logs/[file tail $output]_route.log

    # Route again, after DRT-1231, with the nets of the pins that lost their access points
    # Kept from the earlier rule: each attempt routes from the wires that the last one left in
    # the database.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $route_log route_changed_nets} message]} break
        if {$message ne "DRT-1231" || $attempt == 2} {
            error "eco: the router stopped with $message"
        }
        set handle [open $route_log]
        set lost [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set nets {}
        foreach {line pin} $lost {
            set net [pin_net $pin]
            if {$net eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is on no net of the design"
            }
            destroy_wire $net
            lappend nets [$net getName]
        }
        if {![llength $nets]} {
            error "eco: the router stopped with DRT-1231 and named no pin"
        }
        puts "eco: routing again without the wires of [join $nets {, }]"
    }
    set handle [open $violations]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "eco: $markers violations left"
    if {![design_is_routed]} {
        error "eco: some nets are not routed"
    }
}

if {$markers} {
    error "eco: the router left $markers violations"
}
write_db $output.odb

# Report the result on newly extracted wires
# The database is written first, because extraction drops the router's patches. A round that
# changed nothing passes its input's parasitics on.
if {!$repair} {
    file copy -force $input.spef $output.spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $output.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $output.spef
    }
    puts "eco: after repair"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    misses
}
