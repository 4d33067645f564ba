import klayout.db as db
import klayout.lay as lay

SOLID = 0
HOLLOW = 1


class DumpError(Exception):
    pass


def read_dump(path):
    try:
        with open(path) as handle:
            lines = [(number, line.split()) for number, line in enumerate(handle, 1)]
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    lines = [(number, fields) for number, fields in lines if fields]
    if not lines or lines[-1][1] != ["end"]:
        raise DumpError(f"{path}: no end line, the dump stopped early")
    return lines[:-1]


def bad_line(path, number, fields):
    return DumpError(f"{path}: line {number} not understood: {' '.join(fields)}")


def header(path, lines):
    if [fields[0] for _, fields in lines[:3]] != ["design", "dbu", "die"]:
        raise DumpError(f"{path}: design, dbu and die lines expected first")
    (_, design), (_, dbu), (_, die) = lines[:3]
    try:
        if len(design) != 2 or len(dbu) != 2 or len(die) != 5:
            raise ValueError
        units = int(dbu[1])
        box = [int(value) / units for value in die[1:]]
    except (ValueError, ZeroDivisionError):
        raise DumpError(f"{path}: design, dbu or die line not understood")
    return design[1], units, box


def rgb(text):
    return int(text.lstrip("#"), 16)


def lighter(text, share=0.5):
    value = rgb(text)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(channel + (255 - channel) * share) for channel in channels]
    return "#%02x%02x%02x" % tuple(channels)


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.ink = self.layout.layer(1000, 0)

    def layer(self, colour, pattern=SOLID, width=1, frame=None):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, rgb(colour), rgb(frame or colour), pattern, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, string, x, y, size, align="left", vertical=False):
        text = db.DText(string, db.DTrans(1 if vertical else 0, False, x, y))
        text.font = 3
        text.size = size
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.ink).insert(text)

    def save(self, path, left, bottom, right, top, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-lazy-rendering", "false"), ("apply-text-trans", "true"),
                           ("text-color", "#000000")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        # KLayout marks every text origin with a dot in the layer's frame colour, so the
        # text layer is white and the glyphs take their colour from text-color
        ink = (1000, 0xffffff, 0xffffff, HOLLOW, 1)
        for number, fill, frame, pattern, line in self.styles + [ink]:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * (top - bottom) / (right - left))
        view.save_image_with_options(path, width, height, 0, 1, 0,
                                     db.DBox(left, bottom, right, top), False)
