# Ports of the ring_clk domain in functional mode, 1.25 GHz grade (ps)

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Ring reset, and chain 7, which holds the ring_clk flops
set_input_delay {*}$ring -max 400 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
