source scripts/flat_design.tcl

# activity of the RTL run, by RTL name: transitions per ns and duty
set activity {}
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name density duty
    dict set activity $name [list $density $duty]
}
close $table

proc annotate {pin key} {
    upvar activity activity
    if {![dict exists $activity $key]} {
        return 0
    }
    lassign [dict get $activity $key] density duty
    if {[get_property $pin direction] eq "output" && [string match *_N [get_property $pin lib_pin_name]]} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density $density -duty $duty
    return 1
}

# input ports other than the clocks, which the SDC defines
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports 0
set ports_found 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    incr ports
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr ports_found
    }
}

# Registers by the RTL signal that each one holds; the netlist's names are the RTL's with a suffix
# from synthesis, and the partitions' hierarchy in front.
set registers 0
set registers_found 0
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} continue
    incr registers
    regsub {\$.*$} [get_full_name $cell] {} key
    set key [string map {/ .} $key]
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr found [annotate $pin $key]
    }
    if {$found} {
        incr registers_found
    }
}

# Clock gate outputs carry the gated clock of the RTL run, which the timer takes down the tree.
set gates 0
set gates_found 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ $::env(POWER_GATE_CELLS)" *] {
    incr gates
    set key [string map {/ .} [get_full_name $cell]]
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr found [annotate $pin "$key.[get_property $pin lib_pin_name]"]
    }
    if {$found} {
        incr gates_found
    }
}

# SRAM read data, from the kit's model in the RTL run
set macro_pins 0
set macro_pins_found 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell ref_name] ni $::env(FLAT_MACROS)} continue
    set key [string map {/ .} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr macro_pins
        incr macro_pins_found [annotate $pin "$key.[get_property $pin lib_pin_name]"]
    }
}

sta::redirect_string_begin
report_power -digits 4
set power [sta::redirect_string_end]
puts $power

set report [open $::env(FLAT_OUT) w]
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC)"
puts $report "parasitics $parasitics"
puts $report "ports $ports_found $ports"
puts $report "registers $registers_found $registers"
puts $report "gates $gates_found $gates"
puts $report "macro_pins $macro_pins_found $macro_pins"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
        error "no $group row in the power report"
    }
    puts $report "[string tolower $group]_w $total"
}
close $report
