# Supply connection after placement

# Connect the supply pins of cells that placement and repair added
global_connect
