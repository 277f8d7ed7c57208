# M8 and M9 carry only the grid; the platform gives them no resistance

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
