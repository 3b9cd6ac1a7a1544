# Shifted macro

# Spoils a layout DEF: the first beam buffer (fakeram7_64x28, 14.63 um
# wide) is moved east until 40% of its width lies past the core's east
# edge, where the supply grid ends. Inside the core no shift of a 6 um beam
# buffer under the 2.16 um M8 pitch leaves it fewer than two straps of a
# net (two or three lie wholly over it at any offset), so the fault moves
# it out from under the grid's end instead.
#
#   shift_macro.py INPUT.def OUTPUT.def
import re
import sys

source, target = sys.argv[1], sys.argv[2]
width_um = 14.63
margin_um = 2.16
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
core_east = int(die.group(3)) - round(margin_um * units)
pattern = re.compile(r"^(\s*- (\S+) fakeram7_64x28 \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"shift_macro: no fakeram7_64x28 in {source}")
new_x = core_east - round(0.6 * width_um * units)
text = text[:found.start()] + f"{found.group(1)}{new_x} {found.group(4)}{found.group(5)}" + text[found.end():]
open(target, "w").write(text)
print(f"shift_macro: {found.group(2)} moved from x {int(found.group(3)) / units:.3f} to {new_x / units:.3f} um in {target}")
