# ==========================================================================
# slice_gds.py : slice layout with its pin shapes drawn as metal
# ==========================================================================
import pya

# The flow streams a pin as a shape on datatype 251 of its metal only. The
# top's wires end on the pin's edge, so the same shape is added on the
# drawing datatype, or the trace of the merged layout stops short of it.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251

layout = pya.Layout()
layout.read(source)

copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    metal = layout.layer(number, 0)
    for cell in layout.each_cell():
        shapes = cell.shapes(pins)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(metal).insert(shape)
                copied += 1

if copied == 0:
    raise RuntimeError(f"slice_gds: no pin shapes on datatype {PIN_DATATYPE} in {source}")
layout.write(target)
print(f"slice_gds: {copied} pin shapes copied to their metal in {target}")
