lassign $argv title pending summary
set files [lrange $argv 3 end]

# OPEN ITEMS
# A row names an item, or a group of them by a leading part or a *, and gives
# its reason on the same line.
set rows {}
if {![file readable $pending]} {
    puts stderr "cannot read the list of open items $pending"
    exit 1
}
set channel [open $pending]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    lappend rows $key $reason
}
close $channel

proc covering_row {name} {
    foreach {key reason} $::rows {
        set pattern [string map {\[ \\\[ \] \\\] ? \\? \\ \\\\} $key]
        if {[string match $pattern $name] || [string match $pattern/* $name]} { return [list $key $reason] }
    }
    return {}
}

# ITEMS
set lines {}
set failures {}
set open {}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        lappend failures "$file is missing or empty, so its check did not run"
        continue
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields name value unit relation limit
        if {[llength $fields] ni {3 5} || ![string is double -strict $value]
                || ([llength $fields] == 5 && ($relation ni {<= >=} || ![string is double -strict $limit]))} {
            lappend failures "$file: cannot read the line '$line'"
            continue
        }
        if {[llength $fields] == 3} {
            lappend lines [string trimright [format "%-48s %12s %-5s" $name $value $unit]]
            continue
        }
        set met [expr "$value $relation $limit"]
        set status pass
        if {!$met} {
            set row [covering_row $name]
            if {[llength $row]} {
                set status "open ([lindex $row 0])"
                lappend open $name
            } else {
                set status MISS
                lappend failures "$name is $value $unit against $relation $limit, and no open item lists it"
            }
        }
        lappend lines [format "%-48s %12s %-5s %10s  %s" $name $value $unit "$relation $limit" $status]
    }
    close $channel
}

# VERDICT
if {[llength $failures]} {
    set verdict "$title FAIL"
} elseif {[llength $open]} {
    set verdict "$title OPEN ([llength $open] listed as open items)"
} else {
    set verdict "$title PASS"
}
set text ""
if {[info exists ::env(NOTE)]} { append text $::env(NOTE) "\n\n" }
append text [format "%-48s %12s %-5s %10s  %s\n" item value unit limit status]
append text [join $lines "\n"] "\n\n"
foreach failure $failures { append text "fail: $failure\n" }
append text $verdict "\n"

set channel [open $summary w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
exit [expr {[llength $failures] ? 1 : 0}]
