# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# The chip grid's met5 straps carry the supply pins; the met4 straps between them feed the rails.
define_pdn_grid -name core_grid -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2.0}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM RINGS
# Mirrored or not, each SRAM's met4 ring meets the met5 straps that cross it.
set sram_masters {}
foreach inst [macro_instances] {
    lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net
