# Power grid

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power VPWR -ground VGND

define_pdn_grid -name core_grid -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 40.0 -offset 20.0
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 40.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The macros' supply pins are vertical met4 bars at their left and right
# edges, which only the horizontal met5 straps can reach
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
