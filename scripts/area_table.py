#!/usr/bin/env python3
"""Standard-cell area of the synthesized netlist, by unit and by kind.

Reads the hierarchical netlist that synthesis writes (1_2_yosys.v) and the cell footprints from the
platform's LEF files, the same footprints that scripts/check_utilization.tcl sums. Prints an RST table
by unit and one by kind. Macros are left out of both tables and printed once below them.

Kinds:
  flops         every DFF* or SDF* cell
  clock gates   every ICG* cell
  enable muxes  a cell that drives a flop's D pin and takes that flop's own output back, directly or
                through one cell that feeds only it (with that cell): the hold path of a register with
                an enable
  select muxes  any other cell that drives a flop's D pin and has two or more inputs: a reset, clear or
                data select in front of the flop
  other logic   the rest

Usage: area_table.py NETLIST [LEF ...]   (without LEF files, the ASAP7 LEFs under $PLATFORM_DIR or
$FLOW_HOME/platforms/asap7/lef are read)
Exits 1 when a file is missing, a cell has no footprint, or a line of a cell instance cannot be parsed.
"""
import collections
import glob
import os
import re
import sys

# Units as the specification names them, from the module name that synthesis keeps. The spare rows are
# the flops (and their clock gates) named row_data inside the domain and the subarray.
UNITS = [
    ("bira_fail_store", "fail store"),
    ("bira_fail_queue", "fail queue"),
    ("bira_subarray", "subarray slice"),
    ("bira_sram_subarray", "subarray slice"),
    ("bira_domain", "access path"),
    ("bira_router_port", "access path"),
    ("bira_sram_global", "access path"),
    ("bira_tile", "access path"),
    ("bira_spare_status", "spare status"),
    ("bira_repair_registers", "repair registers"),
    ("bira_analyzer", "analyzer"),
    ("bira_analyzer_coverage", "analyzer"),
    ("bira_march", "march engine"),
    ("bira_axi_slave", "AXI slave"),
    ("bira_control", "control"),
    ("bira_clock_gate", None),      # counted with the unit that instantiates it
]
SPARE_ROWS = "spare rows"
SPARE_ROW_CELL = re.compile(r"(^|\.)(g_global_row\[\d+\]\.row_data|local_row_data)\[")
SPARE_ROW_GATE = re.compile(r"\.(g_global_row\[\d+\]\.u_gate|u_local_row_gate)$")

INPUT_PINS_OUT = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print("area_table: FAIL " + message)
    sys.exit(1)


def read_footprints(lef_files):
    area = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    area[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return area


MODULE_RE = re.compile(r"^module\s+(\S+)\s*\(")
INSTANCE_RE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\($")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_netlist(path):
    """Returns {module: {"cells": [(type, name, {pin: net})]}}."""
    modules = {}
    current = None
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = MODULE_RE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if instance is not None:
                stripped = line.strip()
                if stripped == ");":
                    modules[current].append(instance)
                    instance = None
                    continue
                pin = PIN_RE.match(line)
                if not pin:
                    fail("%s:%d: cannot parse pin line %r" % (path, number, line))
                instance[2][pin.group(1)] = pin.group(2).strip()
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                instance = (match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), {})
    if instance is not None or current is not None:
        fail("%s: the netlist ends inside a module or a cell" % path)
    return modules


def unit_of(module):
    base = module.split("$")[0]
    for name, unit in UNITS:
        if base == name:
            return unit
    fail("module %s belongs to no unit" % module)


def kinds_of(cells, area):
    """Returns {cell name: kind} for the leaf cells of one module."""
    driver = {}
    fanout = collections.Counter()
    for cell in cells:
        cell_type, name, pins = cell
        for pin, net in pins.items():
            if pin in INPUT_PINS_OUT:
                driver[net] = cell
            else:
                fanout[net] += 1
    kind = {}
    for cell_type, name, pins in cells:
        if cell_type.startswith(("DFF", "SDF")):
            kind[name] = "flops"
        elif cell_type.startswith("ICG"):
            kind[name] = "clock gates"

    def inputs(pins):
        return [net for pin, net in pins.items() if pin not in INPUT_PINS_OUT]

    for cell_type, name, pins in cells:
        if kind.get(name) != "flops" or "D" not in pins:
            continue
        # the flop's own output
        own = {net for pin, net in pins.items() if pin in ("Q", "QN")}
        seen = set(own)
        source = driver.get(pins["D"])
        if source is None or source[1] in kind:
            continue
        s_type, s_name, s_pins = source
        s_inputs = inputs(s_pins)
        # The hold path: the D driver takes the output back itself, or through one cell that feeds
        # only the D driver (ABC often maps a mux as a NOR2 of the output and the select, then an AO21).
        feedback = []
        for net in s_inputs:
            if net in seen:
                feedback.append(None)
                continue
            inner = driver.get(net)
            if inner is None or inner[1] in kind or fanout[net] != 1:
                continue
            if any(n in seen for n in inputs(inner[2])):
                feedback.append(inner[1])
        if feedback:
            kind[s_name] = "enable muxes"
            for inner_name in feedback:
                if inner_name:
                    kind[inner_name] = "enable muxes"
        elif len(s_inputs) >= 2:
            kind[s_name] = "select muxes"
    for cell_type, name, pins in cells:
        kind.setdefault(name, "other logic")
    return kind


def main():
    if len(sys.argv) < 2:
        fail("usage: area_table.py NETLIST [LEF ...]")
    netlist = sys.argv[1]
    lefs = sys.argv[2:]
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not os.path.isfile(netlist):
        fail("no netlist at %s" % netlist)
    if not lefs:
        fail("no LEF files found")
    area = read_footprints(lefs)
    modules = read_netlist(netlist)
    if "bira_tile" not in modules:
        fail("the netlist has no module bira_tile")

    by_unit = collections.OrderedDict()
    instances = collections.Counter()
    by_kind = collections.Counter()
    kind_count = collections.Counter()
    macro_area = 0.0
    macro_count = 0
    total = 0.0
    total_count = 0
    for module, cells in modules.items():
        base = module.split("$")[0]
        unit = unit_of(module)
        if base == "bira_clock_gate" and SPARE_ROW_GATE.search(module):
            unit = SPARE_ROWS
        elif base == "bira_clock_gate":
            # a gate belongs to the unit of the module that holds its instance
            # (generate blocks such as g_entry[0] have no module of their own, so the path is cut back
            # until it names one)
            path = module.split("$", 1)[1].split(".")[:-1] if "$" in module else []
            unit = None
            while path and unit is None:
                owner = [m for m in modules if m.endswith("$" + ".".join(path))]
                unit = unit_of(owner[0]) if owner else None
                path = path[:-1]
            # the analyzer's and the march engine's gates stand at the top, beside their units
            gate = module.rsplit(".", 1)[-1]
            unit = unit or {"u_analyzer_clock_gate": "analyzer", "u_march_clock_gate": "march engine"}.get(gate)
            if unit is None:
                fail("clock gate %s belongs to no unit" % module)
        elif base not in ("bira_sram_subarray", "bira_analyzer_coverage"):
            instances[(unit, base)] += 1
        leaf = [c for c in cells if c[0] not in modules]
        kind = kinds_of(leaf, area)
        for cell_type, name, pins in leaf:
            if cell_type.startswith("fakeram"):
                if cell_type not in area:
                    fail("no footprint for %s" % cell_type)
                macro_area += area[cell_type]
                macro_count += 1
                continue
            if cell_type not in area:
                fail("no footprint for %s" % cell_type)
            a = area[cell_type]
            cell_unit = SPARE_ROWS if SPARE_ROW_CELL.search(name) else unit
            entry = by_unit.setdefault(cell_unit, collections.Counter())
            entry["area"] += a
            entry["cells"] += 1
            entry[kind[name]] += a
            by_kind[kind[name]] += a
            kind_count[kind[name]] += 1
            total += a
            total_count += 1

    if total_count == 0:
        fail("no standard cells counted")
    kinds = ["flops", "clock gates", "enable muxes", "select muxes", "other logic"]
    print("Synthesized standard-cell area of %s, by unit (um2, LEF footprints)" % os.path.basename(netlist))
    print()
    header = ["unit", "instances", "cells", "area", "each", "share"] + kinds
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["area"]):
        count = instance_text(instances, unit)
        each = "{:,.1f}".format(entry["area"] / int(count)) if count.isdigit() else ""
        rows.append([unit, count, "{:,}".format(entry["cells"]),
                     "{:,.1f}".format(entry["area"]), each, "{:.1f}%".format(100 * entry["area"] / total)]
                    + ["{:,.1f}".format(entry[k]) for k in kinds])
    rows.append(["total", "", "{:,}".format(total_count), "{:,.1f}".format(total), "", "100.0%"]
                + ["{:,.1f}".format(by_kind[k]) for k in kinds])
    print_table(header, rows)
    print()
    print("By kind")
    print()
    rows = [[k, "{:,}".format(kind_count[k]), "{:,.1f}".format(by_kind[k]),
             "{:.1f}%".format(100 * by_kind[k] / total)] for k in kinds]
    rows.append(["total", "{:,}".format(total_count), "{:,.1f}".format(total), "100.0%"])
    print_table(["kind", "cells", "area", "share"], rows)
    print()
    print("macros: %d, %.1f um2 (not in the tables)" % (macro_count, macro_area))
    print("standard cells: %d, %.1f um2" % (total_count, total))


def instance_text(instances, unit):
    """'4' for four instances of one module, '4 + 1' for a unit of two modules, '' for the spare rows."""
    counts = [str(n) for (u, base), n in sorted(instances.items()) if u == unit]
    return " + ".join(counts)


def print_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
