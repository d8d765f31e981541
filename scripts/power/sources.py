"""Prints the [power] sources of signoff/row_update_engine.toml.

The chip's bumps stand 50 um apart in both directions for each rail, VSS offset
from VDD by half a pitch. Each bump feeds the top's M7 straps of its rail under
its 16 um pad, at three points along each strap, within the core. No bump stands
over the strip that the east neighbour takes later.
"""
import argparse

PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 4.32
FIRST_STRAP = {"VDD": 3.72, "VSS": 3.08}   # M7 strap centres as the grid places them
FIRST_BUMP = {"VDD": (25.0, 25.0), "VSS": (50.0, 0.0)}
POINTS = (-6.0, 0.0, 6.0)


def sources(rail, width, height, core_margin, kept_width):
    low, high = core_margin + 0.5, height - core_margin - 0.5
    straps = []
    x = FIRST_STRAP[rail]
    while x < width:
        straps.append(x)
        x += STRAP_PITCH
    found = []
    first_x, first_y = FIRST_BUMP[rail]
    bump_x = first_x
    while bump_x + PAD / 2 <= kept_width:
        bump_y = first_y
        while bump_y - PAD / 2 < height:
            for strap in straps:
                if abs(strap - bump_x) > PAD / 2:
                    continue
                points = sorted({min(max(bump_y + step, low), high) for step in POINTS
                                 if abs(min(max(bump_y + step, low), high) - bump_y) <= PAD / 2})
                found += [(strap, y) for y in points]
            bump_y += PITCH
        bump_x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=530.0)
    parser.add_argument("--height", type=float, default=176.0)
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--kept-width", type=float, default=508.8)
    args = parser.parse_args()
    for rail in ("VDD", "VSS"):
        entries = [f'["M7", {x:.3f}, {y:.1f}]' for x, y in
                   sources(rail, args.width, args.height, args.core_margin, args.kept_width)]
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), 4):
            print("  " + ", ".join(entries[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
