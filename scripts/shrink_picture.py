# klayout -b -rd source=IN.png -rd target=OUT.png -rd width=640 -r scripts/shrink_picture.py
import sys

import pya

picture = pya.QImage(source)
if picture.isNull():
    print(f"cannot read {source}")
    sys.exit(1)

small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target, "PNG"):
    print(f"cannot write {target}")
    sys.exit(1)
print(f"{target}: {small.width()} x {small.height()}")
