source flow/rri_top/open.tcl

# SCAN SWAP
# Every DFFHQN becomes its SDFH twin with its scan enable on scan_en. Until the
# chains are stitched after global placement, each scan input reads the flop's
# own QN, so no input floats and every QN already carries its one scan load. The
# shift-clock generator's flops have an asynchronous clear and no twin; they stay
# out of scan.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match *shift_clock_gen* [$inst getName]]} {
            lappend left [$inst getName]
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFH$drive$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"
if {[llength $left]} {
    error "flops without a scan twin: [llength $left], such as [lrange $left 0 4]"
}

write_stage
