/^export CELL_AREA_GROWTH /d
