import re
import sys
from pathlib import Path

# Each file under rtl/ holds one module of its own name, so a level's files are
# its top module's file and those of every module instantiated below it.
top, folder = sys.argv[1], Path(sys.argv[2] if len(sys.argv) > 2 else "rtl")
sources = {path.stem: path for path in folder.glob("*.sv")}
if top not in sources:
    sys.exit(f"level_files: no file for module {top} in {folder}")

comments = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)*\()", re.M)
package = re.compile(r"\b(\w+)::")

found = []
pending = [top]
while pending:
    name = pending.pop()
    if name in found:
        continue
    found.append(name)
    text = comments.sub("", sources[name].read_text())
    used = set(instance.findall(text)) | set(package.findall(text))
    pending.extend(sorted(used & sources.keys()))

packages = sorted(name for name in found if name.endswith("_pkg"))
print(" ".join(str(sources[name]) for name in packages + sorted(set(found) - set(packages))))
