set input 6_final
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
if {[file exists flow/${level}_corners.tcl]} {
    source flow/${level}_corners.tcl
} else {
    source flow/corners.tcl
}
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

# laypnr states its crosstalk estimate only in RSZ-9971, which repair_design gives for the nets
# ahead of set or reset pins that it cannot cure, and counts the nets that it finds in RSZ-9970.
# The repair runs once a session, in a trial that is taken back, because a second repair in one
# session was seen to stay silent. An ECO marks its start nets dont_touch, which keeps them out
# of the count, so the marks are lifted within the trial.
begin_trial
set block [ord::get_db_block]
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
tee -variable repair -quiet { repair_design }
end_trial -undo

if {![regexp -line {^\s*final\s*\|} $repair]} {
    error "repair_design printed no final row:\n$repair"
}
set estimates {}
set named 0
set found 0
foreach line [split $repair \n] {
    if {[string match {*RSZ-9970*} $line]} {
        puts $line
        if {![regexp {Found (\d+) net\(s\)} $line -> count]} {
            error "unread count: $line"
        }
        incr found $count
        continue
    }
    if {![string match {*RSZ-9971*} $line]} continue
    puts $line
    if {![regexp {could flip (\d+) net\(s\)[^:]*: (.*?)\. Stronger} $line -> count list]} {
        error "unread estimate: $line"
    }
    set pairs [regexp -all -inline {(\S+) may move by ([0-9.]+) of the supply} $list]
    if {[llength $pairs] / 3 != $count} {
        error "estimate names $count nets but $list gives [expr {[llength $pairs] / 3}]: $line"
    }
    foreach {match net share} $pairs {
        lappend estimates $net $share
    }
    incr named $count
}

set out [open $::env(CROSSTALK_ESTIMATES) w]
puts $out "repair ran"
puts $out "level $level"
puts $out "database $build/6_final.odb"
puts $out "corner slow"
puts $out "found $found"
puts $out "named $named"
foreach {net share} $estimates {
    puts $out "estimate $net $share"
}
close $out
puts "crosstalk: the repair finds $found nets and names $named"
