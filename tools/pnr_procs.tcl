# Procedures that the layout stages call for what OpenROAD has no command of its
# own. Each wraps a command of the place-and-route tool (tools.mk: PNR_PROCS).

# Keeps the wires of the given nets on a range of routing layers, such as
# M6-M7, in global and detailed routing and in the repairs' estimates.
proc keep_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers $nets
}

# Repairs hold at the ends that miss the margin, and only there. By default the
# place-and-route tool also pads ends that meet the margin narrowly, which took
# the top's hold ECO to its buffer cap for 13 to 33 missing ends (run top-12,
# trials top-13a and top-13b); with this option 19 buffers mended 19 ends.
proc repair_hold_misses {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only
}
