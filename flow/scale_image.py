import pya

# klayout -zz -rd source=FULL.png -rd target=SMALL.png -rd width=PIXELS -r scale_image.py
image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"wrote {target}, {small.width()} x {small.height()}")
