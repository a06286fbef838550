read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SOURCE)

# cells, macros and pins; the supply mesh would hide them
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Instances/StdCells/Sequential true} \
    -display_option {Instances/StdCells/Combinational true} \
    $::env(TARGET)
