# Every signal pin takes the shape, layer and place that the frozen interface gives it. Supply
# pins come from the power grid.
proc place_frozen_pins {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
        error "$path has no PINS section"
    }

    set placed {}
    foreach item [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $item -> name]} continue
        if {[regexp {USE (POWER|GROUND)} $item]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $item -> layer x1 y1 x2 y2]} {
            error "pin $name in $path has no shape"
        }
        if {![regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $item -> status x y]} {
            error "pin $name in $path has no place in orientation N"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the frozen interface has pin $name, which the design lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
        lappend placed $name
    }

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $placed} {
            error "port [$bterm getName] has no pin in the frozen interface"
        }
    }
    puts "pins from the frozen interface: [llength $placed]"
}
