add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps over the whole core, M7 straps as the block's supply pins
define_pdn_grid -name core -pins [flow::setting GRID_PIN_LAYER]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# the core's M5 straps cross the srams' M4 supply bars
define_pdn_grid -name sram -macro -cells [flow::setting MACRO_MASTER] -halo [lrepeat 4 [flow::setting MACRO_HALO]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
