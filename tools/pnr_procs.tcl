# Procedures that the layout stages call for what OpenROAD has no command of its
# own. Each wraps a command of the place-and-route tool (tools.mk: PNR_PROCS).

# Keeps the wires of the given nets on a range of routing layers, such as
# M6-M7, in global and detailed routing and in the repairs' estimates.
proc keep_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers $nets
}
