# Thunersee-ROP slice constraints

# Units are ps and fF, as in the kit's Liberty.
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode selection
# Hold scan_en at the mode's value (0 in func, 1 in shift), so that each mode times only the
# flop inputs that it uses.
set_case_analysis $scan_enable [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% both ways, because the kit ships only their typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Every input, clocks included, is driven by a BUFx4 of the primary flavour, and every output
# sees 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fragment link and result
set outside [at_mean_arrival core_clk]
set link_inputs [get_ports {frag_valid frag_data[*]}]
set link_outputs [get_ports {frag_ready frag_result_*}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Fabric port
set outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_id[*] fab_rsp_last fab_rsp_data[*]}]
set fabric_outputs [get_ports {fab_req_valid fab_req_write fab_req_last fab_req_id[*] fab_req_addr[*] fab_req_data[*] fab_rsp_ready}]
set_input_delay {*}$outside -max 625 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 625 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Pass-through bus
set_input_delay {*}$outside -max 565 [get_ports {xbus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xbus_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {xbus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbus_out[*]}]

# Resets
# Bound each reset pin to one core period and drop its hold check, because both pins are
# asynchronous and reach only the reset synchronizers and their clears.
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Clock-domain crossings
# Only the FIFO words, the replay rows of l2_port and the synchronizers' first stages may take
# data from the other clock. The fabric side reads a write-back beat straight from its replay
# row, which stays unchanged from before the request word crosses until the acceptance count
# returns.
# Both are split by their own clock, so that no exception reaches a path inside one domain, such
# as the synchronous reset into a first stage.
foreach clock {core_clk fabric_clk} {
    set words($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[string match {*u_*_fifo.gen_row*word*} $name] || [string match {*u_l2_port.gen_slot*_half*} $name]} {
            lappend words($clock) $cell
        }
    }
    set first_stages($clock) {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match {*u_sync.capture*/D} [get_full_name $pin]]} {
            lappend first_stages($clock) $pin
        }
    }
}

# Bound core-to-fabric crossings to one core period and drop their hold check, because a FIFO
# word is read only after its synchronized pointer shows it written, and a first stage captures
# a gray pointer or a single bit whatever the clock phase.
set_max_delay 1000 -ignore_clock_latency -from $words(core_clk) -to [get_clocks fabric_clk]
set_false_path -hold -from $words(core_clk) -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages(fabric_clk)
set_false_path -hold -from [get_clocks core_clk] -to $first_stages(fabric_clk)

# Bound fabric-to-core crossings alike, for the same reasons.
set_max_delay 1000 -ignore_clock_latency -from $words(fabric_clk) -to [get_clocks core_clk]
set_false_path -hold -from $words(fabric_clk) -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $first_stages(core_clk)
set_false_path -hold -from [get_clocks fabric_clk] -to $first_stages(core_clk)
