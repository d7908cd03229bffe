import re
import sys

# Outline of the slice, read from the DEF's die polygon, and the first M8 and M9 strap pair, in um, as
# pdn.tcl draws them.
PITCH = 25.0
STRAP = {"VSS": 6.0, "VDD": 8.6}


def outline(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) != 6:
        raise SystemExit(f"{def_path}: expected the L outline's six corners, found {len(points)}")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    notch_x, notch_y = [(x, y) for x, y in points if 0 < x < width and 0 < y < height][0]
    return width, height, notch_x, notch_y


WIDTH, HEIGHT, NOTCH_X, NOTCH_Y = outline(sys.argv[1])
NOTCH_STRAP_END = NOTCH_Y - 1.0

# Bump array
PAD = 16.0
ORIGIN = 8.0
POINT_STEP = 6.0


def inside(x, y):
    half = PAD / 2
    if x - half < 0 or y - half < 0 or x + half > WIDTH or y + half > HEIGHT:
        return False
    return x + half <= NOTCH_X or y + half <= NOTCH_Y


# One regular array at the strap pitch, with the rails alternating as a checkerboard. Each bump
# feeds its own rail at the M8 and M9 crossing under its pad, where the via array is, and 6 um either
# side along the M9 strap. A bump between crossings sends its whole current along the thin M9 strap first.
def sites():
    columns = int(WIDTH // PITCH) + 1
    rows = int(HEIGHT // PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            centre_x = ORIGIN + column * PITCH
            centre_y = ORIGIN + row * PITCH
            if not inside(centre_x, centre_y):
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = STRAP[net] + column * PITCH
            y = STRAP[net] + row * PITCH
            strap_top = HEIGHT if x < NOTCH_X else NOTCH_STRAP_END
            if centre_y + PAD / 2 > strap_top:
                continue
            yield net, x, y


def main():
    points = {"VDD": [], "VSS": []}
    for net, x, y in sites():
        points[net] += [(x, y - POINT_STEP), (x, y), (x, y + POINT_STEP)]
    lines = {}
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[net])
        lines[net] = f"sources.{net} = [{rows}]"
    # The sign-off configuration's source lines are replaced in place.
    config = sys.argv[2]
    text = open(config).read()
    for net, line in lines.items():
        text, count = re.subn(rf"^sources\.{net} = .*$", line, text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{config}: no single sources.{net} line")
    open(config, "w").write(text)
    sys.stderr.write(" ".join(f"{net} {len(points[net]) // 3} bumps" for net in points) + "\n")


if __name__ == "__main__":
    main()
