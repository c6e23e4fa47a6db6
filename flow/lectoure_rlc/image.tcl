# usage: INPUT=FILE.odb OUTPUT=FILE.png [WIDTH=PIXELS] openroad -no_init -no_splash -exit flow/lectoure_rlc/image.tcl
read_db $::env(INPUT)

# the supply mesh would cover the cells, so only the signal layers are shown
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden [list Layers/$layer false]
}
lappend hidden {Nets/Power false} {Nets/Ground false}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2400}]
save_image -width $width {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $::env(OUTPUT)
