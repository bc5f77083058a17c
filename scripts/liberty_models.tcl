# Cell models from Liberty

yosys -import
source $env(TECH)

# Read the functions of every cell at the slow corner
# The clock gate has no function that Yosys reads, so it is left out and its own model is used.
foreach lib $cell_libs(SS) {
    set plain [file join $env(WORK) [file tail [string map {.gz {}} $lib]]]
    if {[string match *.gz $lib]} {
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    read_liberty -ignore_miss_func -ignore_redef $plain
    file delete $plain
}
write_verilog -noattr $env(WORK)/cells.v
