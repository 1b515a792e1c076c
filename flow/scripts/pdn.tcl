# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Block supply pins are the TopMetal2 straps, drawn out to the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# Each SRAM brings VDD!, VDDARRAY! and VSS! as Metal4 bars across the array.
# Upright and mirrored banks get Metal5 straps across the bars: two 2 um
# straps every 25.2 um block about a fifth of the Metal5 tracks, and the rest
# carry the signals that cross the bank. The bars of a turned SRAM run along
# Metal5, so TopMetal1 straps cross them instead, through stacked vias.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}

define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX MY R180} \
  -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
