import pya

# klayout -z -nc -rx -rd source=BASE.png -rd shapes=TREE.txt -rd target=OUT.png -rd width=PIXELS -rd clock=PORT -r clock_picture.py
colours = {
    "root": pya.QColor(230, 40, 40),
    "trunk": pya.QColor(255, 150, 20),
    "branch": pya.QColor(86, 180, 233),
    "sram": pya.QColor(240, 228, 66),
    "macro_fill": pya.QColor(38, 48, 74),
    "macro_edge": pya.QColor(160, 170, 195),
    "mux": pya.QColor(255, 255, 255),
    "legend": pya.QColor(24, 24, 24),
    "text": pya.QColor(230, 230, 230),
}

# tree file
die = None
mux = None
counts = {}
macros = []
buffers = []
wires = {"branch": [], "trunk": [], "sram": []}
with open(shapes) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "count":
            counts[fields[1]] = int(fields[2])
        elif kind == "wire" and fields[1] in wires and len(fields) == 7:
            wires[fields[1]].append((int(fields[2]), [float(value) for value in fields[3:7]]))
        elif kind in ("die", "mux", "macro", "buffer") and len(fields) == 5:
            box = [float(value) for value in fields[1:5]]
            if kind == "die":
                die = box
            elif kind == "mux":
                mux = box
            elif kind == "macro":
                macros.append(box)
            else:
                buffers.append(box)
        else:
            raise RuntimeError(f"unexpected line in {shapes}: {line.strip()}")
missing = [name for name in ("trunk", "branch", "gate", "sram") if name not in counts]
if die is None or mux is None or missing or not all(wires.values()):
    raise RuntimeError(f"{shapes} lacks the die, the mux, a count or a class of wires")

# layout, dimmed
base = pya.QImage(source)
if base.isNull():
    raise RuntimeError(f"cannot read {source}")
pixels = int(width)
size = pixels / 900.0
layout = base.scaledToWidth(pixels, pya.Qt.SmoothTransformation)
layout_height = layout.height()
x_scale = pixels / (die[2] - die[0])
y_scale = layout_height / (die[3] - die[1])


def point(x, y):
    return pya.QPointF((x - die[0]) * x_scale, layout_height - (y - die[1]) * y_scale)


def rectangle(box):
    return pya.QRectF(point(box[0], box[3]), point(box[2], box[1]))


def centre(box):
    return point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pen(colour, line_width):
    result = pya.QPen(pya.QBrush(colour), line_width)
    result.setCapStyle(pya.Qt.SquareCap)
    return result


def blend(first, second, share):
    return pya.QColor(*(round(a + (b - a) * share) for a, b in zip(
        (first.red, first.green, first.blue), (second.red, second.green, second.blue))))


# legend entries, wrapped to the width
# The small picture leaves the counts out, which would take it to four lines.
font = pya.QFont("DejaVu Sans")
font.setPixelSize(round(9 + 4 * size))
sample = pya.QImage(1, 1, pya.QImage.Format_RGB32)
measure = pya.QPainter(sample)
measure.setFont(font)
metrics = measure.fontMetrics()
swatch = round(12 + 8 * size)
margin = round(4 + 6 * size)
title = f"{clock} clock tree"
if pixels >= 600:
    entries = [
        ("trunk", f"trunk, {counts['trunk']:,} nets, red and wider toward the mux"),
        ("branch", f"branches, {counts['branch']:,} nets and {counts['gate']:,} clock gates"),
        ("sram", f"SRAM clock buffers, {counts['sram']:,}"),
        ("macro", f"SRAM macros, {len(macros):,}"),
        ("mux", f"{clock} clock mux"),
    ]
else:
    entries = [
        ("trunk", "trunk"),
        ("branch", "branches"),
        ("sram", "SRAM clock buffers"),
        ("macro", "SRAM macros"),
        ("mux", "clock mux"),
    ]
line_height = max(metrics.height(), swatch) + margin // 2
rows = [[]]
x = margin + metrics.horizontalAdvance(title) + 2 * margin
for kind, label in entries:
    entry_width = swatch + margin // 2 + metrics.horizontalAdvance(label) + margin
    if rows[-1] and x + entry_width > pixels:
        rows.append([])
        x = margin
    rows[-1].append((kind, label, x))
    x += entry_width + margin
measure.end()
legend_height = len(rows) * line_height + margin

picture = pya.QImage(pixels, layout_height + legend_height, pya.QImage.Format_RGB32)
picture.fill(colours["legend"])
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.drawImage(pya.QPointF(0, 0), layout)
painter.fillRect(pya.QRectF(0, 0, pixels, layout_height), pya.QColor(0, 0, 0, 150))

# macros
painter.setPen(pen(colours["macro_edge"], 1.0))
painter.setBrush(pya.QBrush(colours["macro_fill"]))
for box in macros:
    painter.drawRect(rectangle(box))

# routed clock wires
# The trunk is drawn over the branches and its upper levels over its lower
# ones, each level thinner and nearer orange than the one above it.
line_widths = {"branch": 0.5 + 0.5 * size, "sram": 0.8 + 1.2 * size, "trunk": 1.0 + 1.6 * size}
deepest = max(level for level, box in wires["trunk"])
for kind in ("branch", "sram", "trunk"):
    for level, (x0, y0, x1, y1) in sorted(wires[kind], key=lambda wire: -wire[0]):
        line_width = line_widths[kind]
        colour = colours[kind]
        if kind == "trunk":
            depth = level / max(deepest, 1)
            line_width *= 1.6 - 1.2 * depth
            colour = blend(colours["root"], colours["trunk"], depth)
        painter.setPen(pen(colour, line_width))
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) / 2
            painter.drawLine(pya.QLineF(point(x0, middle), point(x1, middle)))
        else:
            middle = (x0 + x1) / 2
            painter.drawLine(pya.QLineF(point(middle, y0), point(middle, y1)))

# sram clock buffers and the clock mux
radius = 1.5 + 2.0 * size
painter.setPen(pen(pya.QColor(0, 0, 0), 1.0))
painter.setBrush(pya.QBrush(colours["sram"]))
for box in buffers:
    painter.drawEllipse(centre(box), radius, radius)
painter.setBrush(pya.QBrush())
painter.setPen(pen(colours["mux"], 1.0 + size))
painter.drawEllipse(centre(mux), 2 * radius + 1, 2 * radius + 1)

# legend
painter.setFont(font)
for row_index, row in enumerate(rows):
    top = layout_height + margin // 2 + row_index * line_height
    middle = top + line_height / 2
    baseline = middle + (metrics.ascent() - metrics.descent()) / 2
    if row_index == 0:
        painter.setPen(pen(colours["text"], 1.0))
        painter.drawText(pya.QPointF(margin, baseline), title)
    for kind, label, x in row:
        if kind in wires:
            painter.setPen(pen(colours[kind], line_widths[kind] + 1.0))
            painter.drawLine(pya.QLineF(x, middle, x + swatch, middle))
            if kind == "trunk":
                painter.setPen(pen(colours["root"], line_widths[kind] + 1.0))
                painter.drawLine(pya.QLineF(x, middle, x + swatch / 2, middle))
            if kind == "sram":
                painter.setPen(pen(pya.QColor(0, 0, 0), 1.0))
                painter.setBrush(pya.QBrush(colours["sram"]))
                painter.drawEllipse(pya.QPointF(x + swatch / 2, middle), radius + 1, radius + 1)
        elif kind == "macro":
            painter.setPen(pen(colours["macro_edge"], 1.0))
            painter.setBrush(pya.QBrush(colours["macro_fill"]))
            painter.drawRect(pya.QRectF(x, middle - swatch / 3, swatch, 2 * swatch / 3))
        else:
            painter.setPen(pen(colours["mux"], 1.0 + size))
            painter.setBrush(pya.QBrush())
            painter.drawEllipse(pya.QPointF(x + swatch / 2, middle), 2 * radius + 1, 2 * radius + 1)
        painter.setPen(pen(colours["text"], 1.0))
        painter.drawText(pya.QPointF(x + swatch + margin // 2, baseline), label)
painter.end()

picture.setText("Description", f"{clock} clock tree over the routed layout, drawn by flow/clock_picture.tcl")
if not picture.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"wrote {target}, {picture.width()} x {picture.height()}")
