# Metal-only clipping change at the top

# The top's own logic does not change
set eco_cell_limit 0
