# placement picture from the stage's DEF: cells and macros coloured by unit, macros framed, pins red
import re
import pya

colors = {
    "u_ingress": 0x1f77b4, "u_map": 0xff7f0e, "u_overlap": 0x2ca02c, "u_fanout": 0xd62728,
    "u_queue0": 0x9467bd, "u_queue1": 0x9467bd, "u_queue2": 0x9467bd, "u_owt": 0x8c564b,
    "u_completion": 0xe377c2, "u_bitmap": 0xbcbd22, "u_scanner": 0x17becf, "u_csr": 0x7f7f7f,
}
buffers = 0x000000
taps = 0xd0d0d0

sizes = {}
for path in lefs.split(","):
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("place")
fills = [taps, buffers] + sorted(set(colors.values()))
layers = {color: picture.layer(index + 1, 0) for index, color in enumerate(fills)}
frame = picture.layer(100, 0)
pins = picture.layer(101, 0)

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
section = None
scale = 1.0
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = 1000.0 / float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            canvas.shapes(frame).insert(pya.Box(*[round(number * scale) for number in numbers[:4]]))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = round(int(x) * scale)
            y = round(int(y) * scale)
            box = pya.Box(x, y, x + round(width * 1000), y + round(height * 1000))
            if master.startswith("TAPCELL"):
                color = taps
            else:
                color = colors.get(re.split(r"[./]", name.lstrip("\\"))[0], buffers)
            canvas.shapes(layers[color]).insert(box)
            if width > 5 and height > 5:
                canvas.shapes(frame).insert(box)
        elif section == "PINS" and "PLACED" in words:
            at = words.index("PLACED")
            x = round(int(words[at + 2]) * scale)
            y = round(int(words[at + 3]) * scale)
            canvas.shapes(pins).insert(pya.Box(x - 500, y - 500, x + 500, y + 500))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for color, layer in list(layers.items()) + [(0x000000, frame), (0xff0000, pins)]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if layer == frame else 0
    node.width = 2 if layer == frame else 1
    view.insert_layer(view.end_layers(), node)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1600)
print("picture", out)
