package require yaml

lassign $argv stage orfs_stages variables_file stamp upstream
set catalogue [yaml::yaml2dict -file $::env(FLOW_HOME)/scripts/variables.yaml]

# variables of the stage
set ignored {NUM_CORES WORK_HOME RESULTS_DIR LOG_DIR REPORTS_DIR OBJECTS_DIR}
if {$variables_file eq "-"} {
    set names {}
    dict for {name entry} $catalogue {
        if {![dict exists $entry stages] || $name in $ignored} continue
        set stages [dict get $entry stages]
        if {"All stages" in $stages} {
            lappend names $name
            continue
        }
        foreach orfs_stage $orfs_stages {
            if {$orfs_stage in $stages} {
                lappend names $name
                break
            }
        }
    }
    puts [lsort -unique $names]
    exit 0
}

# a script's digest covers the library files that it sources
proc file_digest {path} {
    set digest [lindex [exec sha256sum $path] 0]
    if {[file extension $path] in {.tcl .sdc}} {
        set channel [open $path]
        set text [read $channel]
        close $channel
        foreach {match name} [regexp -all -inline {LIB_FLOW_DIR\)/([A-Za-z0-9_]+\.tcl)} $text] {
            append digest " $name [file_digest [file join [file dirname [info script]] $name]]"
        }
    }
    return $digest
}

# values, then the content of every file that a value names
set lines {}
set channel [open $variables_file]
set text [read $channel]
close $channel

# Paths in the checkout go in relative to its root, so that the same content gives the same
# digest at any checkout path. Paths outside it, such as the platform's, stay absolute.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set text [string map [list $root/ ""] $text]

foreach line [lsort [split $text \n]] {
    if {[string trim $line] eq ""} continue
    lappend lines $line
    set value [string range $line [expr {[string first = $line] + 1}] end]
    foreach word [regexp -all -inline {\S+} $value] {
        set path [file join $root $word]
        if {[file isfile $path]} {
            lappend lines "  $word [file_digest $path]"
        }
    }
}

# the stage before
if {$upstream ne ""} {
    set channel [open $upstream]
    lappend lines "upstream [string trim [read $channel]]"
    close $channel
}

set digest [lindex [exec sha256sum << [join $lines \n]] 0]

# rewrite only on a change, so that make sees the content and not the date
set previous ""
if {[file exists $stamp]} {
    set channel [open $stamp]
    set previous [string trim [read $channel]]
    close $channel
}
if {$digest ne $previous} {
    file mkdir [file dirname $stamp]
    if {[file exists $stamp.inputs]} {
        file rename -force $stamp.inputs $stamp.inputs.previous
    }
    set channel [open $stamp.inputs w]
    puts $channel [join $lines \n]
    close $channel
    set channel [open $stamp w]
    puts $channel $digest
    close $channel
    puts "$stage: inputs changed (see $stamp.inputs)"
}
