# Top power grid: met1 rails, met4 vertical and met5 horizontal straps, with
# the SRAM rings and the lanes' met4 straps joined from met5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -halo {8 8 8 8}
add_pdn_connect -grid sram_grid -layers {met4 met5}

define_pdn_grid -name lane_grid -voltage_domains CORE -macro -grid_over_boundary -cells lane -halo {8 8 8 8}
add_pdn_connect -grid lane_grid -layers {met4 met5}
