source flow/rri_stop/open.tcl

# SCAN SWAP
# Every DFFHQN becomes its SDFH twin, whose scan enable comes from scan_en. Until
# the chains are stitched after the first global placement, each flop's scan
# input reads its own QN: no input floats, and every QN already carries the one
# scan load that it will drive in the chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend left [$inst getName] }
        continue
    }
    set twin [[ord::get_db] findMaster SDFH$drive$flavour]
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"
if {[llength $left]} { error "flops without a scan twin: [llength $left], such as [lrange $left 0 4]" }

write_stage
