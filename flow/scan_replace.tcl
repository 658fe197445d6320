set input 2_1_floorplan
source flow/setup.tcl

# every flip-flop becomes its scan twin, with its test enable on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {^sg13g2_(dfrbpq?_\d)$} $master {sg13g2_s\1} twin]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr count
}

# every register must have had a twin
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan flops: $count"

write_db $build/2_2_scan_replace.odb
