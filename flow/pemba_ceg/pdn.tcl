# pemba_ceg power grid on M1 to M7, with the supply pins on the M7 straps

source $::env(TOP_FLOW_DIR)/load.tcl
load_stage 2_1_floorplan

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps run over the partitions as well as the spine. The pin placement reads the M5 and
# M7 straps and keeps its pins off them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are cut over the partitions, so their pitch and offset put the outer pairs just
# inside the spine's rows at both edges. With a pitch of 10.752 um the west column was fed from
# 9 um away and dropped 13 mV under the transmit bands.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 11.28 -offset 6.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.752 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's stock V6 arrays put cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# Each partition's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name streams -voltage_domains CORE -macro -cells ceg_stream -orient {R0 MY} \
    -halo {0 0 0 0}
add_pdn_connect -grid streams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
write_stage 2_2_pdn
