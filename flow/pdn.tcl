add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails on M1 and M2, straps on M5, mesh on M8 and M9 with the pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# the mesh at 5.4 um, with bumps 43.2 um apart on each rail, holds the static drop near
# 3% at the block's power density; at 21.6 um it read 14 to 17% at the slow corner and at
# 10.8 um 4.3% on VSS. Wide M8 and M9 need 1.0 um of space, and 2.0 um is their widest.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.6
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 joins M8 through stacked vias, which keeps M6 and M7 for signals
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps across the M4 supply stripes of each macro. The grid's halo is half the
# row halo, so that the core straps still reach the first rail beside a macro.
set halo [expr { $::env(MACRO_HALO) / 2 }]
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.36 -pitch 1.0 -offset 0.6 -number_of_straps 7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
