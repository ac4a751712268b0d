# ==============================================================================
# gds_pins.py
# Pin shapes of the top cell drawn as metal too
# ==============================================================================

# Run as klayout -zz -r gds_pins.py -rd input=IN.gds -rd output=OUT.gds. The
# stream holds the partition's pins on the pin purpose (datatype 16) alone, so
# a wire of the top that ends on a pin beyond the partition's own wire would
# not touch metal. Each pin shape of the top cell is copied to the drawing
# purpose (datatype 20) of its layer.

import klayout.db as db

PIN_PURPOSE = 16
DRAWING_PURPOSE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_PURPOSE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_PURPOSE)
    shapes = top.shapes(pin_layer)
    top.shapes(drawing_layer).insert(shapes)
    copied += shapes.size()

layout.write(output)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING_PURPOSE}")
