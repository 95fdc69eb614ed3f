# Lane power grid: met1 rails and met4 straps, supply pins on met4

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins the met4 straps from its met5 straps, so they are the lane's pins
define_pdn_grid -name lane_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid lane_grid -layers {met1 met4}
