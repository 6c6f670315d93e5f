#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abc_buffers.py          Buffers of a synthesized netlist by the net they serve
# -----------------------------------------------------------------------------

# Each buffer is traced back through other buffers to the net that feeds
# its tree, so a fanout tree counts once with all of its buffers.

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def fail(message):
    print(f"ABC BUFFERS FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: abc_buffers.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error.strerror}")

instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))

drivers = {}
loads = collections.Counter()
buffers = []
cells = 0
for match in instance.finditer(text):
    cell, name, body = match.groups()
    cells += 1
    pins = dict((pin, net.strip()) for pin, net in connection.findall(body))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
            drivers[net] = cell
        else:
            loads[net] += 1
    if cell.startswith("sg13g2_buf_"):
        if "A" not in pins or "X" not in pins:
            fail(f"buffer {name} has no A or X connection")
        buffers.append((cell, pins["A"], pins["X"]))
if cells == 0:
    fail(f"no cell instances in {sys.argv[1]}")

feeding = {output: source for cell, source, output in buffers}


def tree_root(net):
    seen = set()
    while net in feeding and net not in seen:
        seen.add(net)
        net = feeding[net]
    return net


roots = collections.Counter(tree_root(source) for cell, source, output in buffers)
by_driver = collections.Counter()
for root, count in roots.items():
    by_driver[drivers.get(root, "input port")] += count
to_ports = sum(1 for cell, source, output in buffers if re.sub(r"\[.*", "", output) in ports)
sizes = collections.Counter(cell for cell, source, output in buffers)

print(f"netlist {sys.argv[1]}")
print(f"cells {cells}, buffers {len(buffers)} ({', '.join(f'{n} {c}' for c, n in sorted(sizes.items()))})")
print(f"trees {len(roots)}, of which single buffers {sum(1 for n in roots.values() if n == 1)}, "
      f"largest {max(roots.values()) if roots else 0} buffers")
print(f"buffers driving output ports {to_ports}")
print("buffers by the cell that drives the tree's net")
for driver, count in by_driver.most_common():
    print(f"  {driver:24s} {count:6d}")
print("largest trees")
for root, count in roots.most_common(8):
    print(f"  {root:48s} {count:4d} buffers, {loads[root]:3d} other loads on the net")
