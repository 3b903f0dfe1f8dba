# Lane power grid

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl

read_db $build_dir/3_scan.odb

# Join cell and SRAM supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and TopMetal1 stripes, which are the lane's power pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -spacing $tm1_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5 straps
# The straps alternate at a short pitch, so that both the periphery's VDD! band and the array's
# VDDARRAY! band get VDD and VSS straps.
define_pdn_grid -name banks -macro -cells $sram_master -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
  -offset $bank_strap_offset -spacing $bank_strap_spacing
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
report_stage_time pdn
