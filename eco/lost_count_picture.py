import re

import pya

# klayout -z -nc -rx -rd source=BASE.png -rd changed=CHANGE.def -rd released=RELEASED.def
#   -rd target=OUT.png -rd width=PIXELS -r lost_count_picture.py
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    die = None
    units = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[0:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None or units is None or not cells:
        raise RuntimeError(f"{path}: no units, die or components")
    return cells, [value / units for value in die], units


changed_cells, die, units = read_def(changed)
released_cells, _, _ = read_def(released)
added = {name: cell for name, cell in changed_cells.items()
         if name not in released_cells and not cell[0].startswith("FILLER")}
moved = [name for name, cell in released_cells.items()
         if not cell[0].startswith("FILLER") and changed_cells.get(name, cell)[1:] != cell[1:]]


def kind_of(name, master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("ICG") or name.endswith("_buffer") or name.endswith("_tap"):
        return "gate"
    if master.startswith("HB"):
        return "hold"
    return "logic"


kinds = {"logic": 0, "flop": 0, "gate": 0, "hold": 0}
for name, (master, x, y) in added.items():
    kinds[kind_of(name, master)] += 1
print(f"picture: {len(added)} cells added, {len(moved)} released cells moved")

# layout, dimmed, with the change's cells over it
base = pya.QImage(source)
if base.isNull():
    raise RuntimeError(f"cannot read {source}")
pixels = int(width)
layout = base.scaledToWidth(pixels, pya.Qt.SmoothTransformation)
layout_height = layout.height()
x_scale = pixels / (die[2] - die[0])
y_scale = layout_height / (die[3] - die[1])
colours = {
    "logic": pya.QColor(255, 150, 20),
    "flop": pya.QColor(230, 40, 40),
    "gate": pya.QColor(86, 180, 233),
    "hold": pya.QColor(240, 228, 66),
}
font = pya.QFont("DejaVu Sans")
font.setPixelSize(13)
legend_height = 28
picture = pya.QImage(pixels, layout_height + legend_height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(24, 24, 24))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.drawImage(pya.QPointF(0, 0), layout)
painter.fillRect(pya.QRectF(0, 0, pixels, layout_height), pya.QColor(0, 0, 0, 140))
for name, (master, x, y) in added.items():
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colours[kind_of(name, master)]))
    centre = pya.QPointF((x / units - die[0]) * x_scale, layout_height - (y / units - die[1]) * y_scale)
    painter.drawEllipse(centre, 2.0, 2.0)

# legend
painter.setFont(font)
x = 8.0
labels = [("flop", f"{kinds['flop']} flops"), ("gate", f"{kinds['gate']} clock gates, buffers and taps"),
          ("logic", f"{kinds['logic']} logic cells and register taps"), ("hold", f"{kinds['hold']} hold cells")]
painter.setPen(pya.QPen(pya.QColor(230, 230, 230)))
painter.drawText(pya.QPointF(x, layout_height + 19), "lost_count:")
x += painter.fontMetrics().horizontalAdvance("lost_count:") + 10
for kind, label in labels:
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colours[kind]))
    painter.drawEllipse(pya.QPointF(x + 5, layout_height + 14), 5.0, 5.0)
    painter.setPen(pya.QPen(pya.QColor(230, 230, 230)))
    painter.drawText(pya.QPointF(x + 14, layout_height + 19), label)
    x += 14 + painter.fontMetrics().horizontalAdvance(label) + 16
painter.end()
if not picture.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"wrote {target}")
