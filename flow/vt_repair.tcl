# Mend the routed layout's last slew misses with faster drivers of the same footprint
#
# In run 015 both repair rounds (flow/eco.tcl) left the same two data pins over the SS Liberty
# limit of 320 ps (323.0 and 326.6 ps after the second), each behind a 50 um or 38 um wire from a
# weak LVT driver. The second round's electrical repair mended 14 other nets and left these two;
# why was not found (its log warns EST-0027: no estimated parasitics, wire-load models used). A
# third round would route the die again and move hold by as much as it mends. This stage gives each
# such pin's driver the next faster threshold voltage (RVT to LVT to SLVT). The kit's three
# flavours of a cell differ only in their implant shapes (the LEF obstructions on LVTN, SLVTN
# and their P twins), so the routed wires stay as they are and the extracted parasitics stay
# valid. The stage fails when a pin stays over its limit or when any setup, hold, slew or
# capacitance miss is left.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] gate_views.tcl]
source $env(TECH)
set build $env(BUILD)
set platform [file join $env(FLOW_HOME) platforms asap7]
set_thread_count $threads
suppress_message STA 1111
suppress_message STA 1212

# Read both corners as the repair rounds do, with their parasitics
read_ungated_corners $build/ungated_views
read_db $build/eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Slew aim
# Pins over 97% of their limit count as misses here. Sign-off extracts the wires itself, and its
# slews were not compared with this stage's pin by pin; 3% of 320 ps is 9.6 ps. The aim is set as
# the design's max transition, which OpenSTA takes with the Liberty limits as the lower of the
# two, and a max transition of 1000 ps gives the Liberty limits back (read_sdc does not).
set slew_limit 320.0
set slew_aim [expr {0.97 * $slew_limit}]

# Return the pins over the aim at SS or FF, from the checker's own report
proc pins_over_aim {} {
    set_max_transition $::slew_aim [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set_max_transition 1000 [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "vt_repair: the slew report names $name, which is no pin of the design"
            }
            lappend pins [list $name $slew $pin]
        } elseif {[string match *VIOLATED* $line]} {
            error "vt_repair: cannot read this line of the slew report: $line"
        }
    }
    return $pins
}

# Return the master of the next faster flavour of a cell, or NULL
proc faster_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        return NULL
    }
    set next [dict get {R L L SL} $flavour]
    return [[ord::get_db] findMaster $stem$next]
}

# Count the misses as the repair rounds do
proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    read_sdc [file join [file dirname $::env(SDC)] shift.sdc]
    set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_sdc $::env(SDC)
    puts [format "vt_repair: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and %d capacitance misses" \
        $setup $hold $shift_hold $slews $caps]
    return [list $setup $hold $shift_hold $slews $caps]
}

puts "vt_repair: before"
misses
set swapped 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set pins [pins_over_aim]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach entry $pins {
        lassign $entry name slew pin
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            error "vt_repair: $name is on no net"
        }
        set found 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            dict set drivers [$inst getName] [list $inst $name $slew]
            set found 1
        }
        if {!$found} {
            error "vt_repair: $name at $slew ps has no cell driving its net"
        }
    }
    set changed 0
    dict for {inst_name entry} $drivers {
        lassign $entry inst name slew
        set master [$inst getMaster]
        set faster [faster_master $master]
        if {$faster eq "NULL"} {
            puts "vt_repair: $name at $slew ps: its driver $inst_name ([$master getName]) has no faster flavour"
            continue
        }
        if {[$inst swapMaster $faster] != 1} {
            error "vt_repair: $inst_name could not take [$faster getName]"
        }
        puts "vt_repair: $name at $slew ps: $inst_name from [$master getName] to [$faster getName]"
        incr changed
        incr swapped
    }
    if {!$changed} break
}
set left [pins_over_aim]
foreach entry $left {
    puts "vt_repair: [lindex $entry 0] still at [lindex $entry 1] ps, over $slew_aim ps"
}
puts "vt_repair: after, $swapped cells swapped"
lassign [misses] setup hold shift_hold slews caps
if {[llength $left] || $setup < 0 || $hold < 0 || $shift_hold < 0 || $slews || $caps} {
    error "vt_repair: misses are left"
}
write_db $build/vt_repair.odb
