# emory_ide layout picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Read the layout named by IMAGE_DEF
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins without wiring, which would hide the placement
save_image -resolution 0.1 -display_option {Layers/* false} $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
