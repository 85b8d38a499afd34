# CLOCKS
if {$sdc_mode eq "shift"} {
    create_clock -name test_clk -period 1250 [get_ports test_clk]

    # Phase k is the clock gate on test_clk that counter bit k enables, so it passes the high half of
    # test_clk periods 2k+1, 2k+5, ... as a clock of 5 ns. Each is created on the gate output because
    # the tree builder cannot start a clock on the counter flop itself.
    set gates [lmap gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {get_full_name $gate}]
    set phase_gates [lsort -dictionary [lsearch -all -inline $gates *shift_clock_gen*]]
    foreach phase {0 1 2 3} {
        set first [expr {2 * $phase + 1}]
        create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
            -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins [lindex $phase_gates $phase]/GCLK]
    }
} else {
    create_clock -name clk -period 909 [get_ports clk]
    create_clock -name rr_clk -period 10000 [get_ports rr_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The test controls are static within a mode, and the tester sets them with every clock stopped.
# The layout stages leave them free, so that scan paths and the test nets are buffered and timed too.
if {$sdc_mode ne "flow"} {
    set mode_values [dict get {func {0 0 0} shift {1 1 0} capture {1 0 0} bist {0 0 1}} $sdc_mode]
    foreach port {test_mode scan_en mbist_en} value $mode_values {
        set_case_analysis $value [get_ports $port]
    }
}

if {$sdc_mode eq "shift"} {
    # Every clock root selects its phase in shift, and the tester holds clk and rr_clk low meanwhile.
    set_case_analysis 0 [get_ports {clk rr_clk}]
} elseif {$sdc_mode ne "flow"} {
    # Outside shift test_clk rests low and the scan inputs are held low, so neither starts a path.
    set_case_analysis 0 [get_ports test_clk]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register-file macro has a typical view only, so its delays get twice the derate of the
# cells, and its setup and hold times grow by the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports {d2d*_valid[*] d2d*_data[*]}]
set_load 10 [get_ports {slice*_ready rr_out_valid rr_out_data[*] scan_out[*]}]

# PORT CLOCKS
# In shift every port takes the phase of the logic behind it: partition k and its slices on phase k,
# D2D port d on egress group d, and the register ring on group 3, whose input register and node
# sit beside its ports.
source /opt/signoff/sdc.tcl

if {$sdc_mode eq "shift"} {
    set stop_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
    set d2d_clocks {shift_clk0 shift_clk1}
    set ring_in_clock shift_clk3
    set ring_out_clock shift_clk3
} else {
    set stop_clocks {clk clk clk clk}
    set d2d_clocks {clk clk}
    set ring_in_clock rr_clk
    set ring_out_clock rr_clk
}

foreach clock [lsort -unique [concat $stop_clocks $d2d_clocks $ring_in_clock $ring_out_clock]] {
    set outside($clock) [at_mean_arrival $clock]
}

# In shift each partition's registers lead those of its top group, so that its
# slice inputs, timed from the group's mean, keep their hold. The lead is held
# to shift_lead_bound: the tree stage keeps it under 25 ps by its own estimate,
# which has read up to 47 ps short of the routed layout, and flat clock checks
# measure it there. A bound of 40 ps was missed by 2.6 ps with the estimate at
# 14.6 ps (trial top-15b). Where the partitions
# stand as blocks, the mean arrival counts the top's registers alone, and the
# D2D credit and scan inputs, which feed the top's own registers, hold from the
# whole bound earlier. That covers the chip's mean that flat timing takes,
# which moves by the partitions' share of the registers times their lead.
set shift_lead_bound 50
set partitions_as_blocks [expr {![get_property [get_cells u_stop0] is_hierarchical]}]
set hold_lead [expr {$sdc_mode eq "shift" && $partitions_as_blocks ? $shift_lead_bound : 0}]

# SLICE PORTS
foreach stop {0 1 2 3} {
    set slices [list slice[expr {2 * $stop}]_* slice[expr {2 * $stop + 1}]_*]
    set clock [lindex $stop_clocks $stop]
    set inputs [get_ports -filter {direction == input} $slices]
    set outputs [get_ports -filter {direction == output} $slices]
    set_input_delay {*}$outside($clock) -max 364 $inputs
    set_input_delay {*}$outside($clock) -min 0 $inputs
    set_output_delay {*}$outside($clock) -max 364 $outputs
    set_output_delay {*}$outside($clock) -min 0 $outputs
}

# D2D PORTS
foreach direction {0 1} {
    set clock [lindex $d2d_clocks $direction]
    set credits [get_ports d2d${direction}_credit[*]]
    set outputs [get_ports [list d2d${direction}_valid[*] d2d${direction}_data[*]]]
    set_input_delay {*}$outside($clock) -max 455 $credits
    set_input_delay {*}$outside($clock) -min [expr {-$hold_lead}] $credits
    set_output_delay {*}$outside($clock) -max 455 $outputs
    set_output_delay {*}$outside($clock) -min 0 $outputs
}

# REGISTER RING PORTS
set ring_inputs [get_ports {rr_in_valid rr_in_data[*]}]
set ring_outputs [get_ports {rr_out_valid rr_out_data[*]}]
set_input_delay {*}$outside($ring_in_clock) -max 4500 $ring_inputs
set_input_delay {*}$outside($ring_in_clock) -min 0 $ring_inputs
set_output_delay {*}$outside($ring_out_clock) -max 4500 $ring_outputs
set_output_delay {*}$outside($ring_out_clock) -min 0 $ring_outputs

# In shift the ring inputs reach only the D pins of their input registers, scan flops whose SE is
# held at 1, so nothing they carry is captured. Their setup paths are cut there, since the 4.5 ns
# outside budget leaves no room for the hold buffers that the phase's skew asks for, and the hold
# check stays. The constraints stop if any endpoint is not such a pin.
if {$sdc_mode eq "shift"} {
    set ring_ends {}
    set nets [lmap port $ring_inputs { get_nets [get_full_name $port] }]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match SDF* $master]} {
                set enable [get_pins [get_full_name $cell]/SE]
                if {[get_property $pin lib_pin_name] ne "D" || [sta::pin_sim_logic_value $enable] ne "1"} {
                    error "ring input reaches [get_full_name $pin], which is captured in shift"
                }
                lappend ring_ends $pin
            } elseif {[regexp {^(DFF|DHL|DLL|ICG)} $master]} {
                error "ring input reaches [get_full_name $pin], which is captured in shift"
            } else {
                lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
            }
        }
    }
    set_false_path -setup -from $ring_inputs -to $ring_ends
}

# SCAN PORTS
# Chain 8k+j runs through top group k and partition k, all on phase k.
if {$sdc_mode eq "shift"} {
    foreach stop {0 1 2 3} {
        set clock [lindex $stop_clocks $stop]
        set chains [lmap chain {0 1 2 3 4 5 6 7} {expr {8 * $stop + $chain}}]
        set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
        set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
        set_input_delay {*}$outside($clock) -max 2000 $scan_inputs
        set_input_delay {*}$outside($clock) -min [expr {-$hold_lead}] $scan_inputs
        set_output_delay {*}$outside($clock) -max 2000 $scan_outputs
        set_output_delay {*}$outside($clock) -min 0 $scan_outputs
    }
}

# Outside shift each partition gates its scan outputs with scan_en, which every
# other mode holds at 0, so the scan_out ports stay low and carry no data. The
# partitions' timing views have no logic function to carry that constant, so
# where the partitions stand as blocks it is set on their scan_out pins, as the
# netlist gives it in flat timing. The layout mode leaves scan_en free.
if {$sdc_mode ni {shift flow} && $partitions_as_blocks} {
    set_case_analysis 0 [get_pins {u_stop*/scan_out[*]}]
}

# BIST ENABLE
# The partitions' timing views hold mbist_en constant, so they carry no check on
# it, and the wire from the top's synchronizer to the partition pins would go
# unbounded. Each partition samples it in a synchronizer one clk period later,
# and its own wire and clock take up to 300 ps of that period (flat timing of
# run top-07), so the layout mode keeps 600 ps. The bound serves the layout's
# repair alone. Sign-off's timer takes no block input without a check as an
# endpoint, and flat timing sees the whole path.
if {$sdc_mode eq "flow"} {
    set_max_delay -ignore_clock_latency 600 -to [get_pins u_stop*/mbist_en]
}

# RESETS
# rst_n and rr_rst_n are asynchronous and reach only their synchronizers, so their paths are
# bounded to one clk period and have no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n rr_rst_n}]
set_false_path -hold -from [get_ports {rst_n rr_rst_n}]

# CLOCK CROSSINGS
if {$sdc_mode ne "shift"} {
    # Every transfer between clk and rr_clk goes through a two-flop handshake that holds the data
    # steady for several cycles, so its paths are bounded to one clk period without a hold check.
    set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks rr_clk]
    set_max_delay -ignore_clock_latency 909 -from [get_clocks rr_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
    set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
}
