# evb_top ports, from the specification's limits

set period [get_property [get_clocks clk] period]

# drivers and loads
# Set skip_port_drivers when writing timing views, which would otherwise count the driving cell of
# clk into every arc.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {link_* out_ready scan_in* scan_en test_mode}]
}
set_load 0.020 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links
set_input_delay {*}$outside -max 2.9 [get_ports link_*]
set_input_delay {*}$outside -min 0.0 [get_ports link_*]

# output stream
set_output_delay {*}$outside -max 3.3 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data* out_valid}]
set_input_delay {*}$outside -max 3.3 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# status
set_output_delay {*}$outside -max 4.0 [get_ports status_*]
set_output_delay {*}$outside -min 0.0 [get_ports status_*]

# scan and test
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers of the top and the partitions
# (every flop in test mode), so it gets a bound of one cycle in place of a clocked budget, and no
# hold check. The partitions take 40% of it.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
