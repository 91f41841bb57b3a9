# Functional mode (ps, fF)

# Clocks
create_clock -name clk -period 868 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode off in functional mode: clock gates follow their enables, macros are enabled
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sce_env.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# West interface, first pass
set west_in [get_ports {west_valid west_data[*] west_sof west_eol}]
set_input_delay {*}$core -max 304 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 304 [get_ports west_ready]
set_output_delay {*}$core -min 0 [get_ports west_ready]

# North interface, second pass
set north_in [get_ports {north_valid north_data[*]}]
set_input_delay {*}$core -max 434 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 434 [get_ports north_ready]
set_output_delay {*}$core -min 0 [get_ports north_ready]

# East interface, corrected pixels
set east_out [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core -max 347 $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max 347 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets, each in its own domain
set_input_delay {*}$core -max 434 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 434 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Test ports, static here; chain 7 holds the ring_clk flops
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 434 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_input_delay {*}$ring -max 434 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 434 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_output_delay {*}$ring -max 434 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] sce_crossings.sdc]
