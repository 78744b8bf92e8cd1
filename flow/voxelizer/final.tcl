# M8 AND M9 RESISTANCE
# The platform gives these layers no resistance. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
