# Removed spare island

# Spoils a layout DEF: every cell of one spare island goes, with its pins
# on the nets. The island taken is the one whose loss leaves the farthest
# cell from the remaining islands, so that the reach fails where the
# layout has cells beyond it; the DEF's component count is corrected.
#
#   remove_island.py INPUT.def OUTPUT.def
import re
import sys

import numpy

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
cells = []
islands = {}
for match in component.finditer(text, start, end):
    name, master = match.group(1), match.group(2)
    point = (int(match.group(3)), int(match.group(4)))
    found = re.match(r"spare_(\d+)_", name)
    if found:
        islands.setdefault(found.group(1), []).append(point)
    if not re.match(r"(FILLER|DECAP|TAPCELL|fakeram)", master):
        cells.append(point)
if len(islands) < 2:
    sys.exit(f"remove_island: fewer than two spare islands in {source}")
names = sorted(islands)
centres = numpy.array([numpy.mean(islands[name], axis=0) for name in names])
points = numpy.array(cells, dtype=float)
distance = numpy.abs(points[:, None, 0] - centres[None, :, 0]) + numpy.abs(points[:, None, 1] - centres[None, :, 1])
worst = []
for index in range(len(names)):
    others = numpy.delete(distance, index, axis=1)
    worst.append(others.min(axis=1).max())
chosen = names[int(numpy.argmax(worst))]
prefix = f"spare_{chosen}_"

# Drop the island's components and its pins on the nets
lines = text.split("\n")
kept = []
removed = 0
in_components = False
skipping = False
for line in lines:
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    if in_components and re.match(r"\s*-\s+" + re.escape(prefix), line):
        removed += 1
        skipping = not line.rstrip().endswith(";")
        continue
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    kept.append(line)
text = "\n".join(kept)
text = re.sub(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)", "", text)
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]
open(target, "w").write(text)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
print(f"remove_island: island {chosen} ({removed} cells) removed from {target}; "
      f"the farthest cell then lies {max(worst) / units:.2f} um from an island")
