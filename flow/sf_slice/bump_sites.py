import sys

# Outline and M9 straps of the slice, in um, as pdn.tcl draws them.
SIZE = 359.37
NOTCH = 123.39
PITCH = 25.0
STRAP_X = {"VSS": 6.0, "VDD": 8.6}
NOTCH_STRAP_END = NOTCH - 1.0
PAD = 16.0
ROW_START = {"VDD": 15.0, "VSS": 40.0}
ROW_PITCH = 50.0
POINT_STEP = 6.0


def inside(x, y):
    half = PAD / 2
    if x + half > SIZE or y + half > SIZE:
        return False
    return x + half <= NOTCH or y + half <= NOTCH


# Every strap pair carries both rails, VDD and VSS sites alternating 25 um apart along it.
def sites():
    for net in ("VDD", "VSS"):
        for column in range(int(SIZE // PITCH) + 1):
            x = STRAP_X[net] + column * PITCH
            if x + 0.8 > SIZE:
                continue
            strap_top = SIZE if x < NOTCH else NOTCH_STRAP_END
            y = ROW_START[net]
            while y + PAD / 2 <= SIZE:
                if inside(x, y) and y + POINT_STEP <= strap_top:
                    yield net, x, y
                y += ROW_PITCH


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
