# Supply pins of the cells that repair and legalisation added since the grid was built
global_connect
