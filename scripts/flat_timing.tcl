source scripts/flat_design.tcl

set mode $::env(MODE)

# SCAN INPUTS OUTSIDE SHIFT
# Outside shift the SDC holds scan_en at 0, which selects D at every scan flop,
# so a scan input is never sampled and its paths are taken out. The exception
# stands only once the case analysis is seen to hold every SE pin at 0.
if {$mode ne "shift"} {
    set scan_inputs {}
    set open_enables {}
    foreach enable [get_pins -hierarchical */SE] {
        set cell [get_cells -of_objects $enable]
        if {![string match SDF* [get_property $cell ref_name]]} continue
        if {[sta::pin_sim_logic_value $enable] ne "0"} { lappend open_enables [get_full_name $enable] }
        lappend scan_inputs [get_pins [get_full_name $cell]/SI]
    }
    if {[llength $open_enables]} {
        error "[llength $open_enables] scan enables are not held at 0 in mode $mode, for example [lrange $open_enables 0 4]"
    }
    if {![llength $scan_inputs]} { error "no scan flop found" }
    set_false_path -to $scan_inputs
}
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set items [open $::env(ITEMS) w]
report_header $report "Flat timing of rri_top across its partitions"
puts $report "Note: hold inside a partition has read 4 to 6 ps worse flat than in the partition's own run"
puts $report "on ASAP7 (signoff help closing), so a partition should close hold alone with that margin."
puts $report ""

# ENDPOINTS BY REGION
# Register inputs and the top's outputs, split into the top and each partition.
set regions [dict create rri_top {}]
foreach stop $stops { dict set regions $stop {} }
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    set region rri_top
    foreach stop $stops {
        if {[string match $stop/* $name]} { set region $stop }
    }
    dict lappend regions $region $pin
}

# SLACK BY CHECK
set analysis [dict create setup max hold min]
set worst_pins [dict create]
foreach check $::env(CHECKS) {
    set side [dict get $analysis $check]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e6} { error "no constrained $check path in mode $mode" }
    set name flat_timing/$check/$mode/$corner
    puts $items [format "%s %.1f ps >= 0" $name $worst]
    puts $items [format "%s/tns %.1f ps" $name $total]
    puts $report [format "%-6s worst slack %9.1f ps, total negative slack %12.1f ps" $check $worst $total]

    dict for {region pins} $regions {
        set region_worst 1e30
        foreach pin $pins {
            set slack [get_property $pin slack_$side]
            if {$slack ne "" && $slack < $region_worst} {
                set region_worst $slack
                dict set worst_pins $check $region $pin
            }
        }
        if {$region_worst < 1e29} {
            puts $items [format "%s/%s %.1f ps" $name $region $region_worst]
            puts $report [format "       %-8s worst endpoint slack %9.1f ps" $region $region_worst]
        }
    }

    # Chains stitched from the top into a partition's scan inputs are timed
    # flat in every mode, so the worst slack without scan-input pins is given too.
    set functional_worst 1e30
    dict for {region pins} $regions {
        foreach pin $pins {
            if {[string match */SI [get_full_name $pin]]} continue
            set slack [get_property $pin slack_$side]
            if {$slack ne "" && $slack < $functional_worst} { set functional_worst $slack }
        }
    }
    puts $items [format "%s/without_scan_inputs %.1f ps" $name $functional_worst]
    puts $report [format "       worst slack at endpoints other than scan inputs (SI) %9.1f ps" $functional_worst]
}
puts $report ""
close $items

# WORST PATHS
foreach check $::env(CHECKS) {
    set side [dict get $analysis $check]
    puts $report "WORST $check ENDPOINTS"
    with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 20 -digits 1]
    puts $report $text
    puts $report "WORST $check PATH OF EACH GROUP"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 2 -fields {slew cap fanout} -digits 1]
    puts $report $text
    dict for {region pin} [dict get $worst_pins $check] {
        puts $report "WORST $check PATH INTO $region"
        with_output_to_variable text [list report_checks -path_delay $side -to $pin -fields {slew cap fanout} -digits 1]
        puts $report $text
    }
}
close $report
