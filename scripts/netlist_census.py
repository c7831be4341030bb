#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import sys


def fail(message):
    print(f"netlist census: {message}", file=sys.stderr)
    sys.exit(1)


def describe(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{path:58s} {stamp:%Y-%m-%d %H:%M} {digest.hexdigest()[:12]}"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        found = 0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                    found += 1
                    macro = None
        if found == 0:
            fail(f"no cell sizes in {path}")
    return sizes


# A gate-level netlist of one flat module: every instance statement opens with its cell and name.
def read_netlist(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    cells = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) == "module":
                modules += 1
            if not match or match.group(1) in keywords:
                continue
            name = match.group(2).lstrip("\\")
            if name in cells:
                fail(f"{path}: instance {name} appears twice")
            cells[name] = match.group(1)
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    if not cells:
        fail(f"{path}: no instances")
    return cells


# pin connections of a flat gate-level netlist, with bus pins as lists of nets
def read_connections(path):
    with open(path) as handle:
        text = handle.read()
    block = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    cells = {}
    for match in block.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip().lstrip("\\") for name in declaration.split(","))
    if not cells:
        fail(f"{path}: no instances")
    return cells, outputs


# Each hold buffer is counted by the pins that its chain of buffers ends at, the first kind in this
# order where a chain reaches several.
def hold_targets(path):
    cells, outputs = read_connections(path)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    order = ["SRAM inputs", "scan inputs of registers", "data inputs of registers", "clock gate enables",
             "output ports", "other logic"]
    counts = dict.fromkeys(order, 0)
    for name, (master, pins) in cells.items():
        if not re.match(r"hold\d+$", name):
            continue
        if "Y" not in pins:
            fail(f"{path}: hold buffer {name} has no output")
        found = set()
        pending = list(pins["Y"])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs or re.sub(r"\[\d+\]$", "", net) in outputs:
                found.add("output ports")
            for load, pin in loads.get(net, []):
                load_master = cells[load][0]
                if pin == "Y":
                    continue
                if load_master.startswith("BUF"):
                    pending.extend(cells[load][1].get("Y", []))
                elif load_master.startswith("fakeram"):
                    found.add("SRAM inputs")
                elif load_master.startswith(("SDF", "DFF")):
                    found.add("scan inputs of registers" if pin == "SI" else "data inputs of registers")
                elif load_master.startswith("ICG"):
                    found.add("clock gate enables")
                else:
                    found.add("other logic")
        if not found:
            fail(f"{path}: hold buffer {name} drives nothing")
        counts[next(kind for kind in order if kind in found)] += 1
    return counts


def read_components(path):
    cells = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path}: {len(cells)} components read, the section declares {declared}")
    return cells


# Cells that the flow adds, by the name prefix that each stage gives them and the cells it may use.
# A cell that matches no rule stops the census, so a new stage of the flow gets its own class.
ADDED = [
    ("tap cells", r"TAP_TAPCELL_ROW_", r"TAPCELL"),
    ("row end cells", r"PHY_EDGE_ROW_", r"TAPCELL"),
    ("fillers", r"FILLER_", r"FILLER"),
    ("decaps", r"", r"DECAP"),
    ("tie cells", r"", r"TIE(HI|LO)"),
    ("clock tree, tree builder", r"clkbuf_", r"(BUF|INV|CKINV)"),
    ("clock tree, scripted buffers", r"(sram_clock_|clock_)", r"BUF"),
    ("hold buffers", r"hold\d+$", r"(BUF|INV|CKINV)"),
    ("setup repair buffers", r"(rebuffer|split)\d+$", r"(BUF|INV|CKINV)"),
    ("setup repair, rebuilt logic", r"remap\d+$", r""),
    ("design repair buffers", r"(load_slew|max_length|wire|input|output)\d+$", r"(BUF|INV|CKINV)"),
    ("port buffers", r"port_buffer\d+$", r"BUF"),
]
PHYSICAL = {"tap cells", "row end cells", "fillers", "decaps"}


def added_class(name, master):
    for label, prefix, cell in ADDED:
        if re.match(prefix, name) and re.match(cell, master):
            return label
    return None


# the logic function of a kit cell, with the clock inverter counted as an inverter
def function(master):
    kind = re.sub(r"(x\d*(p\d+)?f?)?_ASAP7_75t_(R|L|SL)$", "", master)
    return "INV" if kind == "CKINVDC" else kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    for path in [options.synth, options.layout, options.netlist] + options.lef:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    sizes = read_sizes(options.lef)
    synthesized = read_netlist(options.synth)
    final = read_components(options.layout)
    for cells, path in ((synthesized, options.synth), (final, options.layout)):
        unknown = sorted({master for master in cells.values() if master not in sizes})
        if unknown:
            fail(f"{path}: no size for {', '.join(unknown[:5])}")
    blocks = {master for master in sizes if not master.endswith(("_R", "_L", "_SL"))}

    counts = {}
    areas = {}

    def count(label, cells, area):
        counts[label] = counts.get(label, 0) + cells
        areas[label] = areas.get(label, 0.0) + area

    # synthesized cells as the final layout holds them
    for name, master in synthesized.items():
        if master in blocks:
            continue
        now = final.get(name)
        if now is None:
            kind = function(master)
            if kind.startswith("TIE"):
                count("removed, tie cells", 1, -sizes[master])
            elif kind in ("BUF", "INV"):
                count("removed, buffers and inverters", 1, -sizes[master])
            else:
                count("removed, other logic", 1, -sizes[master])
        elif now == master:
            count("unchanged", 1, 0.0)
        elif master.startswith("DFF") and now.startswith("SDF"):
            count("scan flop swaps", 1, sizes[now] - sizes[master])
        elif function(now) == function(master):
            count("resized or other Vt", 1, sizes[now] - sizes[master])
        else:
            count("other cell, same name", 1, sizes[now] - sizes[master])

    added = {}
    unclassified = []
    for name, master in final.items():
        if name in synthesized or master in blocks:
            continue
        label = added_class(name, master)
        if label is None:
            unclassified.append(f"{name} ({master})")
            continue
        added.setdefault(label, [0, 0.0])
        added[label][0] += 1
        added[label][1] += sizes[master]
    if unclassified:
        fail(f"{len(unclassified)} added cells of no class, such as {', '.join(unclassified[:5])}")
    missing_blocks = sorted({master for name, master in synthesized.items() if master in blocks and final.get(name) != master})
    if missing_blocks:
        fail(f"macros or blocks lost or changed between the netlists: {', '.join(missing_blocks)}")

    synth_cells = [master for master in synthesized.values() if master not in blocks]
    final_cells = [master for master in final.values() if master not in blocks]
    final_logic = [master for name, master in final.items()
                   if master not in blocks and added_class(name, master) not in PHYSICAL]
    synth_area = sum(sizes[master] for master in synth_cells)
    final_area = sum(sizes[master] for master in final_cells)
    logic_area = sum(sizes[master] for master in final_logic)
    macros = len(synthesized) - len(synth_cells)

    lines = [
        f"Netlist census of {options.level}: the synthesized netlist against the final layout, standard cells",
        "only, areas from the cell outlines in um2. Written by scripts/netlist_census.py.",
        "",
        f"{'input':58s} {'date (UTC)':16s} md5",
        describe(options.synth),
        describe(options.layout),
        describe(options.netlist),
        "",
        "synthesized cells in the final layout      cells    area change",
    ]
    for label in ("unchanged", "scan flop swaps", "resized or other Vt", "other cell, same name",
                  "removed, buffers and inverters", "removed, tie cells", "removed, other logic"):
        lines.append(f"{label:40s} {counts.get(label, 0):8,d} {areas.get(label, 0.0):14,.2f}")
    lines.append(f"{'synthesized cells':40s} {len(synth_cells):8,d} {synth_area:14,.2f}")
    lines += ["", "cells added by the flow                    cells           area"]
    for label, _, _ in ADDED:
        cells, area = added.get(label, [0, 0.0])
        lines.append(f"{label:40s} {cells:8,d} {area:14,.2f}")
    added_logic = sum(cells for label, (cells, area) in added.items() if label not in PHYSICAL)
    removed = sum(counts.get(label, 0) for label in counts if label.startswith("removed"))
    lines += [
        "",
        "totals                                     cells           area",
        f"{'synthesized':40s} {len(synth_cells):8,d} {synth_area:14,.2f}",
        f"{'final, without taps, row ends, fillers':40s} {len(final_logic):8,d} {logic_area:14,.2f}",
        f"{'final, all standard cells':40s} {len(final_cells):8,d} {final_area:14,.2f}",
        f"{'net change without physical cells':40s} {len(final_logic) - len(synth_cells):+8,d} {logic_area - synth_area:+14,.2f}",
        f"{'added, without physical cells':40s} {added_logic:+8,d}",
        f"{'synthesized cells removed':40s} {-removed:+8,d}",
        f"{'macros and blocks, in both':40s} {macros:8,d}",
        "",
        "cells by kind                        synthesized     final",
    ]
    kinds = (("registers", r"S?DFF|SDF"), ("clock gates", r"ICG"), ("tie cells", r"TIE"),
             ("buffers and inverters", r"(BUF|INV|CKINV)"))
    for label, pattern in kinds:
        before = sum(1 for master in synth_cells if re.match(pattern, master))
        after = sum(1 for master in final_logic if re.match(pattern, master))
        lines.append(f"{label:36s} {before:11,d} {after:9,d}")
    if len(final_logic) - len(synth_cells) != added_logic - removed:
        fail("the classes do not add up to the net change")
    targets = hold_targets(options.netlist)
    if sum(targets.values()) != added.get("hold buffers", [0])[0]:
        fail(f"{options.netlist} holds {sum(targets.values())} hold buffers, the layout {added.get('hold buffers', [0])[0]}")
    lines += ["", "hold buffers by the pins they end at      cells"]
    for label, cells in targets.items():
        lines.append(f"{label:40s} {cells:8,d}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist census: {options.level} {len(synth_cells):,d} synthesized, {len(final_logic):,d} final cells "
          f"without physical cells, written to {options.out}")


if __name__ == "__main__":
    main()
