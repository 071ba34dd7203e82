# Supplies of added cells
# Port and repair buffers come without supply nets, and the flow connects them only
# in its final step, so connect them here for the checks of the placed design.
global_connect
