# ECO 2: the reference netlist under the spares' names
#
#   reference.py SYNTH.v SPARES OUTPUT.v
#
# The synthesised netlist of the doubly patched RTL names the four new
# registers by the RTL; the layout has them on spare flops under the spares'
# names. The copy written here gives each of the four registers the name of
# the spare that the connect stage chose for it (its spares record), so that
# the equivalence check pairs them as it pairs every other register.
import re
import sys

synth_path, spares_path, output_path = sys.argv[1:4]
registers = {
    "guard_ahb": r"u_config\.u_ahb\.ctrl_threshold\[22\]\$\S*",
    "guard_held": r"u_config\.u_hclk\.update_threshold_held\[22\]\$\S*",
    "guard_core": r"u_config\.u_core\.threshold\[22\]\$\S*",
    "guard_sample": r"u_decision\.threshold_sample\[22\]\$\S*",
}
chosen = {}
for line in open(spares_path):
    fields = line.split()
    if len(fields) >= 2 and fields[1] in registers:
        chosen[fields[1]] = fields[0]
text = open(synth_path).read()
for function, pattern in registers.items():
    if function not in chosen:
        sys.exit(f"reference: {spares_path} names no spare for {function}")
    found = re.findall(r" \\(" + pattern + r") ", text)
    if len(found) != 1:
        sys.exit(f"reference: {len(found)} registers match {function} in {synth_path}")
    text = text.replace(f" \\{found[0]} ", f" {chosen[function]} ")
    print(f"reference: {found[0]} named {chosen[function]}")
open(output_path, "w").write(text)
