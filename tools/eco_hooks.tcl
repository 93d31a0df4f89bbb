# ECO REPAIR
# laypnr's repair moves cells along late paths by default, which would shift cells of the frozen layout.
proc eco_repair_options {} {
  return {-skip_cell_moves}
}
