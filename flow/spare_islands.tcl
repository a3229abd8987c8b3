# Spare islands: where they stand and what each holds. The netlist step makes the cells
# and their connections, and the placement step puts them in their places; both read this.
#
# Nine columns, 20.4 um apart, and five rows, 26.0 um apart, over the core. With eight
# columns the corners between the histogram banks and the core's south and north edges,
# where the scan ports' buffers stand, lay up to 20.2 um from the nearest centre.
set spare_grid_columns 9
set spare_grid_rows 5

# Extra islands at the mean place of each unit's cells in release 1.2's placement, named
# by the grid cell that holds them
set spare_extra_islands {
  {c8r2x row_store 173.6 77.6}
  {c6r2x row_search 131.2 67.0}
  {c3r2x config 80.7 59.9}
}

# Cells of an island, in the order they are laid: function, master, count
set spare_island_cells {
  {nand2 NAND2x1_ASAP7_75t_L 3}
  {nor2 NOR2x1_ASAP7_75t_L 3}
  {inv INVx2_ASAP7_75t_L 2}
  {buf BUFx2_ASAP7_75t_L 1}
  {aoi21 AOI21x1_ASAP7_75t_L 1}
  {oai21 OAI21x1_ASAP7_75t_L 1}
  {aoi22 AOI22x1_ASAP7_75t_L 1}
  {oai22 OAI22x1_ASAP7_75t_L 1}
  {xor2 XOR2x1_ASAP7_75t_L 1}
  {maj MAJx2_ASAP7_75t_L 1}
  {flop SDFHx1_ASAP7_75t_R 2}
  {hold INVx1_ASAP7_75t_R 2}
  {gate ICGx1_ASAP7_75t_R 1}
  {tielo TIELOx1_ASAP7_75t_L 1}
  {tiehi TIEHIx1_ASAP7_75t_L 1}
}

# Inputs of these functions go to the tie-high cell, the rest to the tie-low cell
set spare_tied_high {nand2 aoi21 aoi22}

# Island names, grid first
set spare_island_ids {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    lappend spare_island_ids "c${column}r${row}"
  }
}
foreach extra $spare_extra_islands {
  lappend spare_island_ids [lindex $extra 0]
}
