# Picture of a stage from its DEF: openroad -exit flow/lib/picture.tcl, with PICTURE_DEF,
# PICTURE_PNG and PICTURE_LEFS (further LEF files) in the environment

source [file dirname [info script]]/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the cells: drop its wires in this session.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -width 640 $::env(PICTURE_PNG)
