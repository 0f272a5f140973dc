# Layout picture

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die
save_image -width 1600 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
