"""Copy of a flat gate netlist in which one latch-based clock gate can glitch, as a bad input for the equivalence check."""

import argparse
import re
import sys


def find_gate(text, instance):
    name = re.escape(instance.lstrip("\\"))
    statement = re.compile(rf"^([ \t]*)(\w+)\s+(\\{name}\s|{name}\b)\s*\((.*?)\);", re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"glitch_clock: {len(matches)} instances named {instance}")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", match.group(4)))
    for pin in ("CLK", "GATE", "GCLK"):
        if pin not in pins:
            sys.exit(f"glitch_clock: {instance} ({match.group(2)}) has no pin {pin}")
    return match, pins


def glitch(text, instance, form):
    match, pins = find_gate(text, instance)
    indent = match.group(1)
    name = match.group(3).rstrip()

    # Gated clock from a plain AND, with no latch on the enable
    if form == "and":
        replacement = (f"{indent}sg13g2_and2_1 {name} (.A({pins['CLK']} ),\n"
                       f"    .B({pins['GATE']} ),\n"
                       f"    .X({pins['GCLK']} ));")
        return text[:match.start()] + replacement + text[match.end():]

    # Gate clock through a mux of the clock with itself, switched by the enable
    # flop, which leaves the function alone but can drop the clock as the
    # select changes
    mux_clock = "glitch_clock_net"
    gate = match.group(0).replace(f".CLK({pins['CLK']}", f".CLK({mux_clock} ", 1)
    replacement = (f"{indent}sg13g2_mux2_1 glitch_clock_mux (.A0({pins['CLK']} ),\n"
                   f"    .A1({pins['CLK']} ),\n"
                   f"    .S({pins['GATE']} ),\n"
                   f"    .X({mux_clock}));\n{gate}")
    text = text[:match.start()] + replacement + text[match.end():]
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    return text[:header.end()] + f"\n wire {mux_clock};" + text[header.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--form", choices=("and", "mux"), required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    sys.stdout.write(glitch(text, arguments.instance, arguments.form))


if __name__ == "__main__":
    main()
