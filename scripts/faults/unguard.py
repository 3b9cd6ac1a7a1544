# Unguarded term

# Spoils ECO 2's final netlist: input A1 of the decision's one-target AO331
# is put back on the unguarded term, which the guard's AO22 reads on its own
# A1, so the guard no longer reaches TARGETS through that input. The other
# two inputs keep the guarded term, which then leaves the AND of the three
# equal to the unguarded term alone.
#
#   unguard.py FINAL.v SPARES OUTPUT.v
import re
import sys

netlist_path, spares_path, output_path = sys.argv[1:4]
guard = None
for line in open(spares_path):
    fields = line.split()
    if len(fields) >= 2 and fields[1] == "guard_one_target":
        guard = fields[0]
if guard is None:
    sys.exit(f"unguard: {spares_path} names no spare for guard_one_target")
text = open(netlist_path).read()


def instance(name):
    found = re.search(r"\n\s*\S+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"unguard: no instance {name} in {netlist_path}")
    return found


unguarded = re.search(r"\.A1\(([^()]*)\)", instance(guard).group(1)).group(1).strip()
gate = instance("_111478_")
body = gate.group(1)
spoiled = re.sub(r"\.A1\([^()]*\)", f".A1({unguarded})", body, count=1)
if spoiled == body:
    sys.exit("unguard: _111478_/A1 is already on the unguarded term")
text = text[:gate.start(1)] + spoiled + text[gate.end(1):]
open(output_path, "w").write(text)
print(f"unguard: _111478_/A1 moved to {unguarded} in {output_path}")
