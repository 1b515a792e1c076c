#!/usr/bin/env python3
# Pre-route check of an ECO patch: applies patch.tcl (written by
# eco_patch.py) to the start database's dump in memory and compares the
# function of every end point (register, clock gate and macro data inputs,
# output ports) with the ECO synthesized netlist on eco_patch.py's 2,048
# random patterns. It also fails on a net with two drivers, an unknown
# master, a connection to a missing cell and an unparsed patch line.
#
# This is a simulation screen that stops a wrong patch before the hour of
# routing; it is not a proof. sign-off's equiv check is the proof.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as E  # noqa: E402

PATTERNS = {
    "eco_nets": re.compile(r"^\{(.+)\}$"),
    "eco_cells": re.compile(r"^\{\{(.+)\} (\S+) (-?\d+) (-?\d+)\}$"),
    "eco_disconnect": re.compile(r"^\{\{(.+)\} (\S+)\}$"),
    "eco_connect": re.compile(r"^\{\{(.+)\} (\S+) \{(.+)\}\}$"),
    "eco_remove": re.compile(r"^\{(.+)\}$"),
}


def read_patch(path):
    lists = {key: [] for key in PATTERNS}
    current = None
    errors = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        head = re.match(r"^set ::(\w+) \{$", text)
        if head:
            if head.group(1) not in PATTERNS or current is not None:
                errors.append("line %d: %s" % (number, text))
            current = head.group(1)
            continue
        if text == "}":
            if current is None:
                errors.append("line %d: stray brace" % number)
            current = None
            continue
        match = PATTERNS[current].match(text) if current else None
        if not match:
            errors.append("line %d: %s" % (number, text))
            continue
        lists[current].append(match.groups())
    if current is not None:
        errors.append("end of file inside %s" % current)
    return lists, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start database, as written by eco_dump.tcl")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that scan rewired")
    arguments = parser.parse_args()

    cells = E.read_liberty(arguments.liberty)
    patch, errors = read_patch(arguments.patch)
    netlist = E.read_dump(arguments.start)
    for name, master, x, y in patch["eco_cells"]:
        if master not in cells:
            errors.append("new cell %s has unknown master %s" % (name, master))
        if name in netlist.instances:
            errors.append("new cell %s already exists" % name)
        netlist.instances[name] = (master, {})
    for name, pin in patch["eco_disconnect"]:
        if name not in netlist.instances:
            errors.append("disconnect on missing cell %s" % name)
            continue
        netlist.instances[name][1].pop(pin, None)
    for name, pin, net in patch["eco_connect"]:
        if name not in netlist.instances:
            errors.append("connect on missing cell %s" % name)
            continue
        netlist.instances[name][1][pin] = net
    for (name,) in patch["eco_remove"]:
        if netlist.instances.pop(name, None) is None:
            errors.append("removal of missing cell %s" % name)

    # Two drivers on one net.
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell and pin.split("[")[0] in cell.outputs:
                drivers.setdefault(net, []).append(name)
    for net, names in drivers.items():
        if len(names) > 1:
            errors.append("net %s has %d drivers: %s" % (net, len(names), " ".join(names[:4])))

    final = E.Design(netlist, cells, "patched")
    start = E.Design(E.read_dump(arguments.start), cells, "start")
    eco = E.name_registers_as_start(E.Design(E.read_verilog(arguments.eco), cells, "eco"), start, cells)

    def points(design):
        return {key: net for key, net in E.endpoints(design).items()
                if not (key[0] == "port" and E.matches(arguments.inserted, key[1]))}
    final_points = {}
    for (name, pin), net in points(final).items():
        final_points.setdefault((E.split_family(name), pin), []).append(net)
    eco_points = points(eco)
    missing = sorted(key for key in eco_points if key not in final_points)
    differ = sorted(key for key, net in eco_points.items() if key in final_points
                    and any(final.value(other) != eco.value(net) for other in final_points[key]))
    print("eco_check: %d cells added, %d removed, %d connections, %d disconnections"
          % (len(patch["eco_cells"]), len(patch["eco_remove"]), len(patch["eco_connect"]),
             len(patch["eco_disconnect"])))
    print("eco_check: %d end points of the ECO netlist, %d missing from the patched database, %d differ"
          % (len(eco_points), len(missing), len(differ)))
    for key in (missing + differ)[:30]:
        print("  %s/%s" % key)
    for error in errors[:30]:
        print("  error: %s" % error)
    if missing or differ or errors:
        print("FAIL  eco_check: %d missing, %d differ, %d errors" % (len(missing), len(differ), len(errors)))
        sys.exit(1)
    print("PASS  eco_check: every end point equals the ECO netlist on %d patterns" % E.WIDTH)


if __name__ == "__main__":
    main()
