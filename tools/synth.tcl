set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# slow corner, every flavour named, macro last
foreach file $::env(LIBERTY) { read_liberty $file }
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ilrx {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/ilrx.v
