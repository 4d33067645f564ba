import re
import sys

from picture_canvas import HOLLOW, Canvas, DumpError, bad_line, header, lighter, read_dump

SLICES = {"u_slice0": "#1f77b4", "u_slice1": "#ff7f0e", "u_slice2": "#2ca02c", "u_slice3": "#d62728"}
TAG_ARRAYS = ("u_tags_north", "u_tags_south")
UNITS = {
    "u_queue0": "#9467bd",
    "u_queue1": "#bcbd22",
    "u_queue2": "#e377c2",
    "u_queue3": "#8c564b",
    "u_request_crossbar": "#17becf",
    "u_return_crossbar": "#393b79",
    "u_fill_unit": "#ffd700",
}
OTHER = "#c4c4c4"


def legend_entries():
    entries = []
    for name, colour in SLICES.items():
        entries.append((name, name, colour))
        entries.append((f"{name} tags", "  tag arrays", lighter(colour, 0.55)))
    entries += [(name, name, colour) for name, colour in UNITS.items()]
    entries.append(("other", "other", OTHER))
    return entries


def unit_of(name):
    parts = re.split(r"\\?[./]", name.lstrip("\\"))
    if parts[0] in SLICES and len(parts) > 1 and parts[1] in TAG_ARRAYS:
        return f"{parts[0]} tags"
    if parts[0] in SLICES or parts[0] in UNITS:
        return parts[0]
    return "other"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: unit_picture.py <cells.txt> <picture.png> [title]")
    dump, picture = sys.argv[1:3]

    lines = read_dump(dump)
    design, dbu, die = header(dump, lines)
    cells = []
    macros = []
    counts = {}
    for number, fields in lines[3:]:
        try:
            if fields[0] in ("cell", "macro") and len(fields) == 7:
                box = [int(value) / dbu for value in fields[3:]]
                if fields[0] == "cell":
                    cells.append((fields[1], box))
                else:
                    macros.append((fields[1], fields[2], box))
            elif fields[0] in ("physical", "unplaced") and len(fields) == 2:
                counts[fields[0]] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise bad_line(dump, number, fields)
    if set(counts) != {"physical", "unplaced"}:
        raise DumpError(f"{dump}: physical or unplaced count missing")
    if counts["unplaced"]:
        raise DumpError(f"{dump}: {counts['unplaced']} instances unplaced, a placed database is needed")
    if not cells:
        raise DumpError(f"{dump}: no placed standard cells")
    title = sys.argv[3] if len(sys.argv) == 4 else f"{design}, standard cells by unit"

    canvas = Canvas()
    entries = legend_entries()
    # grey goes underneath, so a pixel shared by a unit cell and a grey cell shows the unit
    layers = {key: canvas.layer(colour) for key, _, colour in entries[-1:] + entries[:-1]}
    outline = canvas.layer("#606060", HOLLOW, 1)
    macro_layer = canvas.layer("#ffffff", HOLLOW, 2, frame="#000000")

    tally = {key: 0 for key in layers}
    for name, box in cells:
        key = unit_of(name)
        tally[key] += 1
        canvas.box(layers[key], *box)

    left, bottom, right, top = die
    canvas.box(outline, left, bottom, right, top)
    for name, _, box in macros:
        canvas.box(macro_layer, *box)
        canvas.text(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 2.6, "centre", vertical=True)
    canvas.text(title, left, top + 6, 4.0)

    # legend
    size = 3.0
    row = 7.0
    x = right + 8
    y = top - 3
    for key, label, _ in entries:
        canvas.box(layers[key], x, y - 2, x + 5, y + 2)
        canvas.text(label, x + 8, y, size)
        canvas.text(f"{tally[key]:,}", x + 98, y, size, "right")
        y -= row
    for master in sorted({master for _, master, _ in macros}):
        canvas.box(macro_layer, x, y - 2, x + 5, y + 2)
        canvas.text(master, x + 8, y, size)
        canvas.text(str(sum(1 for _, used, _ in macros if used == master)), x + 98, y, size, "right")
        y -= row
    y -= row / 2
    for label, count in (("standard cells", len(cells)), ("fillers and taps, not drawn", counts["physical"])):
        canvas.text(label, x, y, size)
        canvas.text(f"{count:,}", x + 98, y, size, "right")
        y -= row

    canvas.save(picture, left - 3, bottom - 3, x + 102, top + 11, 1200)
    for key, _, _ in entries:
        print(f"{key:24} {tally[key]:7}")
    print(f"{'standard cells':24} {len(cells):7}")
    print(f"{'macros':24} {len(macros):7}")


if __name__ == "__main__":
    try:
        main()
    except DumpError as error:
        sys.exit(f"unit_picture: {error}")
