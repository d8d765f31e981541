"""Cell count of a Yosys statistics report: totals, Vt mix, flops and macros."""
import re
import sys
from collections import Counter

stat_path, level = sys.argv[1:3]
text = open(stat_path).read()
hierarchy = text.split("=== design hierarchy ===")[-1]
summary = hierarchy.split(" cells\n", 1)[-1] if " cells\n" in hierarchy else text

counts = Counter()
areas = Counter()
for line in summary.splitlines():
    match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
    if not match:
        continue
    count, name = int(match[1]), match[3]
    area = float(match[2]) if match[2] != "-" else 0.0
    cell = re.match(r"(\w+?)_ASAP7_75t_(L|R|SL)$", name)
    if cell:
        counts["cells"] += count
        areas["cells"] += area
        counts["vt_" + cell[2]] += count
        kind = cell[1]
        if kind.startswith(("DFF", "SDF")):
            counts["flops"] += count
        elif kind.startswith(("BUF", "HB")):
            counts["buffers"] += count
        elif kind.startswith("TIE"):
            counts["ties"] += count
        elif kind.startswith("ICG"):
            counts["clock_gates"] += count
    elif name.startswith(("fake", "lane", "pivot")) and "$" not in name:
        counts["macros"] += count
        areas["macros"] += area

cells = counts["cells"]
logic = cells - counts["buffers"] - counts["ties"]
print(f"level            {level}")
print(f"cells            {cells}")
print(f"logic_cells      {logic}")
print(f"flops            {counts['flops']}")
print(f"clock_gates      {counts['clock_gates']}")
print(f"buffers          {counts['buffers']}")
print(f"macros           {counts['macros']}")
print(f"cell_area_um2    {areas['cells']:.1f}")
print(f"macro_area_um2   {areas['macros']:.1f}")
for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * counts["vt_" + vt] / cells if cells else 0.0
    print(f"{name:<16} {counts['vt_' + vt]} ({share:.1f}%)")
