source scripts/scan_enable.sdc

# the test enable of one clock gate of the top cut from scan_en, so it must show as untimed
set cut_gate [lindex [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] 0]
set_false_path -through $scan_enable -to [get_pins -of_objects $cut_gate -filter "lib_pin_name == SCE"]
