# Cells added by placement, repair or the tree join the supply nets
global_connect
