# ============================================================================
# eco_status_cone.py    fan-in cones of the status flops
# ============================================================================
#
# Not part of the build or of CI, and not run at this commit: this status
# patch of a layout routed before commit a54bfe3 is kept for reference. It
# runs at commit 09db44d, from flow/, where the route stage of the Makefile
# called it when PATCH_FROM was given (run R14).

# Reads a synthesized netlist and writes, for the 16 stat_core flops, the
# combinational cells between their D pins and the flops or ports that feed
# them, in lines that flow/eco_status.tcl reads:
#   cell NAME MASTER PIN=NET ...
#   leaf NET FLOP PIN        (a net driven by a flop's output)
#   port NET                 (a net that is a top port)
#   root FLOP NET            (the net on a status flop's D pin)

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_status_cone.py SYNTH_NETLIST CONES")
netlist_file, cones_file = sys.argv[1:]

OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
SEQUENTIAL = re.compile(r"__(s?df|s?dl|edf)")

text = open(netlist_file).read()
module = re.search(r"\nmodule\s+spi4rx\s*\((.*?)\);(.*?)\nendmodule", text, re.S)
if not module:
    sys.exit("eco_status_cone: no module spi4rx in " + netlist_file)
ports = set()
for match in re.finditer(r"\n\s*(?:input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", module.group(2)):
    for name in match.group(2).split(","):
        ports.add(name.strip())

cells = {}
driver = {}
pattern = re.compile(r"\n\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
for master, name, body in pattern.findall(module.group(2)):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
        if net:
            pins[pin] = net
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)

if not cells:
    sys.exit("eco_status_cone: no cells read from " + netlist_file)


def base(net):
    """Bus bit of a port, or the net itself"""
    return re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\")).strip()


lines = []
seen = set()
leaves = {}
roots = []
for bit in range(16):
    flop = "\\stat_core[%d]$_DFF_PN0_" % bit
    if flop not in cells:
        sys.exit("eco_status_cone: no flop %s" % flop)
    root = cells[flop][1]["D"]
    roots.append((flop, root))
    stack = [root]
    while stack:
        net = stack.pop()
        if net in leaves or net.startswith(("1'b", "1'h")):
            continue
        if net not in driver:
            if base(net) in ports or net in ports:
                leaves[net] = ("port",)
                continue
            sys.exit("eco_status_cone: %s has no driver" % net)
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.search(master):
            leaves[net] = ("leaf", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        lines.append("cell %s %s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(pins.items()))))
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                stack.append(input_net)

with open(cones_file, "w") as out:
    for line in lines:
        out.write(line + "\n")
    for net, kind in sorted(leaves.items()):
        out.write(" ".join((kind[0], net) + kind[1:]) + "\n")
    for flop, net in roots:
        out.write("root %s %s\n" % (flop, net))
print("eco_status_cone: %d cells, %d leaves, %d roots" % (len(lines), len(leaves), len(roots)))
