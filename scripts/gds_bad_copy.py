# GDS copy with one shape moved
#
# Run it as
#   klayout -b -r scripts/gds_bad_copy.py -rd source=A.gds -rd top=CELL -rd layer=1/0 -rd shift=0.5 -rd output=B.gds
#
# The largest shape on the layer in the top cell is moved by shift um in x.
# When the top cell has no shape on that layer, one instance of the first
# child cell that has one is pointed at a copy of that cell, and the copy's
# largest shape on the layer is moved, so every other instance stays as it is.

import os
import sys

import pya


def fail(message):
    print("gds_bad_copy: FAIL", message, flush=True)
    sys.exit(1)


def setting(name, default=None):
    if name in globals() and isinstance(globals()[name], str):
        return globals()[name]
    for argument in sys.argv[1:]:
        if argument.startswith(name + "="):
            return argument.split("=", 1)[1]
    if default is None:
        fail("setting %s is missing" % name)
    return default


def largest(shapes):
    found = [shape for shape in shapes.each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths)]
    return max(found, key=lambda shape: (shape.bbox().area(), shape.bbox().left, shape.bbox().bottom), default=None)


def box_text(box, dbu):
    return "(%.3f,%.3f;%.3f,%.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# Read the source
source = setting("source")
output = setting("output")
if not os.path.isfile(source):
    fail("source GDS %s is missing" % source)
if os.path.realpath(output) == os.path.realpath(source):
    fail("output %s is the source" % output)
layout = pya.Layout()
layout.read(source)
top_cell = layout.cell(setting("top"))
if top_cell is None:
    fail("%s has no cell %s" % (source, setting("top")))
layer, datatype = [int(number) for number in setting("layer").split("/")]
index = layout.find_layer(pya.LayerInfo(layer, datatype))
if index is None:
    fail("%s has no layer %d/%d" % (source, layer, datatype))
shift = int(round(float(setting("shift", "0.5")) / layout.dbu))
print("gds_bad_copy: read %s, top cell %s" % (source, top_cell.name), flush=True)

# Find the shape, in the top cell or in a copy of one instance's cell
shape = largest(top_cell.shapes(index))
placement = pya.ICplxTrans()
if shape is None:
    for instance in top_cell.each_inst():
        if instance.is_regular_array():
            continue
        if largest(instance.cell.shapes(index)) is not None:
            variant = instance.cell.dup()
            print("gds_bad_copy: instance of %s at %s points at copy %s"
                  % (instance.cell.name, instance.dcplx_trans, variant.name), flush=True)
            instance.cell = variant
            shape = largest(variant.shapes(index))
            placement = instance.cplx_trans
            break
if shape is None:
    fail("no shape on layer %d/%d in %s or its child cells" % (layer, datatype, top_cell.name))

# Move it and write the copy
before = box_text(placement * shape.bbox(), layout.dbu)
shape.transform(pya.Trans(shift, 0))
after = box_text(placement * shape.bbox(), layout.dbu)
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
print("gds_bad_copy: moved a %d/%d shape from %s to %s um in the top cell's frame, wrote %s"
      % (layer, datatype, before, after, output), flush=True)
