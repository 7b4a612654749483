add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: M1 and M2 rails under an M8 and M9 mesh, whose M9 straps are the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.0

# The rails run parallel to M8 and a rail under a strap of the other net has no way up, so each M9 strap
# has an M7 strap right beneath it. The via stacks to the rails end there, in the column that the M9 stacks
# would close anyway.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 21.6 -offset 3.528

# V6 and V8 need the wider cut pitch, or the deck flags their spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across the M4 supply pins, stacked up to the M8 mesh
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x34} -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
