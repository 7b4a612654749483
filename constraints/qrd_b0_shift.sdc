source [file join [file dirname [info script]] qrd_shift.sdc]

# B0 stepping
# The foundry's B0 reliability guidance raises hold uncertainty to 10 ps and cuts the data transition
# limit to 180 ps. Every other figure is A0's.
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
set_max_transition 180 [current_design]
