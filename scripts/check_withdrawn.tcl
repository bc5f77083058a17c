# Withdrawn memory check

set withdrawn fakeregfile_128x64
set files $env(CHECK_FILES)
set found 0
set read_database 0

if {![llength $files]} {
    puts "withdrawn: FAIL, no file to check"
    exit 1
}

foreach file $files {
    if {![file exists $file]} {
        puts "withdrawn: FAIL, $file is missing"
        exit 1
    }
    set count 0
    switch -glob -- $file {
        *.v {
            # Count instances of the shape in the netlist
            set handle [open $file]
            foreach line [split [read $handle] \n] {
                if {[regexp "^\\s*\\\\?$withdrawn\\s" $line]} {
                    incr count
                }
            }
            close $handle
        }
        *.odb {
            # Count instances and masters of the shape in the database
            if {$read_database} {
                puts "withdrawn: FAIL, give one database at a time"
                exit 1
            }
            read_db $file
            set read_database 1
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] eq $withdrawn} {
                    incr count
                }
            }
        }
        *.gds {
            # Look for the shape's cell name among the layout's structures and references
            set handle [open $file rb]
            set data [read $handle]
            close $handle
            set count [regexp -all -- $withdrawn $data]
        }
        default {
            puts "withdrawn: FAIL, $file is of no known kind"
            exit 1
        }
    }
    puts "withdrawn: $file names $withdrawn $count times"
    incr found $count
}

if {$found} {
    puts "withdrawn: FAIL"
    exit 1
}
puts "withdrawn: PASS"
