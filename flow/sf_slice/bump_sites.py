import sys

# Outline of the slice and the first M8 and M9 strap pair, in um, as the floorplan and pdn.tcl draw them.
WIDTH = 359.37
HEIGHT = 362.61
NOTCH_X = 123.39
NOTCH_Y = 124.47
NOTCH_STRAP_END = NOTCH_Y - 1.0
PITCH = 25.0
STRAP = {"VSS": 6.0, "VDD": 8.6}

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
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[net])
        sys.stdout.write(f"sources.{net} = [{rows}]\n")
    sys.stderr.write(" ".join(f"{net} {len(points[net]) // 3} bumps" for net in points) + "\n")


if __name__ == "__main__":
    main()
