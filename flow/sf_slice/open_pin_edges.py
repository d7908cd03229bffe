import re
import sys

# The partition abstracts block every used layer over the whole partition, pins included, and the router
# then finds no access point on them. Obstructions on a pin layer are cut back this far from each edge
# that carries such pins.
STRIP = 0.3


def main(source, target):
    text = open(source).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    obstruction_start = text.index("\n  OBS")
    pins = text[:obstruction_start]

    edges = {}
    for block in re.findall(r"PIN \S+.*?END \S+", pins, re.S):
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block):
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            sides = edges.setdefault(layer, set())
            if y0 <= 0.0:
                sides.add("bottom")
            if y1 >= height:
                sides.add("top")
            if x0 <= 0.0:
                sides.add("left")
            if x1 >= width:
                sides.add("right")

    lines = []
    layer = None
    for line in text[obstruction_start:].split("\n"):
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match and layer in edges:
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            sides = edges[layer]
            if "bottom" in sides:
                y0 = max(y0, STRIP)
            if "top" in sides:
                y1 = min(y1, height - STRIP)
            if "left" in sides:
                x0 = max(x0, STRIP)
            if "right" in sides:
                x1 = min(x1, width - STRIP)
            line = f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
        lines.append(line)

    with open(target, "w") as output:
        output.write(text[:obstruction_start] + "\n".join(lines))
    for layer, sides in sorted(edges.items()):
        print(f"{target}: {layer} obstruction cut back {STRIP} um from {', '.join(sorted(sides))}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
