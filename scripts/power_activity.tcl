source scripts/flat_design.tcl

# Activity of every net from the gate-level dump; -nets gives a net's changes to all of its pins.
set dump $::env(POWER_VCD)
read_vcd -nets -scope $::env(POWER_SCOPE) $dump

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set pins 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$source eq "unannotated"} {
        set unannotated $count
    }
}
if {$pins == 0} {
    error "no pin counts in the annotation report"
}

sta::redirect_string_begin
report_power -digits 4
set power [sta::redirect_string_end]
puts $power

set report [open $::env(FLAT_OUT) w]
puts $report "activity $dump"
puts $report "window $::env(POWER_WINDOW)"
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "parasitics $parasitics"
puts $report "pins [expr {$pins - $unannotated}] $pins"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
        error "no $group row in the power report"
    }
    puts $report "[string tolower $group]_w $total"
}
close $report

# each cell's share, for the breakdown by clock structure
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set shares [open $::env(POWER_INSTANCES) w]
    set active [sta::cmd_corner]
    set count 0
    foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        lassign [sta::instance_power $instance $active] internal switching leakage
        puts $shares "[get_full_name $instance] [get_property $instance ref_name] $internal $switching $leakage"
        incr count
    }
    close $shares
    if {$count == 0} {
        error "no cells for the breakdown"
    }
}
