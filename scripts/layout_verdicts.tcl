# Verdicts of the layout checks, held against the open items in the pending
# list. The project's own rows there have keys without a colon (LEVEL.CHECK.ITEM,
# with * as a wildcard), so the sign-off command leaves them alone.

set verdict_prefix "$::env(LEVEL).$::env(CHECK)"
set verdict_counts [dict create PASS 0 OPEN 0 FAIL 0 REPORT 0]
set verdict_misses {}
set verdict_items {}

# PENDING ROWS
set pending_rows {}
if {![file readable $::env(PENDING_FILE)]} {
    puts "FAIL $verdict_prefix.pending: cannot read $::env(PENDING_FILE)"
    exit 1
}
set channel [open $::env(PENDING_FILE)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] >= 0} continue
    set reason [string trim [string range $line [string length $key] end]]
    if {[llength [regexp -all -inline {\S+} $reason]] < 3} {
        puts "FAIL $verdict_prefix.pending: the row $key needs a reason of three words or more"
        exit 1
    }
    dict set pending_rows $key $reason
}
close $channel

proc pending_match {pattern name} {
    set escaped [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern]
    return [string match $escaped $name]
}

proc pending_reason {name} {
    dict for {key reason} $::pending_rows {
        if {[pending_match $key $name]} { return $reason }
    }
    return ""
}

# ITEMS
# A detail names at most the first five offenders.
proc first {items} { return [lrange $items 0 4][expr {[llength $items] > 5 ? " ..." : ""}] }

# An item judged with exact set is covered only by a row that names it in full.
proc exact_reason {name} {
    if {[dict exists $::pending_rows $name]} { return [dict get $::pending_rows $name] }
    return ""
}

proc verdict {item ok detail {exact 0}} {
    set name "$::verdict_prefix.$item"
    lappend ::verdict_items $name
    if {$ok} {
        dict incr ::verdict_counts PASS
        puts "PASS $name: $detail"
        return
    }
    lappend ::verdict_misses $name
    set reason [expr {$exact ? [exact_reason $name] : [pending_reason $name]}]
    if {$reason ne ""} {
        dict incr ::verdict_counts OPEN
        puts "OPEN (pending) $name: $detail \[$reason\]"
    } else {
        dict incr ::verdict_counts FAIL
        puts "FAIL $name: $detail"
    }
}

# A figure that the plan gives no bound for is printed and judged by no one.
proc report_figure {item detail} {
    dict incr ::verdict_counts REPORT
    puts "REPORT $::verdict_prefix.$item: $detail"
}

# A row that matches an item of this run but covers no miss is stale, and
# fails like a miss until it is removed.
proc finish {} {
    dict for {key reason} $::pending_rows {
        set seen 0
        set covers 0
        foreach name $::verdict_items { if {[pending_match $key $name]} { set seen 1 } }
        foreach name $::verdict_misses { if {[pending_match $key $name]} { set covers 1 } }
        if {$seen && !$covers} {
            dict incr ::verdict_counts FAIL
            puts "FAIL $::verdict_prefix.pending: nothing fails under the row $key, remove it"
        }
    }
    puts [format "%s: %d passed, %d open, %d failed, %d reported" $::verdict_prefix \
        [dict get $::verdict_counts PASS] [dict get $::verdict_counts OPEN] \
        [dict get $::verdict_counts FAIL] [dict get $::verdict_counts REPORT]]
    if {[dict get $::verdict_counts FAIL]} { exit 1 }
}
