# Supply pins of the cells that this step added, by the grid's own connection rules
global_connect
