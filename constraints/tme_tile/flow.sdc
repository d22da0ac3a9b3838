# ============================================================================
# flow.sdc                      Match tile constraints for placement and repair
# ============================================================================

source constraints/tme_tile/func.sdc

# Scan enable is left free in the flow, so that shift paths (QN to SI) and the
# scan enable tree are timed at the core clock and get hold repair. Sign-off
# holds it per mode instead.
unset_case_analysis [get_ports scan_en]

# The top changes scan enable only inside its quiet window, during which every
# clock gate stays closed for 8 core cycles, so the enable tree has 8 cycles
# to settle at the flops and clock gates.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
