# usage: INPUT=FILE.odb OUTPUT=FILE.png openroad -no_init -no_splash -exit flow/lectoure_rlc/image.tcl
read_db $::env(INPUT)

# the supply mesh would cover the cells, so only the signal layers are shown
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden [list Layers/$layer false]
}
lappend hidden {Nets/Power false} {Nets/Ground false}
save_image -width 2400 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $::env(OUTPUT)
