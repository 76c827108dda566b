import sys
import klayout.db as db

# Pin shapes of the top cell are also drawn as metal, so that a wire of the top that ends on a pin
# reaches drawn metal of the block.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    count = 0
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        count += 1
    print(f"{name}: {count} pin shapes drawn")
layout.write(target)
