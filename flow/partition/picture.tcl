# ----------------------------------------------------------------------------
# picture.tcl  layout picture of the placed partition
# ----------------------------------------------------------------------------

source flow/partition/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $kit/lef/$bucket_master.lef
read_lef $kit/lef/$filter_master.lef
read_def $work/3_3_detailed.def

# Cells and macros over the straps, without the rails that hide them
set hidden {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Misc/Instances/names Misc/Instances/Pins}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width 1600 {*}$options $work/placed.png
