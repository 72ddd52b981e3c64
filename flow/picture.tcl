source [file join [file dirname [info script]] settings.tcl]

read_lef $::tech_lef
read_lef $::cell_lef
foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
}
read_def $::out/6_final.def

# the metal1 rails and topmetal straps would hide the cells and signal wires
save_image -width $::picture_width -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} [flow_env FLOW_PICTURE runs/layout.png]
