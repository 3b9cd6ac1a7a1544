# ECO 2: splice the changed nets' new wiring into the connected layout
#
#   splice.py CONNECTED.def ROUTED_SCRATCH.def NETS.txt OUTPUT.def
#
# The connected DEF holds every net as the spare base routed it, with the
# changed nets unrouted. The scratch DEF routed those alone while every other
# net was held as special wiring. Each changed net's entry of the connected
# DEF is replaced by its routed entry; the rest of the file is kept byte for
# byte, but for the order of the pins (below).
import re
import sys

connected_path, scratch_path, nets_path, output_path = sys.argv[1:5]
changed = [line.strip() for line in open(nets_path) if line.strip()]


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    position = text.index("\n", start + 1) + 1
    while position < end:
        stop = text.index(";\n", position) + 2
        entry = text[position:stop]
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        entries[name] = (position, stop, entry)
        position = stop
    return entries


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


connected = open(connected_path).read()
scratch = open(scratch_path).read()
old = net_entries(connected)
new = net_entries(scratch)
replacements = []
for name in changed:
    if name not in old:
        sys.exit(f"splice: {name} is not a net of {connected_path}")
    if name not in new:
        sys.exit(f"splice: {name} is not a routed net of {scratch_path}")
    if "ROUTED" in old[name][2]:
        sys.exit(f"splice: {name} still has wiring in {connected_path}")
    if "ROUTED" not in new[name][2]:
        sys.exit(f"splice: {name} was left unrouted in {scratch_path}")
    if pins(old[name][2]) != pins(new[name][2]):
        sys.exit(f"splice: {name} has other pins in {scratch_path}")
    replacements.append((old[name][0], old[name][1], new[name][2]))

# Replace from the end, so that earlier positions stay valid
for start, stop, entry in sorted(replacements, reverse=True):
    connected = connected[:start] + entry + connected[stop:]

# The DEF lists the supply pins first, while the spare base's database has
# them after the signal pins. The database read from this DEF takes the
# pins in the file's order, and the abstract lists them in the database's,
# so the supply pins move to the end of PINS to keep the abstract as it was.
start = connected.index("\nPINS ")
end = connected.index("\nEND PINS", start)
first = connected.index("\n", start + 1) + 1
pins = re.split(r"(?m)^(?=\s*- )", connected[first:end + 1])
pins = [pin for pin in pins if pin.strip()]
supply = [pin for pin in pins if "+ USE POWER" in pin or "+ USE GROUND" in pin]
signal = [pin for pin in pins if pin not in supply]
connected = connected[:first] + "".join(signal + supply) + connected[end + 1:]
open(output_path, "w").write(connected)
print(f"splice: {len(replacements)} changed nets routed into {output_path}, every other net as it was")
