source flow/mcs/setup.tcl
source flow/lib/flow.tcl
open_stage scan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps are the block's supply pins and run north to south over the lanes, where they land on
# the lanes' M6 straps. M5 and M6 run on across the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the M5 straps reach the SRAMs' M4 supply stripes. at a pitch of 5.4 um three VDD straps crossed a
# 16.7 um SRAM and sign-off read 1.42% of drop at u_head_mc on the west edge (top-5). halved to 2.7 um
# over the whole core (top-6, top-7), the straps' via stacks down to the M2 rails doubled over the
# cells, and the detailed route of top-7 stalled at 227 violations after 15 iterations where top-5's
# had converged in five. the core keeps 5.4 um, and each SRAM's macro grid below lays 2.7 um over
# the SRAM alone.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart, under the 45 nm that the deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells update_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# the head-state arrays at the west edge (top-5's worst drop, at u_head_mc) get macro grids of their
# own: the core's straps stop at their halo, and M5 straps at 2.7 um cross each, reaching its M4
# supply stripes and the core's M6 straps above. the group table keeps the core's straps: with a grid
# of its own, pdngen found no room for 55 of its M4-M5 vias.
foreach name {u_head_mc.u_macro u_head_uc0.u_macro u_head_uc1.u_macro} {
  set grid sram_[regsub -all {[^A-Za-z0-9]+} $name _]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $name -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
# the group table's M4 supply stripes are reached by the core's M5 straps that cross it
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
