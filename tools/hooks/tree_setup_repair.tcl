# Where the settings ask setup repair after the tree to change the cells of
# failing paths alone, laypnr's repair_timing takes -few_cells; without it,
# any failing end has the whole block sized and cones rebuilt.
if {$::tree_repair_failing_only} {
  lappend ::tree_setup_repair_args -few_cells
}
