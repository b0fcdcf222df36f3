# Antenna figures of an abstract, read back by OpenROAD and set against the layout

import os
import sys

from openroad import Design, Tech


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def pin_areas(mterm):
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = largest(mterm.getDefaultAntennaModel().getGateArea())
    return gate, largest(mterm.getDiffArea())


tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["LEFS"].split():
    tech.readLef(lef)
tech.readLef(os.environ["ABSTRACT"])
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()
master = tech.getDB().findMaster(block.getName())
if master is None:
    sys.exit(f"{os.environ['ABSTRACT']}: no macro {block.getName()}")

# Signal pins of the layout against those of the abstract
layout_pins = {
    bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
}
abstract_pins = {
    mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
}
failed = []
if layout_pins.keys() != abstract_pins.keys():
    failed.append(f"pins only in the layout: {sorted(layout_pins.keys() - abstract_pins.keys())[:5]}, "
                  f"only in the abstract: {sorted(abstract_pins.keys() - layout_pins.keys())[:5]}")

# Areas on each pin's net
# The abstract's gate and diffusion area of every signal pin must equal the
# sum over the cells, memories and tiles on that pin's net in the final DEF,
# with each of their pins' figures as OpenROAD reads them from its LEF.
gates = 0
diffusions = 0
for name in sorted(layout_pins.keys() & abstract_pins.keys()):
    gate = 0.0
    diffusion = 0.0
    net = layout_pins[name].getNet()
    if net is not None:
        for iterm in net.getITerms():
            pin_gate, pin_diffusion = pin_areas(iterm.getMTerm())
            gate += pin_gate
            diffusion += pin_diffusion
    written_gate, written_diffusion = pin_areas(abstract_pins[name])
    gates += written_gate > 0
    diffusions += written_diffusion > 0
    if abs(written_gate - gate) > 1e-4 or abs(written_diffusion - diffusion) > 1e-4:
        failed.append(f"{name}: gate {written_gate:.4f} diffusion {written_diffusion:.4f} in the abstract, "
                      f"{gate:.4f} and {diffusion:.4f} in the layout")

print(f"antenna read back: {len(abstract_pins)} signal pins of {block.getName()}, "
      f"{gates} with gate area, {diffusions} with diffusion area")
for line in failed[:20]:
    print(f"FAIL {line}")
if failed:
    sys.exit(1)
print("ANTENNA FIGURES PASS")
