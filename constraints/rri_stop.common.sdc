# CLOCKS
# In shift the top drives both clock pins with the same 5 ns phase, so clk and
# rr_clk are one clock in all but name there.
if {$mode eq "shift"} {
    set clk_period 5000
    set rr_period 5000
} else {
    set clk_period 909
    set rr_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rr_clk -period $rr_period [get_ports rr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only, so its delays get twice the
# derate, and its setup and hold times grow by the same 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# MODE PINS
# test_mode, scan_en and mbist_en are static within a mode, and each mode holds
# them at its own values: func 0 0 0, shift 1 1 0, capture 1 0 0, bist 0 0 1.
set_case_analysis $test_mode [get_ports test_mode]
set_case_analysis $scan_en [get_ports scan_en]
set_case_analysis $mbist_en [get_ports mbist_en]

# Outside shift the scan inputs are held low, because the tester drives them only
# while scan_en is high.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set rr_reference [at_mean_arrival rr_clk]

# SLICE PORTS (clk)
# The slice takes 364 ps and uncertainty 27 ps, which leaves 518 ps for the top's
# port buffer and north-strip wire and the partition's buffer and register. The
# top's part is about 35 ps of buffer and 10 ps of wire at SS, held at 70 ps, so
# the partition keeps 448 ps and the top's part counts as outside.
set slice_outside [expr {364 + 70}]
set slice_inputs [get_ports {slice*_valid slice*_data[*]}]
set slice_outputs [get_ports {slice*_ready}]
set_input_delay {*}$clk_reference -max $slice_outside $slice_inputs

# The slices' data is timed at the top from the top's mean register arrival,
# which at FF leads this partition's by about 75 ps: the top's trunk to the
# partition pins shrinks less from SS to FF than the trees do, and the top
# balances the two at SS. The top's port buffer takes back about 15 ps, so hold
# at the slice inputs counts from 60 ps before this partition's mean (trial
# top-15a). A lead of 70 ps took 8.5 ps of setup at SS (trial stop-12c).
set slice_hold_lead 60
set_input_delay {*}$clk_reference -min [expr {-$slice_hold_lead}] $slice_inputs
set_output_delay {*}$clk_reference -max $slice_outside $slice_outputs
set_output_delay {*}$clk_reference -min 0 $slice_outputs

# RING PORTS (clk)
# Each side of a channel keeps 45% of the period, so the neighbour's 45% and the
# channel's 10% stand outside.
set ring_outside [expr {0.55 * $clk_period}]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$clk_reference -max $ring_outside $ring_inputs
set_input_delay {*}$clk_reference -min 0 $ring_inputs
set_output_delay {*}$clk_reference -max $ring_outside $ring_outputs
set_output_delay {*}$clk_reference -min 0 $ring_outputs

# RESET (clk)
# rst_n comes from the last register of the top's reset distribution, so it is
# timed like a ring port. rr_rst_n goes with the register ring.
set_input_delay {*}$clk_reference -max $ring_outside [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0 [get_ports rst_n]

# REGISTER RING (rr_clk)
# A hop from node to node is one register stage, so each side gets half the period.
set rr_outside [expr {0.5 * $rr_period}]
set rr_inputs [get_ports {rr_in_valid rr_in_data[*] rr_rst_n}]
set rr_outputs [get_ports {rr_out_valid rr_out_data[*]}]
set_input_delay {*}$rr_reference -max $rr_outside $rr_inputs
set_input_delay {*}$rr_reference -min 0 $rr_inputs
set_output_delay {*}$rr_reference -max $rr_outside $rr_outputs
set_output_delay {*}$rr_reference -min 0 $rr_outputs

# TEST AND BIST PORTS (clk)
# The mode pins are held by case analysis, and their delays only keep every
# input constrained.
set_input_delay {*}$clk_reference -max $ring_outside [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$clk_reference -min 0 [get_ports {test_mode scan_en mbist_en}]
set_output_delay {*}$clk_reference -max $ring_outside [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$clk_reference -min 0 [get_ports {mbist_done mbist_fail}]

if {$mode eq "shift"} {
    set_input_delay {*}$clk_reference -max 2000 [get_ports {scan_in[*]}]
    set_input_delay {*}$clk_reference -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}$clk_reference -max 2000 [get_ports {scan_out[*]}]
    set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]
}

# STOP NUMBER
# stop_id is tied to a constant at the top and never switches, so it is taken as
# a static input of no clock. Its paths, which reach both clock domains, are only
# bounded to one clk period, and a hold check on a constant means nothing.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {stop_id[*]}]
set_false_path -hold -from [get_ports {stop_id[*]}]

# CLOCK CROSSINGS
# Outside shift, clk and rr_clk are unrelated. The settings and status words cross
# in a four-phase handshake whose request and acknowledge pass two-flop
# synchronizers, so every path between the clocks is bounded to one clk period
# (the word is stable before the synchronized request can sample it), and a hold
# check between unrelated edges means nothing.
if {$mode ne "shift"} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
    set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
}
