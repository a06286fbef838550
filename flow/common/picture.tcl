read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SOURCE)

gui::set_display_controls "*" visible false
foreach group {Layers Instances "Pin Markers"} {
    gui::set_display_controls "$group/*" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 $::env(TARGET)
