# ----------------------------------------------------------------------------
# picture.tcl  layout pictures of the placed top
# ----------------------------------------------------------------------------

foreach name {KIT_DIR ABSTRACT_DIR PICTURE_DEF PICTURE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: environment variable $name is not set"
  }
}
set platform $::env(KIT_DIR)
file mkdir $::env(PICTURE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(ABSTRACT_DIR)/mfc_partition.lef
read_def $::env(PICTURE_DEF)

# Whole die with cells and macros, without the grid
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_DIR)/placement.png

# Whole die with the grid
save_image -width 2000 \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  $::env(PICTURE_DIR)/power.png
