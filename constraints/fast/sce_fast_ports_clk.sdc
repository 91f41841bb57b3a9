# Ports of the clk domain in functional mode, 1.25 GHz grade (ps). Each budget is
# that of the 1.152 GHz design scaled by 800/868 and rounded up.

# West interface, first pass
set west_in [get_ports {west_valid west_data[*] west_sof west_eol}]
set_input_delay {*}$core -max 281 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 281 [get_ports west_ready]
set_output_delay {*}$core -min 0 [get_ports west_ready]

# North interface, second pass
set north_in [get_ports {north_valid north_data[*]}]
set_input_delay {*}$core -max 400 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 400 [get_ports north_ready]
set_output_delay {*}$core -min 0 [get_ports north_ready]

# East interface, corrected pixels
set east_out [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core -max 320 $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max 320 [get_ports east_ready]
set_input_delay {*}$core -min 0 [get_ports east_ready]

# Core reset
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test ports of the core domain, static here
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 400 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 400 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
