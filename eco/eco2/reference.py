# ECO 2 and ECO 3: the reference netlist under the spares' names
#
#   reference.py SYNTH.v SPARES OUTPUT.v
#
# The synthesised netlist of the patched RTL names the new registers by the
# RTL; the layout has them on spare flops under the spares' names. The copy
# written here gives each register that the spares record lists the name of
# the spare that the connect stage chose for it, so that the equivalence
# check pairs them as it pairs every other register. The record of ECO 2
# names its four registers, and ECO 3's its flop of the core reset.
import re
import sys

synth_path, spares_path, output_path = sys.argv[1:4]
registers = {
    "guard_ahb": r"u_config\.u_ahb\.ctrl_threshold\[22\]\$\S*",
    "guard_held": r"u_config\.u_hclk\.update_threshold_held\[22\]\$\S*",
    "guard_core": r"u_config\.u_core\.threshold\[22\]\$\S*",
    "guard_sample": r"u_decision\.threshold_sample\[22\]\$\S*",
    "core_reset_late": r"u_config\.core_rst_n\$\S*",
}
chosen = {}
for line in open(spares_path):
    fields = line.split()
    if len(fields) >= 2 and fields[1] in registers:
        chosen[fields[1]] = fields[0]
if not chosen:
    sys.exit(f"reference: {spares_path} names no spare for a register")
text = open(synth_path).read()
for function, spare in chosen.items():
    pattern = registers[function]
    found = re.findall(r" \\(" + pattern + r") ", text)
    if len(found) != 1:
        sys.exit(f"reference: {len(found)} registers match {function} in {synth_path}")
    text = text.replace(f" \\{found[0]} ", f" {spare} ")
    print(f"reference: {found[0]} named {spare}")
open(output_path, "w").write(text)
