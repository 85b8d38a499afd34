proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set_thread_count [setting SYNTH_THREADS 8]

# LIBRARIES
# The standard cells go first because the first library sets the time unit (ps).
foreach library [setting LIB_FILES] { read_liberty $library }
foreach library [setting MACRO_LIB_FILES] { read_liberty $library }
foreach lef [setting LEF_FILES] { read_lef $lef }
flow_source [setting RC_FILE]
set_dont_use [setting DONT_USE]

# DESIGN
read_rtl -top [setting DESIGN] -include rtl {*}[setting RTL_FILES]
foreach module [setting BLACKBOXES] { read_rtl -blackbox $module }

# REGISTERS AND NAMES
# Registers keep their names and are never merged, because the RTL checks of
# sign-off pair them by name. The kept hierarchy is only a naming frame: logic is
# still optimised across it, and the flat netlist prefixes every cell with its
# module path so that the layout scripts can find units by query.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# BUILD
set report_dir [setting REPORT_DIR .]
synthesize -stages [setting STAGES_DIR $report_dir/stages]
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_register_record -flat $report_dir/synth_registers.tsv
write_netlist -flat -paths [setting NETLIST]
