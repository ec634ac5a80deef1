# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps cross the whole die and are the block's supply pins. The
# chip feeds them where its TopMetal2 straps cross, so the block itself has
# no ring and no TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(SUPPLY_STRAP_WIDTH) \
  -pitch $::env(SUPPLY_STRAP_PITCH) -offset $::env(SUPPLY_STRAP_OFFSET) \
  -spacing [expr {$::env(SUPPLY_STRAP_PITCH) / 2 - $::env(SUPPLY_STRAP_WIDTH)}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# The macros' supply pins run upright on Metal4. Metal5 straps across each
# macro pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -orient {R0 MX} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
