# Supply connections of added cells

# Connect the supply pins of the buffers that repair has added
# The flow applies the grid's global connections only when the grid is built.
global_connect
