read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the signal wires on M2 to M7, without the M8 and M9 straps and the rails.
set options {}
foreach layer {M1 M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE)
