# facts of the final database, as database.tcl wrote them
array set facts {design {} die {} pins {} instances -1 masters {} unwired {}}
set channel [open $::env(HANDOFF_FACTS)]
foreach line [split [read $channel] \n] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        design - instances {
            set facts([lindex $fields 0]) [lindex $fields 1]
        }
        die {
            set facts(die) [lrange $fields 1 2]
        }
        pin {
            lappend facts(pins) [lrange $fields 1 end]
        }
        master {
            lappend facts(masters) [lrange $fields 1 end]
        }
        unwired {
            lappend facts(unwired) [lindex $fields 1]
        }
    }
}
close $channel
set design $facts(design)

# one line per view, with at most five of its problems
proc verdict {view problems summary} {
    if {[llength $problems]} {
        set shown [join [lrange $problems 0 4] "; "]
        if {[llength $problems] > 5} {
            append shown "; and [expr {[llength $problems] - 5}] more"
        }
        puts "FAIL $view: $shown"
        return 1
    }
    puts "PASS $view: $summary"
    return 0
}

proc give_up {view message} {
    puts "FAIL $view: $message"
    exit 1
}

proc same {a b} {
    expr {abs($a - $b) < 0.0015}
}
