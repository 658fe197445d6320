# Repair can leave a buffer or inverter whose output drives nothing, which has no wire to extract.
# Such cells go, with their nets, until none is left. Spare cells stay.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                    lappend found [list $inst $net]
                }
            }
        }
        if {![llength $found]} break
        foreach item $found {
            lassign $item inst net
            puts "removed unloaded [[$inst getMaster] getName] [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}
