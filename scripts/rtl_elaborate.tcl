# RTL elaboration for four-state simulation

yosys -import
source $env(TECH)
package require json

set handle [open $env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle

# Keep the macros and the clock gate cell as black boxes
foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty -lib $lib
}

# Elaborate without optimization, which would take X for a free choice
set include_args [lmap dir [dict get $design inc] {string cat -I $dir}]
read_slang --top [dict get $design top] {*}$include_args {*}[dict get $design files]
hierarchy -check -top [dict get $design top]
chformal -remove
delete {t:$print}
yosys proc
bwmuxmap
write_verilog -noattr $env(WORK)/rtl_elaborated.v
