# emory_ide power grid

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $flow_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, straps on M5, M6 and M7, a mesh on M8 and M9 with the block's pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to the mesh through narrow M7 straps with spaced cuts
# A stack from M6 straight to the wide M9 straps leaves M7 pads wider than
# the deck's 640 nm (M7.W.2), and the kit's default V6 arrays break the cut
# spacing (V6.S.1-2-3), so M7 straps of 544 nm sit under the M9 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Reach the SRAMs' M4 supply pins with M5 straps over each macro
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_strap_m5 width] \
  -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
  -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $flow_dir/2_pdn_failed_vias.rpt
check_supply 1

# Count grid shapes that reached the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge [expr {([$die xMax] + [$die xMin]) / 2}]
set inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] >= $edge && [$box yMin] >= $edge} {
        incr inside
      }
    }
  }
}
puts "pdn: $inside grid shapes lie in the notch"

write_db $flow_dir/2_pdn.odb
puts "pdn: wrote $flow_dir/2_pdn.odb"
