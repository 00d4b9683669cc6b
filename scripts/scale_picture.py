# Scales a layout picture down for the documents, smoothly, keeping its
# aspect. Run in KLayout: klayout -zz -r scripts/scale_picture.py
#   -rd src=IN.png -rd dst=OUT.png -rd width=PIXELS
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"scale_picture: cannot read {src}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(dst, "PNG"):
    raise RuntimeError(f"scale_picture: cannot write {dst}")
print(f"scale_picture: {src} {image.width()} x {image.height()} to {dst} {small.width()} x {small.height()}")
