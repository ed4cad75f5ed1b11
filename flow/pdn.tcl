# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 stripes over the whole block, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
    -offset $top_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The macros' supply pins run upright on Metal4; Metal5 stripes cross them and reach TopMetal1.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
