# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# They take M7's 0.4 ohm a square, which is 0.01 ohm/um at their 40 nm minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
