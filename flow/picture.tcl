# layout picture of a stage's DEF

source flow/asap7.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, with the supply grid and taps left out
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
