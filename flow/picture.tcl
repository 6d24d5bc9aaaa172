source [file join [file dirname [info script]] config.tcl]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
set def_file [file join $out_dir [expr {$stage eq "final" ? "final.def" : "${design}_${stage}.def"}]]
read_def $def_file

# IMAGE
set options {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -resolution 0.25 [file join $out_dir ${design}_${stage}.png]
