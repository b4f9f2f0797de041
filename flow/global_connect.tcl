# Cells that placement repair added have no supply connections yet.
global_connect
