import klayout.db as db

# PIN SHAPES
# The stream writer puts the top cell's pins on datatype 16 alone, and the
# decks read metal on datatype 20, so a wire can seem to stop short of a pin.
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    top.shapes(drawing).insert(top.shapes(index))
layout.write(output)
