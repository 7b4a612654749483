create_clock -name clk -period 1017.2500 [get_ports {clk}]
set_clock_uncertainty -setup 31.0000 clk
set_propagated_clock [get_clocks {clk}]

# port budgets left as the project's SDC computes them
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 460 [get_ports {s_ch_tvalid}]
set_output_delay -clock [get_clocks {clk}] -max [expr {1017.25 - 557.25}] [get_ports {s_ch_tready}]
proc budget {port} {
  return 410
}
set_input_delay -clock [get_clocks {clk}] -max [budget s_desc_tvalid] [get_ports {s_desc_tvalid}]
set_output_delay -clock $clock -max 510.0000 [get_ports {m_res_tvalid}]

# plain commands, which pass
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hresetn}]\
           [get_ports {rst_n}]] 1000.0000
set_input_delay 460.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_boundary.base[0]$_DFF_P_/CLK}] [get_ports {s_ch_tlast}]
