import klayout.db as db

# The kit's decks and the top's stream see a pin only as drawn metal, so every shape on a metal's pin datatype
# (2) is copied to its drawing datatype (0).
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    region = db.Region(top.shapes(pins))
    top.shapes(drawing).insert(region)
    print(f"{name}: {region.count()} pin shapes copied to {number}/{DRAWING_DATATYPE}")

# The stream carries no dates, so that a rebuild from the same database gives the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
