#!/usr/bin/env python3
"""Scan output removal from a gate netlist"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUTPUT PORT..")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Find the top module
    match = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\))?\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not match:
        sys.exit("drop_ports: module %s not found in %s" % (top, source))
    end = text.find("endmodule", match.end())
    header, body = match.group(0), text[match.end():end]

    # Take the ports out of the header
    names = [name.strip() for name in match.group(2).split(",")]
    missing = ports - {name.split()[-1] for name in names if name}
    if missing:
        sys.exit("drop_ports: %s has no port %s" % (top, ", ".join(sorted(missing))))
    kept = [name for name in names if name.split()[-1] not in ports]
    header = header[:match.start(2) - match.start()] + ", ".join(kept) + header[match.end(2) - match.start():]

    # Turn their declarations into wires
    count = 0
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        body, found = re.subn(pattern, r"\1wire\2%s;" % port, body, flags=re.M)
        count += found
    if count != len(ports):
        sys.exit("drop_ports: found %d of %d output declarations" % (count, len(ports)))

    open(target, "w").write(text[:match.start()] + header + body + text[end:])
    print("drop_ports: %s written without %s" % (target, ", ".join(sorted(ports))))


if __name__ == "__main__":
    main()
