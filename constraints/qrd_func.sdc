set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# scan_en is tied low in mission mode, which selects the functional data input of every scan flop and
# the functional enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate of the standard cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# clk: channel stream
set clk_outside [at_mean_arrival clk]
set channel_in [get_ports {s_ch_tvalid s_ch_tdata[*] s_ch_tlast}]
set_input_delay {*}$clk_outside -max 460 $channel_in
set_input_delay {*}$clk_outside -min 0 $channel_in
set_output_delay {*}$clk_outside -max 460 [get_ports s_ch_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_ch_tready]

# clk: descriptor stream
set descriptor_in [get_ports {s_desc_tvalid s_desc_tdata[*]}]
set_input_delay {*}$clk_outside -max 410 $descriptor_in
set_input_delay {*}$clk_outside -min 0 $descriptor_in
set_output_delay {*}$clk_outside -max 410 [get_ports s_desc_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_desc_tready]

# clk: result stream
set result_out [get_ports {m_res_tvalid m_res_tdata[*] m_res_tlast}]
set_output_delay {*}$clk_outside -max 510 $result_out
set_output_delay {*}$clk_outside -min 0 $result_out
set_input_delay {*}$clk_outside -max 510 [get_ports m_res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_res_tready]

# hclk: AHB-Lite slave and interrupt
set hclk_outside [at_mean_arrival hclk]
set ahb_in [get_ports {s_ahb_hsel s_ahb_hready s_ahb_haddr[*] s_ahb_htrans[*] s_ahb_hwrite s_ahb_hsize[*] s_ahb_hwdata[*]}]
set ahb_out [get_ports {s_ahb_hreadyout s_ahb_hresp s_ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# scan ports
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$clk_outside -max 400 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 400 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$hclk_outside -max 400 [get_ports {scan_in[11]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$hclk_outside -max 400 [get_ports {scan_out[11]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[11]}]

# crossings
# clk and hclk are asynchronous. Every path between them ends on a two-stage synchroniser or on data that a
# four-phase handshake holds stable, so the delay is bounded to 1000 ps and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound applies from hclk to clk, for the enable level, the configuration and the command handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and hresetn are asserted and released at any time and reach only the first stage of their domain's
# reset synchroniser, so the delay is bounded to 1000 ps and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# transitions
set_max_transition 250 [current_design]
set_max_transition 150 -clock_path [all_clocks]
