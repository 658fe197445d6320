set input 6_final
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

# the cells that the ECO added, from its record
set record [open $::env(ECO_RECORD)]
set cells {}
set adding 0
foreach line [split [read $record] \n] {
    if {[regexp {^(\S.*):$} $line -> section]} {
        set adding [expr {$section eq "added"}]
    } elseif {$adding && [regexp {^  (\S+) \S+$} $line -> name]} {
        lappend cells $name
    }
}
close $record
if {![llength $cells]} {
    error "no added cell in $::env(ECO_RECORD)"
}
set pins [get_pins -of_objects [get_cells $cells]]

# worst setup and hold through them
set report $::env(ECO_PATHS)
report_checks -through $pins -path_delay max -corner slow -group_path_count 3 -digits 3 > $report
report_checks -through $pins -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
