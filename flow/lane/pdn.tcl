source flow/lane/setup.tcl
source flow/lib/flow.tcl
open_stage scan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M6 straps run west to east over the whole block and are its supply pins, where the top's M7
# straps land. the M5 straps cross the bank to reach its M4 supply stripes: at a pitch of 5.4 um one
# VDD strap crossed the 8.4 um bank, and sign-off read 1.26% of drop in the bank (lane-4), so they
# stand at 2.7 um, which keeps the M6 straps' pitch a multiple.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank
define_pdn_grid -name bank -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid bank -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
