#!/usr/bin/env python3
# ============================================================================
# eco_xor_patch.py : a patch needing more XOR2 than the spares hold
# ============================================================================
# Writes a patch record and patch module in the form of scripts/eco_patch.py:
# the parity of 64 slot-state registers of the base, replacing the data
# input of one of them. Mapped onto the spare types it needs 63 XOR2 cells,
# against one in each of the engine's 49 spare groups.
import json
import re
import sys

netlist, record, module = sys.argv[1:4]
text = open(netlist).read()

registers = re.findall(r"SDFHx\d_ASAP7_75t_R\s+(\\u_slot_state\.\S+)\s+\((.*?)\);", text, re.S)
sources = []
for name, body in registers:
    found = re.search(r"\.QN\(([^)]+)\)", body)
    if found:
        sources.append((name, found.group(1).strip()))
sources = sorted(sources)[:64]
if len(sources) < 64:
    sys.exit(f"eco_xor_patch: only {len(sources)} slot-state registers in {netlist}")

target_register, target_body = registers[0]
target = re.search(r"\.D\(([^)]+)\)", target_body).group(1).strip()
driver = None
for cell, instance, body in re.findall(r"(\w+_ASAP7_75t_\w)\s+(\S+)\s+\((.*?)\);", text, re.S):
    if re.search(r"\.Y\(" + re.escape(target) + r"\)", body):
        driver = [instance.lstrip("\\"), "Y"]
if driver is None:
    sys.exit(f"eco_xor_patch: no gate drives {target}")


def port(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


inputs = [net for _, net in sources]
root = "n_root_" + re.sub(r"[^A-Za-z0-9_]", "_", target)
with open(module, "w") as handle:
    handle.write("// Parity of 64 slot-state registers, written by tests/cases/eco_xor_patch.py\n")
    handle.write("module eco_patch (\n")
    handle.write(",\n".join([f"  input  {port(net)}" for net in inputs] + [f"  output {root}"]))
    handle.write("\n);\n")
    handle.write(f"  assign {root} = " + " ^ ".join(port(net) for net in inputs) + ";\n")
    handle.write("endmodule\n")

old = f"{target}_eco_old1"
patch = {
    "changed": [],
    "substitutions": [{"net": target, "driver": driver, "form": "direct", "kind": "new", "invert": False,
                       "net_source": "parity", "old": old, "cost": 63, "fixes": []}],
    "roots": [{"net": target, "form": "direct", "invert": False, "old": old, "function": "parity"}],
    "copied_gates": 0,
    "port_names": {**{port(net): net for net in inputs}, root: target},
}
with open(record, "w") as handle:
    json.dump(patch, handle, indent=1)
print(f"eco_xor_patch: parity of {len(inputs)} registers into {target} of {target_register.lstrip(chr(92))}")
