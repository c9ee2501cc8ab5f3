# Clipping change

# Most cells the change may add, its timing repair included
set eco_cell_limit 150

# New registers join the leaves of this clock where no clock gate sits above them
set eco_clock_port clk
