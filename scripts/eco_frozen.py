#!/usr/bin/env python3
"""Writes the ECO sign-off's frozen-layout exceptions from the ECO layout stage's own record."""
import argparse
import json
import re
import sys

BEGIN = "# GENERATED EXCEPTIONS"
END = "# END OF GENERATED EXCEPTIONS"
NEW_FLOPS = "g_domain*.u_domain/u_fail_store/free_global_columns*"

# LOG LINES OF flow/eco_functional.tcl
REMOVED_TOTAL = re.compile(r"^eco: (\d+) cells removed by the patch, (\d+) base cells and (\d+) new cells")
ADDED_TOTAL = re.compile(r"^eco: (\d+) cells added \(\d+ flops, \d+ copied from the base netlist\), (\d+) cells moved")
NOT_IN_DATABASE = re.compile(r"^eco: removed cell (\S+) of (\S+) is not in the database$")
SWEPT = re.compile(r"^eco: (\S+) \(\S+\) drives nothing after the patch and goes$")
MOVED = re.compile(r"^eco: (\S+) moved$")


def fail(message):
    print(f"eco_frozen: {message}", file=sys.stderr)
    sys.exit(1)


def printed(name):
    """Sign-off prints a cell's hierarchy with dots and its brackets plain; the database escapes them."""
    return name.replace("\\", "").replace("/", ".")


def quoted(name):
    return json.dumps(name)


def read_record(patch_file, log_file):
    try:
        with open(patch_file) as stream:
            patch = json.load(stream)
        with open(log_file) as stream:
            log = [line.rstrip("\n") for line in stream]
    except (OSError, ValueError) as error:
        fail(f"cannot read the ECO stage's record: {error}")

    totals = None
    added = None
    missing = set()
    swept = []
    moved = []
    for line in log:
        if match := REMOVED_TOTAL.match(line):
            totals = tuple(int(value) for value in match.groups())
        elif match := ADDED_TOTAL.match(line):
            added = int(match.group(2))
        elif match := NOT_IN_DATABASE.match(line):
            missing.add((match.group(2), match.group(1)))
        elif match := SWEPT.match(line):
            swept.append(printed(match.group(1)))
        elif match := MOVED.match(line):
            moved.append(printed(match.group(1)))
    if totals is None or added is None:
        fail(f"{log_file} has no totals line of the ECO stage; the stage did not end")
    removed_count, swept_base_count, swept_new_count = totals

    # Removed by the patch, store by store
    groups = []
    store_entries = patch.get("stores")
    if not isinstance(store_entries, dict) or not store_entries:
        fail(f"{patch_file} has no stores")
    new_names = set()
    for store, entry in sorted(store_entries.items()):
        prefix = entry["layout_prefix"]
        for cell in entry.get("new_cells", []):
            new_names.add(printed(prefix + cell["name"]))
        names = [printed(prefix + cell["name"]) for cell in entry["removed_cells"]
                 if (store, cell["name"]) not in missing]
        if names:
            groups.append((f"removed by the patch in {prefix.split('/')[0]}: gates of the row-limit compare",
                           sorted(names)))
    listed = sum(len(names) for _, names in groups)
    if listed != removed_count:
        fail(f"the patch lists {listed} removed cells in the database, the stage's log {removed_count}")

    # Left driving nothing, and moved
    swept_base = sorted(name for name in swept if name not in new_names)
    if len(swept_base) != swept_base_count or len(swept) - len(swept_base) != swept_new_count:
        fail(f"the log names {len(swept_base)} base and {len(swept) - len(swept_base)} new cells that drove nothing, "
             f"and counts {swept_base_count} and {swept_new_count}")
    if swept_base:
        groups.append(("base cells that drove nothing once the patch had moved their loads", swept_base))
    if len(moved) != added:
        fail(f"the log names {len(moved)} moved cells and counts {added}")
    if moved:
        groups.append(("base cells moved to make room for new cells", sorted(moved)))
    return groups


def block(groups, patch_file, log_file):
    lines = [BEGIN,
             "# Written by scripts/eco_frozen.py from the ECO layout stage's record, the patch",
             f"# {patch_file} and the stage's log {log_file}.",
             "# make eco-frozen writes it again, and eco-signoff-run fails while it differs.",
             "except = [",
             "  # new flops: the free-column count on a leaf of each store's own clock gate",
             f"  {quoted(NEW_FLOPS)},"]
    for reason, names in groups:
        lines.append(f"  # {reason}")
        lines.extend(f"  {quoted(name)}," for name in names)
    lines.extend(["]", END])
    return "\n".join(lines) + "\n"


def split(config_file):
    try:
        with open(config_file) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {config_file}: {error}")
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start or text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{config_file} has no single block from '{BEGIN}' to '{END}'")
    end += len(END) + 1
    return text[:start], text[start:end], text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the patch that the ECO layout stage applied")
    parser.add_argument("--log", required=True, help="the ECO layout stage's log (6_1_eco_place.log)")
    parser.add_argument("--config", required=True, help="the ECO sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's block differs")
    arguments = parser.parse_args()

    groups = read_record(arguments.patch, arguments.log)
    head, current, tail = split(arguments.config)
    wanted = block(groups, arguments.patch, arguments.log)
    count = sum(len(names) for _, names in groups)
    if arguments.check:
        if current != wanted:
            fail(f"the exceptions in {arguments.config} differ from the ECO stage's record; run make eco-frozen")
        print(f"eco_frozen: {arguments.config} lists the {count} cells of the ECO stage's record")
        return
    with open(arguments.config, "w") as stream:
        stream.write(head + wanted + tail)
    print(f"eco_frozen: wrote {count} cells in {len(groups)} groups to {arguments.config}")


if __name__ == "__main__":
    main()
