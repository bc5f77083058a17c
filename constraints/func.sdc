# Functional mode

set core_period 1000
set fabric_period 1250
set scan_enable 0

source [file join [file dirname [info script]] rop_slice.sdc]

# The scan ports carry no budget here. scan_en is held low, so scan_in reaches no register
# and scan_out is driven by no path that this mode times.
