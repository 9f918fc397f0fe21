import pya

# the viewer leaves out cells below a few pixels, so small pictures are
# scaled down from the full-size one
picture = pya.QImage(source)
small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError("could not write " + target)
