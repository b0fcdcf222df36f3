"""Wiring of a metal-only change against its base, from the two DEF files."""
import re
import sys
from collections import defaultdict

base_def, eco_def, tech_lef, rerouted_list, report_file = sys.argv[1:6]


def via_layers(tech_lef, def_text):
    layers = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", open(tech_lef).read(), re.M | re.S | re.I):
        layers[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    for name, names in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", def_text, re.M):
        layers[name] = names.split()
    return layers


def sections(text):
    found, name, lines = {"DIEAREA": [], "ROW": []}, None, []
    for line in text.split("\n"):
        word = line.split(" ", 1)[0]
        if name is None and word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            name, lines = word, []
        elif name is not None and line.startswith("END " + name):
            found[name], name = "\n".join(lines) + "\n", None
        elif name is not None:
            lines.append(line)
        elif word in ("DIEAREA", "ROW"):
            found[word].append(line)
    found["DIEAREA"], found["ROW"] = "\n".join(found["DIEAREA"]), "\n".join(found["ROW"])
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def routing(body):
    """{net: set of wiring paths}, each path a layer, its points and its via."""
    nets = {}
    for statement in statements(body):
        head, _, wiring = statement.partition("+ ROUTED")
        name = head.split()[1]
        paths = re.split(r"\s+NEW\s+", wiring.strip()) if wiring else []
        nets[name] = {re.sub(r"\s+", " ", path.split(" + ")[0]).strip() for path in paths if path}
    return nets


def path_layers(path, vias):
    words = path.split()
    found = {words[0]}
    for word in words[1:]:
        found.update(vias.get(word, []))
    return found


base_text, eco_text = open(base_def).read(), open(eco_def).read()
vias = via_layers(tech_lef, base_text + eco_text)
base, eco = sections(base_text), sections(eco_text)

# Cells, pins, grid and outline stand as before
faults = []
for name in ("COMPONENTS", "PINS", "SPECIALNETS", "DIEAREA", "ROW"):
    was = sorted(statements(base.get(name, ""))) if name not in ("DIEAREA", "ROW") else base[name]
    now = sorted(statements(eco.get(name, ""))) if name not in ("DIEAREA", "ROW") else eco[name]
    if was != now:
        changed = len(set(was) ^ set(now)) if isinstance(was, list) else 1
        faults.append(f"{name.lower()} differ ({changed} entries)")

# Signal wiring
base_nets, eco_nets = routing(base["NETS"]), routing(eco["NETS"])
rerouted = {line.strip() for line in open(rerouted_list) if line.strip()}
changed = {}
for net in sorted(base_nets.keys() | eco_nets.keys()):
    was, now = base_nets.get(net, set()), eco_nets.get(net, set())
    if was != now:
        layers = set()
        for path in was ^ now:
            layers |= path_layers(path, vias)
        changed[net] = layers

order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]


def named(layers):
    return " ".join(sorted(layers, key=lambda layer: order.index(layer) if layer in order else len(order)))


moved = {net: layers for net, layers in changed.items() if net not in rerouted}
again = {net: changed.get(net, set()) for net in rerouted}
every = set().union(*changed.values()) if changed else set()
with open(report_file, "w") as report:
    report.write(f"base {base_def}\nchange {eco_def}\n")
    report.write("cells, pins, grid and outline: " + ("; ".join(faults) if faults else "unchanged") + "\n")
    report.write(f"nets whose wiring changed: {len(changed)} of {len(eco_nets)}\n")
    report.write(f"layers touched: {named(every)}\n\n")
    report.write(f"nets with changed pins, routed again or removed: {len(again)}\n")
    for net in sorted(again):
        state = "removed, " if net not in eco_nets else ""
        report.write(f"  {net}  {state}{named(again[net]) or '(wiring as before)'}\n")
    report.write(f"\nnets moved by the router: {len(moved)}\n")
    for net in sorted(moved):
        report.write(f"  {net}  {named(moved[net])}\n")
print(open(report_file).read().split("\n\n")[0])
if faults:
    sys.exit(f"{eco_def}: {'; '.join(faults)}")
