# Threshold flavour mix check

set slvt_limit 32.0
set file $env(CHECK_ODB)
if {![file exists $file]} {
    puts "vt_mix: FAIL, $file is missing"
    exit 1
}
read_db $file

# Count the logic cells by flavour, taps and fill left out
set counts {L 0 R 0 SL 0}
set cells 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        lappend unknown $master
        continue
    }
    dict incr counts $flavour
    incr cells
}
if {[llength $unknown]} {
    puts "vt_mix: FAIL, cells of no known flavour: [lsort -unique $unknown]"
    exit 1
}
if {!$cells} {
    puts "vt_mix: FAIL, $file holds no logic cell"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt_mix: %d cells, LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "vt_mix: SLVT share %.1f%% against at most %.0f%%" $share $slvt_limit]
if {$share > $slvt_limit} {
    puts "vt_mix: FAIL"
    exit 1
}
puts "vt_mix: PASS"
