# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {disp_clk disp_video[*] disp_hsync disp_vsync disp_de}]
set_load 5.0 [get_ports {stat_vlink_sync stat_slink_sync stat_frame_lock stat_alarm scan_out[*]}]

# VIDEO AND SYMBOLOGY LINKS
set_input_delay -clock vlink_clk -max 8.5 [get_ports {vlink_data[*]}]
set_input_delay -clock vlink_clk -min 1.0 [get_ports {vlink_data[*]}]
set_input_delay -clock slink_clk -max 8.5 [get_ports {slink_data[*]}]
set_input_delay -clock slink_clk -min 1.0 [get_ports {slink_data[*]}]

# DISPLAY OUTPUTS
set_output_delay -clock disp_clk -max 7.8 [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]
set_output_delay -clock disp_clk -min -1.5 [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]
# Pixels change on every second rising edge of core_clk, one and a half core cycles before disp_clk rises.
# Setup is checked from the rising edge a full core cycle ahead of the nearest one.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]
# Hold is checked against the next pixel change, half a core cycle after the disp_clk edge.
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]

# STATUS OUTPUTS
set_output_delay -clock core_clk -max 4.0 [get_ports {stat_vlink_sync stat_slink_sync stat_frame_lock stat_alarm}]
set_output_delay -clock core_clk -min 0.0 [get_ports {stat_vlink_sync stat_slink_sync stat_frame_lock stat_alarm}]

# SCAN PORTS
set_output_delay -clock core_clk -max 4.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
