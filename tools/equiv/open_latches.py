#!/usr/bin/env python3
"""Scan head latches as buffers"""

import re
import sys

LATCH_CELL = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def trace(net, drivers, limit=40):
    """Follow a net back through buffers to the net that feeds them."""
    for _ in range(limit):
        if net not in drivers:
            return net
        cell, name, pins = drivers[net]
        if not BUFFER_CELL.match(cell):
            return "%s (%s)" % (name, cell)
        net = pins["A"]
    return "%s (more than %d buffers)" % (net, limit)


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: open_latches.py NETLIST TOP PREFIX COUNT CLOCK SCAN_IN BOX")
    path, top, prefix, count, clock, scan_in, box = sys.argv[1:]
    text = open(path).read()

    # Find the top module
    match = re.search(r"\bmodule\s+\\?%s\b.*?;" % re.escape(top), text, re.S)
    if not match:
        sys.exit("open_latches: module %s not found in %s" % (top, path))
    start, end = match.end(), text.find("endmodule", match.end())
    body = text[start:end]

    # Index drivers and loads of each net
    drivers, loads, latches = {}, {}, []
    for instance in INSTANCE.finditer(body):
        cell, name, pin_text = instance.groups()
        if cell in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(pin_text)}
        for pin, nets in pins.items():
            for net in nets.strip("{}").split(","):
                if pin in OUTPUT_PINS:
                    drivers[net.strip()] = (cell, name, pins)
                else:
                    loads.setdefault(net.strip(), []).append((cell, name, pin))
        if name.startswith(prefix):
            latches.append((instance, cell, name, pins))
    print("open_latches: %d instances named %s*" % (len(latches), prefix))
    if len(latches) != int(count):
        sys.exit("open_latches: expected %s head latches, found %d" % (count, len(latches)))

    # Check each latch before it is opened
    # Only a lockup latch of the scan input passes at each rising edge what the
    # port held, as a wire does, so any other latch stops the check.
    used_bits, faults, edits = set(), [], []
    for instance, cell, name, pins in latches:
        if not LATCH_CELL.match(cell):
            faults.append("%s is a %s, not a latch open while the clock is low" % (name, cell))
            continue
        clock_source = trace(pins.get("CLK", ""), drivers)
        if clock_source != clock:
            faults.append("%s is clocked from %s, not from %s" % (name, clock_source, clock))
        data_source = trace(pins.get("D", ""), drivers)
        bit = re.fullmatch(r"%s\[(\d+)\]" % re.escape(scan_in), data_source)
        if not bit:
            faults.append("%s is fed from %s, not from %s" % (name, data_source, scan_in))
        elif bit.group(1) in used_bits:
            faults.append("%s takes %s a second time" % (name, data_source))
        else:
            used_bits.add(bit.group(1))
        readers = loads.get(pins.get("Q", ""), [])
        if not readers or any(reader[0] != box for reader in readers):
            faults.append("%s is read by %s, not by partition pins alone" % (name, ", ".join("%s.%s" % reader[1:] for reader in readers) or "nothing"))
        buffer = " BUFx2_ASAP7_75t_R %s (.A(%s),\n    .Y(%s));" % (name, pins.get("D", ""), pins.get("Q", ""))
        edits.append((instance.start(), instance.end(), buffer))
    if faults:
        sys.exit("open_latches: refused\n  " + "\n  ".join(faults))

    # Write the buffers in place of the latches
    for begin, finish, replacement in reversed(edits):
        body = body[:begin] + replacement + body[finish:]
    open(path, "w").write(text[:start] + body + text[end:])
    print("open_latches: %s written with %d head latches as buffers, on %s bits %s"
          % (path, len(edits), scan_in, ",".join(sorted(used_bits, key=int))))


if __name__ == "__main__":
    main()
