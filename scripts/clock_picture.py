import re
import sys

from picture_canvas import HOLLOW, Canvas, DumpError, bad_line, header, read_dump

# by metal number, M1 first
LAYER_COLOURS = ["#aec7e8", "#1f77b4", "#2ca02c", "#ff7f0e", "#d62728",
                 "#9467bd", "#8c564b", "#bcbd22", "#17becf"]
OUTLINE = "#c8c8c8"
BUFFER = "#000000"
GATE = "#e6007e"


def metal(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: clock_picture.py <wires.txt> <picture.png> [title]")
    dump, picture = sys.argv[1:3]

    lines = read_dump(dump)
    design, dbu, die = header(dump, lines)
    macros = {}
    nets = {}
    wires = {}
    cells = {"buffer": [], "gate": []}
    sinks = []
    strays = []
    for number, fields in lines[3:]:
        try:
            kind = fields[0]
            if kind == "macro" and len(fields) == 6:
                macros[fields[1]] = [int(value) / dbu for value in fields[2:]]
            elif kind == "net" and len(fields) == 3 and fields[2] in ("routed", "unrouted"):
                nets[fields[1]] = fields[2]
            elif kind == "wire" and len(fields) == 6:
                wires.setdefault(fields[1], []).append([int(value) / dbu for value in fields[2:]])
            elif kind in cells and len(fields) == 5:
                cells[kind].append((int(fields[3]) / dbu, int(fields[4]) / dbu))
            elif kind == "sink" and len(fields) == 3:
                sinks.append(fields[1])
            elif kind == "stray" and len(fields) == 4:
                strays.append(fields[1:])
            else:
                raise ValueError
        except ValueError:
            raise bad_line(dump, number, fields)
    unrouted = [name for name, state in nets.items() if state == "unrouted"]
    if unrouted:
        raise DumpError(f"{dump}: {len(unrouted)} of {len(nets)} clock nets have no routed wire "
                        f"(first {unrouted[0]}), a routed database is needed")
    if not wires:
        raise DumpError(f"{dump}: no clock wires")
    for name, master, pin in strays:
        print(f"clock_picture: clock reaches {name} ({master}) on pin {pin}, counted as another load")
    title = sys.argv[3] if len(sys.argv) == 4 else f"{design}, clock tree from clk by routing layer"

    canvas = Canvas()
    outline = canvas.layer(OUTLINE, HOLLOW, 1)
    names = sorted(wires, key=lambda name: (metal(name), name))
    layers = {}
    for name in names:
        layers[name] = canvas.layer(LAYER_COLOURS[(metal(name) - 1) % len(LAYER_COLOURS)])
    buffer_layer = canvas.layer(BUFFER)
    gate_layer = canvas.layer(GATE)

    left, bottom, right, top = die
    canvas.box(outline, left, bottom, right, top)
    for box in macros.values():
        canvas.box(outline, *box)
    lengths = {}
    for name, boxes in wires.items():
        lengths[name] = 0.0
        for box in boxes:
            canvas.box(layers[name], *box)
            width = box[2] - box[0]
            height = box[3] - box[1]
            lengths[name] += max(width, height) - min(width, height)
    dot = 0.3
    for kind, layer in (("buffer", buffer_layer), ("gate", gate_layer)):
        for x, y in cells[kind]:
            canvas.box(layer, x - dot, y - dot, x + dot, y + dot)
    canvas.text(title, left, top + 6, 4.0)

    # legend
    size = 3.0
    row = 7.0
    x = right + 8
    y = top - 3
    canvas.text("layer", x + 8, y, size)
    canvas.text("segments", x + 62, y, size, "right")
    canvas.text("length, um", x + 98, y, size, "right")
    y -= row
    for name in names:
        canvas.box(layers[name], x, y - 1, x + 5, y + 1)
        canvas.text(name, x + 8, y, size)
        canvas.text(f"{len(wires[name]):,}", x + 62, y, size, "right")
        canvas.text(f"{lengths[name]:,.0f}", x + 98, y, size, "right")
        y -= row
    canvas.text("total", x + 8, y, size)
    canvas.text(f"{sum(len(boxes) for boxes in wires.values()):,}", x + 62, y, size, "right")
    canvas.text(f"{sum(lengths.values()):,.0f}", x + 98, y, size, "right")
    y -= 1.5 * row
    macro_sinks = sum(1 for name in sinks if name in macros)
    rows = [
        (buffer_layer, "buffers and inverters", len(cells["buffer"])),
        (gate_layer, "clock gates", len(cells["gate"])),
        (None, "nets", len(nets)),
        (None, "register clock pins", len(sinks) - macro_sinks),
        (outline, "macro clock pins", macro_sinks),
    ]
    if strays:
        rows.append((None, "other loads", len(strays)))
    for layer, label, count in rows:
        if layer is not None:
            canvas.box(layer, x + 1.5, y - 1, x + 3.5, y + 1)
        canvas.text(label, x + 8, y, size)
        canvas.text(f"{count:,}", x + 98, y, size, "right")
        y -= row

    canvas.save(picture, left - 3, bottom - 3, x + 102, top + 11, 1200)
    for name in names:
        print(f"{name:6} {len(wires[name]):7} segments {lengths[name]:10.1f} um")
    for _, label, count in rows:
        print(f"{label:24} {count:7}")


if __name__ == "__main__":
    try:
        main()
    except DumpError as error:
        sys.exit(f"clock_picture: {error}")
