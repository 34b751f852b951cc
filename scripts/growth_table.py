#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Names that the repair steps give the cells they add
ADDED_BY_NAME = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("scan", re.compile(r"^scan_en_chain\d+(_\d+)?_buffer$|^scan_(in|out)\[\d+\]_buffer$")),
    ("rebuffer", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("rebuilt", re.compile(r"^remap\d+$")),
    ("design", re.compile(r"^(load_slew|max_length|max_cap|wire|fanout)\d+$")),
]
TIE = re.compile(r"^TIE(HI|LO)")

HOLD_GROUPS = [
    ("bank", "bank inputs"),
    ("store_data", "store-data macro inputs"),
    ("scan_hop", "scan shift hops (SI)"),
    ("queue", "queue registers (u_store_queue)"),
    ("port", "ports"),
    ("register", "other registers"),
    ("logic", "endpoint beyond three gates"),
]


def plain_name(name):
    """Instance name without the escapes of Verilog or of the database."""
    return name.replace("\\", "")


def read_reference(path):
    cells = {}
    for line in path.open():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[plain_name(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"growth_table: no cell instances in {path}")
    return cells


def read_tsv(path):
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def vt_of(master):
    match = VT.search(master)
    return match.group(1) if match else None


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="cell table of the block")
    parser.add_argument("--masters", type=pathlib.Path, required=True, help="area of every library cell")
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="netlist before any repair")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    area_of = {row["master"]: float(row["area"]) for row in read_tsv(args.masters)}
    reference = {name: master for name, master in read_reference(args.reference).items()
                 if not PHYSICAL.match(master) and not MACRO.match(master)}
    missing = sorted({m for m in reference.values() if m not in area_of})
    if missing:
        sys.exit(f"growth_table: no area for reference cells {', '.join(missing[:5])}")
    rows = read_tsv(args.cells)
    if not rows:
        sys.exit(f"growth_table: empty cell table {args.cells}")

    count = collections.Counter()
    area = collections.Counter()
    hold_mix = collections.Counter()
    hold_mix_area = collections.Counter()
    hold_chains = 0
    register_modules = collections.Counter()
    unnamed = collections.Counter()
    unclassed = collections.Counter()
    final_names = set()
    vt_final = collections.Counter()
    vt_final_area = collections.Counter()

    def add(key, cell_area, cells=1):
        count[key] += cells
        area[key] += cell_area

    for row in rows:
        name, master, cell_area = plain_name(row["name"]), row["master"], float(row["area"])
        if PHYSICAL.match(master):
            add("physical", cell_area)
            continue
        if MACRO.match(master):
            add("macro", cell_area)
            continue
        final_names.add(name)
        add("final", cell_area)
        vt_final[vt_of(master)] += 1
        vt_final_area[vt_of(master)] += cell_area

        # CELLS OF THE REFERENCE
        if name in reference:
            before = reference[name]
            delta = cell_area - area_of[before]
            if before == master:
                add("kept", 0.0)
            elif before.startswith("DFF") and master.startswith("SDF"):
                add("scan_swap", delta)
            else:
                add("resized", delta)
            continue

        # ADDED CELLS
        kind = next((key for key, pattern in ADDED_BY_NAME if pattern.match(name.split(".")[-1])), None)
        if kind is None and TIE.match(master):
            kind = "tie"
        if kind is None and row["clock"] == "1" and row["buffer"] == "1":
            kind = "clock"
        if kind == "hold":
            modules = {g.split(":", 1)[1] for g in row["endpoints"].split(",") if g.startswith("register:")}
            groups = sorted({g.split(":")[0] for g in row["endpoints"].split(",") if g})
            group = groups[0] if len(groups) == 1 else ("none" if not groups else "mixed")
            add(f"hold:{group}", cell_area)
            hold_chains += row["after_hold"] != "1"
            if group == "register":
                for module in modules:
                    register_modules[module] += 1
            family = "HB" if master.startswith("HB") else ("BUF" if master.startswith("BUF") else "other")
            hold_mix[(family, master)] += 1
            hold_mix_area[(family, master)] += cell_area
        elif kind is None:
            unclassed[re.sub(r"\d+", "N", name.split(".")[-1])] += 1
            add("none", cell_area)
        else:
            add(kind, cell_area)
        if kind != "hold" and master.startswith("HB"):
            unnamed[master] += 1

    removed = [name for name in reference if name not in final_names]
    removed_area = sum(area_of[reference[name]] for name in removed)
    reference_area = sum(area_of[m] for m in reference.values())

    # GROWTH BY CLASS
    hold_keys = [f"hold:{key}" for key, _ in HOLD_GROUPS] + ["hold:mixed", "hold:none"]
    hold_labels = dict(HOLD_GROUPS, mixed="more than one group", none="no endpoint found")
    hold_count = sum(count[k] for k in hold_keys)
    hold_area = sum(area[k] for k in hold_keys)
    growth = [
        ["Synthesized netlist", len(reference), f"{reference_area:,.1f}", ""],
        ["Scan swap (DFF to SDF, same name)", 0, f"{area['scan_swap']:+,.1f}", count["scan_swap"]],
        ["Scan enable and scan port buffers", count["scan"], f"{area['scan']:+,.1f}", ""],
        ["Port buffers", count["port"], f"{area['port']:+,.1f}", ""],
        ["Clock tree buffers and inverters", count["clock"], f"{area['clock']:+,.1f}", ""],
        ["Setup repair: rebuffer, split", count["rebuffer"], f"{area['rebuffer']:+,.1f}", ""],
        ["Setup repair: rebuilt logic (added)", count["rebuilt"], f"{area['rebuilt']:+,.1f}", ""],
        ["Setup repair: synthesized cells removed", -len(removed), f"{-removed_area:+,.1f}", ""],
        ["Slew, load and length repair", count["design"], f"{area['design']:+,.1f}", ""],
        ["Tie cells, one a macro pin", count["tie"], f"{area['tie']:+,.1f}", ""],
        ["Resized synthesized cells (size or Vt)", 0, f"{area['resized']:+,.1f}", count["resized"]],
        ["Hold repair", hold_count, f"{hold_area:+,.1f}", ""],
    ]
    for key in hold_keys:
        if count[key] or key not in ("hold:mixed", "hold:none"):
            growth.append([f"  hold: {hold_labels[key.split(':')[1]]}", count[key], f"{area[key]:+,.1f}", ""])
    growth.append(["In no class", count["none"], f"{area['none']:+,.1f}", ""])
    growth.append(["Routed block (standard cells)", count["final"], f"{area['final']:,.1f}", ""])
    balance = (len(reference) + sum(count[k] for k in ("scan", "port", "clock", "rebuffer", "rebuilt", "design",
                                                        "tie", "none")) + hold_count - len(removed))
    if balance != count["final"]:
        sys.exit(f"growth_table: classes sum to {balance} cells, the block has {count['final']}")

    out = [table("Cell growth from synthesis to the routed block", ["Class", "Cells", "Area um2", "Changed"],
                 growth)]
    out.append(f"Macros: {count['macro']} ({area['macro']:,.1f} um2). Taps, fill and decap: "
               f"{count['physical']} ({area['physical']:,.1f} um2), not counted above.\n")
    if unclassed:
        out.append("Added cells in no class, by name: "
                   + ", ".join(f"{k} {v}" for k, v in unclassed.most_common(10)) + "\n")
    if hold_count:
        out.append(f"Hold buffers stand in {hold_chains} chains, {hold_count / hold_chains:.2f} buffers a chain "
                   "on average. A buffer counts in a group when every endpoint it reaches is of that group.\n")
    if register_modules:
        out.append("Hold buffers before other registers, by module: "
                   + ", ".join(f"{k} {v}" for k, v in register_modules.most_common(8)) + ".\n")
    if unnamed:
        out.append("Delay cells not named as hold buffers: "
                   + ", ".join(f"{k} {v}" for k, v in unnamed.most_common()) + "\n")

    # HOLD BUFFER MASTERS
    mix = [[master, family, hold_mix[(family, master)], f"{hold_mix_area[(family, master)]:,.1f}"]
           for (family, master) in sorted(hold_mix, key=lambda k: (-hold_mix[k], k))]
    for family in ("BUF", "HB", "other"):
        total = sum(v for (f, _), v in hold_mix.items() if f == family)
        total_area = sum(v for (f, _), v in hold_mix_area.items() if f == family)
        mix.append([f"all {family}", "", total, f"{total_area:,.1f}"])
    out.append(table("Hold buffer masters", ["Master", "Family", "Cells", "Area um2"], mix))

    # VT MIX
    vt_reference = collections.Counter(vt_of(m) for m in reference.values())
    vt_reference_area = collections.Counter()
    for master in reference.values():
        vt_reference_area[vt_of(master)] += area_of[master]
    vt_rows = []
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), (None, "no Vt suffix")):
        if not (vt_reference[vt] or vt_final[vt]):
            continue
        vt_rows.append([label,
                        vt_reference[vt], f"{100.0 * vt_reference[vt] / len(reference):.1f}%",
                        f"{vt_reference_area[vt]:,.1f}",
                        vt_final[vt], f"{100.0 * vt_final[vt] / count['final']:.1f}%",
                        f"{vt_final_area[vt]:,.1f}"])
    out.append(table("Cells by threshold voltage (standard cells only)",
                     ["Vt", "Synth cells", "Share", "Synth um2", "Routed cells", "Share", "Routed um2"], vt_rows))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
