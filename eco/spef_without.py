# ============================================================================
# spef_without.py       SPEF without the nets that the patch changed
# ============================================================================

import sys

source, target = sys.argv[1:3]
dropped = set()
for nets_file in sys.argv[3:]:
    dropped |= {name.replace("\\", "") for name in open(nets_file).read().split()}
names = {}
kept = removed = grounded = 0


def node_net(node):
    name = node.rsplit(":", 1)[0]
    return names.get(name, name).replace("\\", "")


# A coupling capacitance to a dropped net becomes a capacitance to ground,
# as OpenSTA takes every coupling capacitance without crosstalk.
with open(source) as handle, open(target, "w") as out:
    section = None
    skipping = False
    capacitances = False
    for line in handle:
        if line.startswith("*CAP"):
            capacitances = True
        elif line.startswith("*"):
            capacitances = False
        elif capacitances and not skipping:
            fields = line.split()
            if len(fields) == 4:
                if node_net(fields[2]) in dropped:
                    line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                    grounded += 1
                elif node_net(fields[1]) in dropped:
                    line = f"{fields[0]} {fields[2]} {fields[3]}\n"
                    grounded += 1
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and not line[1:2].isdigit():
            section = None
        if section == "map" and line.startswith("*") and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        if line.startswith("*D_NET"):
            net = line.split()[1]
            net = names.get(net, net).replace("\\", "")
            skipping = net in dropped
            if skipping:
                removed += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if line.startswith("*END"):
            skipping = False
print(f"spef_without: {removed} nets dropped, {kept} kept, {grounded} coupling capacitances grounded")
