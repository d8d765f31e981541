"""The design files of every level are the flow's RTL list: engine_pkg.sv first, then every other rtl/*.sv."""
import glob
import json
import sys

designs = sys.argv[1:] or ["design.json", *sorted(glob.glob("designs/*.json"))]
package = "rtl/engine_pkg.sv"
expected = [package] + sorted(path for path in glob.glob("rtl/*.sv") if path != package)
failed = 0
for path in designs:
    files = json.load(open(path))["files"]
    missing = sorted(set(expected) - set(files))
    extra = sorted(set(files) - set(expected))
    first = files[:1] == [package]
    passed = not missing and not extra and first and len(files) == len(set(files))
    failed += not passed
    detail = f"{len(files)} files" if passed else f"missing {missing}, extra {extra}, package first: {first}"
    print(f"{'PASS' if passed else 'FAIL'}  {path:<22} {detail}")
print(f"{len(designs) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
