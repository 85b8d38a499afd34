# LIBRARIES
# One corner a session: with two loaded, a generated clock's latency mixes them.
foreach library [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $library }

# NETLISTS
# The partition's timing view is not read, so every rri_stop instance links to
# the partition's own gates.
foreach netlist [list $::env(STOP_NETLIST) $::env(TOP_NETLIST)] {
    if {![file readable $netlist]} { error "cannot read netlist $netlist" }
    read_verilog $netlist
}
link_design rri_top

set stops [lsort -dictionary [lmap cell [get_cells -filter {ref_name == rri_stop} *] { get_full_name $cell }]]
if {[llength $stops] != 4} { error "expected four rri_stop instances, found [llength $stops]" }
foreach stop $stops {
    if {![llength [get_cells -quiet $stop/*]]} { error "$stop did not link to the partition netlist" }
}

# PARASITICS
# Each partition instance takes the partition's SPEF under its own path.
foreach spef [list $::env(TOP_SPEF) $::env(STOP_SPEF)] {
    if {![file readable $spef]} { error "cannot read parasitics $spef" }
}
read_spef $::env(TOP_SPEF)
foreach stop $stops { read_spef -path $stop $::env(STOP_SPEF) }

# CONSTRAINTS
set ::clock_tree_built 1
if {![file readable $::env(SDC_FILE)]} { error "cannot read constraints $::env(SDC_FILE)" }
read_sdc $::env(SDC_FILE)

# ANNOTATION
# A net without parasitics is timed as a bare pin load, which flatters it. Tie
# cells and drivers without loads are the only ones allowed to go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set constant_nets 0
set unloaded_nets 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "cannot find unannotated driver $name" }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr constant_nets
        continue
    }
    set net [get_nets -of_objects $pin]
    set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    if {!$others} {
        incr unloaded_nets
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics, for example [lrange $unannotated 0 4]"
}

# CLOCKED REGISTERS
# Every register that a clock reaches must see its rising edge. A timer that
# passes no rising edge through a clock gate held open (SE at 1 in shift) leaves
# the registers behind it untimed, and their slack would be missing here.
worst_slack -max
set unclocked_registers 0
set edgeless {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked_registers
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} { lappend edgeless [get_full_name $pin] }
}
if {[llength $edgeless]} {
    error "[llength $edgeless] clocked registers see no rising clock edge, for example [lrange $edgeless 0 4]"
}

# Writes the header that every flat report opens with.
proc report_header {channel title} {
    puts $channel $title
    puts $channel "mode $::env(MODE), corner $::env(CORNER), propagated clocks, one corner loaded"
    puts $channel "rri_top: $::env(TOP_NETLIST) with $::env(TOP_SPEF) ($::env(TOP_PARASITICS))"
    puts $channel "rri_stop: $::env(STOP_NETLIST) with $::env(STOP_SPEF) ($::env(STOP_PARASITICS)), instances $::stops"
    puts $channel "constraints: $::env(SDC_FILE)"
    puts $channel "nets without parasitics: $::constant_nets from tie cells, $::unloaded_nets without loads"
    puts $channel "registers without a clock in this mode: $::unclocked_registers"
    puts $channel ""
}
