"""Copy of a flat gate netlist with some output ports turned into wires, for eqcheck."""

import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of the module")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"strip_ports: {count} output declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--remove-port", action="append", required=True, dest="ports")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    sys.stdout.write(strip(text, arguments.ports))


if __name__ == "__main__":
    main()
