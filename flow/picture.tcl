source [file join [file dirname [info script]] settings.tcl]

# The layout tool's own database does not open here, so the picture is drawn from its DEF.
set def_file [env_or PICTURE_DEF $layout_dir/placed.def]
set image_file [env_or PICTURE_PNG $layout_dir/placed.png]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [kit_file $master lef]
}
read_def $def_file

# cells, macros and the routed clock trees, without fillers
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Nets/Clock true
  Instances/Physical/Fill\ cell false
  Misc/Instances/Pins false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
# the size in pixels is given by the width if asked, else by the height
set die [[ord::get_db_block] getDieArea]
if {[info exists picture_resolution]} {
  set resolution $picture_resolution
} elseif {[env_or PICTURE_WIDTH ""] ne ""} {
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(PICTURE_WIDTH)}]
} else {
  set resolution [expr {[ord::dbu_to_microns [$die dy]] / [env_or PICTURE_HEIGHT 900]}]
}
save_image -resolution $resolution {*}$options $image_file
puts "picture: $image_file"
