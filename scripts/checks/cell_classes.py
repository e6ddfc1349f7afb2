#!/usr/bin/env python3
# Cell classes of the layouts

import argparse
import collections
import re
import sys
from pathlib import Path

QUAD = "pcs_quad"
TOP = "hankora_pcs"
LEVELS = [QUAD, TOP]
STAGES = ["floorplan", "global_place", "scan_stitch", "place", "cts", "route", "eco", "final"]
SHORT_STAGES = {"synth": "synth", "floorplan": "fplan", "global_place": "gplace", "scan_stitch": "scan",
                "place": "place", "cts": "cts", "route": "route", "eco": "eco", "final": "final"}

CLASSES = [
    ("synthesis", "logic from synthesis"),
    ("taps", "taps and endcaps"),
    ("ties", "tie cells"),
    ("ports", "port buffers"),
    ("scan", "scan"),
    ("clock", "clock tree"),
    ("hold", "hold delay"),
    ("repair", "timing and electrical repair"),
    ("eco", "ECO changes"),
    ("other", "other"),
]
CLASS_LABELS = dict(CLASSES)

# Names that the flow scripts and the router's repairs give, with the masters they may carry
BUFFERS = r"^(BUF|HB|INV|CKINV)"
NAME_RULES = [
    ("ports", "port buffers", r"^(input|output)(\d+|_\w+)$", BUFFERS),
    ("scan", "lockup latches", r"^scan_lockup_\d+_\d+_latch$", r"^DLL"),
    ("scan", "scan_en tree", r"^scan_en_\d+_\d+_buffer$", BUFFERS),
    ("scan", "scan_out buffers", r"^scan_out_buffer_\d+$", BUFFERS),
    ("clock", "tree buffers", r"^clkbuf_", BUFFERS),
    ("clock", "tree dummy loads", r"^clkload\d+$", r""),
    ("clock", "scan_clk feed chains", r"^scan_feed_", BUFFERS),
    ("clock", "port and scan leg delay", r"^\w+_delay_\d+$", BUFFERS),
    ("clock", "divider side loads", r"^clock_side_\d+$", BUFFERS),
    ("hold", "hold repair", r"^hold\d+$", BUFFERS),
    ("hold", "hold mending", r"^hold_mend_\d+$", BUFFERS),
    ("repair", None, r"^(rebuffer|split|clone|remap|load_slew|max_length|max_cap|fanout|wire|gate_clone)\d+$", r""),
]
NAME_RULES = [(kind, detail, re.compile(name), re.compile(master)) for kind, detail, name, master in NAME_RULES]

# Units of each level by instance name, in order of the hierarchy: the
# pattern, the unit, whether its sub-instances are listed, and whether it
# is repeated once a lane
UNIT_RULES = {
    QUAD: [
        (r"^g_lane\[\d+\]\.u_rx_lane\.", "receive lane", True, True),
        (r"^g_lane\[\d+\]\.u_tx_lane\.", "transmit lane", True, True),
        (r"^g_lane\[\d+\]\.u_rx_fifo\.", "receive FIFO", True, True),
        (r"^g_lane\[\d+\]\.u_tx_fifo\.", "transmit FIFO", True, True),
        (r"^g_lane\[\d+\]\.", "lane settings", False, True),
        (r"^u_rate_switch\.", "rate clock switch", True, False),
        (r"^u_rate_control\.", "rate control", True, False),
        (r"^u_reset\.", "resets", True, False),
        (r"^u_sync_block_lock\.", "block lock synchronizers", False, False),
        (r"^(tx_enable_in|tx_seed_index_in|rate_kr_in)\b", "port registers", False, False),
    ],
    TOP: [
        (r"^g_lane\[\d+\]\.u_rx_lane\.", "receive lane", True, True),
        (r"^g_lane\[\d+\]\.u_(corrected|uncorrectable)_counter\.", "error counters", False, True),
        (r"^(g_first_row\[\d+\]\.|first_\w+\[)", "receive port registers", False, True),
        (r"^(g_tx_port\[\d+\]\.|tx_port_(ready|valid)\[)", "transmit port registers", False, True),
        (r"^u_rx_steering\.", "receive steering", False, False),
        (r"^u_tx_steering\.", "transmit steering", False, False),
        (r"^u_deskew\.", "deskew", False, False),
        (r"^u_lane_control\.", "lane control", False, False),
        (r"^u_regs\.", "registers (AXI4-Lite)", False, False),
        (r"^u_clk_(core_mux|cfg_mux|div)\.", "clock muxes and divider", False, False),
        (r"^(u_rst_\w+_sync\.|rst_(core|cfg|n_to_cfg)\b|lane_rst\[)", "resets", False, False),
        (r"^quad_(rst_n|rate_kr)\[", "quad control registers", False, False),
    ],
}
UNIT_RULES = {level: [(re.compile(pattern), unit, parts, per_lane) for pattern, unit, parts, per_lane in rules]
              for level, rules in UNIT_RULES.items()}
LANE_INDEX = re.compile(r"^(?:g_lane|g_first_row|g_tx_port)\[(\d+)\]")
UNNAMED = re.compile(r"^_\d+_$")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")


class InputError(Exception):
    pass


def is_kit_cell(master):
    return "_ASAP7_75t_" in master


def is_fill(master):
    return re.match(r"^(FILLER|DECAP)", master) is not None


def is_tap(master):
    return master.startswith("TAPCELL")


def read_components(path):
    """Return the DEF's components as a dict of name to master."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    components = {}
    declared = None
    statement = []
    with path.open() as source:
        for line in source:
            if declared is None:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS\b", line):
                if statement:
                    raise InputError(f"{path}: unfinished component before END COMPONENTS")
                break
            for token in line.replace(";", " ; ").split():
                if token != ";":
                    statement.append(token)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path}: cannot read component '{' '.join(statement[:6])}'")
                name = statement[1].replace("\\", "")
                if name in components:
                    raise InputError(f"{path}: component {name} appears twice")
                components[name] = statement[2]
                statement = []
        else:
            if declared is None:
                raise InputError(f"{path}: no COMPONENTS section")
            raise InputError(f"{path}: COMPONENTS section ends without END COMPONENTS")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_netlist(path, level):
    """Return the netlist's cells (name to master) and each cell's nets."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    cells = {}
    nets = {}
    current = None
    in_module = False
    ended = False
    header = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin = re.compile(r"^\s+\.\w+\((.*)\),?$")
    with path.open() as source:
        for line in source:
            if not in_module:
                if re.match(rf"^module\s+{re.escape(level)}\b", line):
                    in_module = True
                continue
            if line.startswith("endmodule"):
                ended = True
                break
            if current is not None:
                if line.strip() == ");":
                    current = None
                    continue
                match = pin.match(line)
                if match:
                    net = match.group(1).strip()
                    if net and not net.startswith("{") and "'" not in net:
                        nets[current].append(net.replace("\\", "").strip())
                continue
            match = header.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire"):
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
                nets[name] = []
                current = name
    if not in_module:
        raise InputError(f"{path}: no module {level}")
    if not ended:
        raise InputError(f"{path}: module {level} ends without endmodule")
    if not cells:
        raise InputError(f"{path}: no cells in module {level}")
    return cells, nets


def read_cell_report(path):
    """Return the cell count of the synthesis report, or None without one."""
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "cells":
            return int(fields[1])
    raise InputError(f"{path}: no cells line")


def classify(name, master, synthesized):
    """Return the class and detail of one layout component."""
    if is_fill(master):
        return "fill", "fill" if master.startswith("FILLER") else "decap"
    if not is_kit_cell(master):
        return "macro", master
    if name in synthesized:
        return "synthesis", "logic from synthesis"
    if is_tap(master):
        return "taps", "endcaps" if name.startswith("PHY_EDGE_ROW") else "taps"
    if master.startswith("TIE"):
        return "ties", "tie cells"
    for kind, detail, name_pattern, master_pattern in NAME_RULES:
        match = name_pattern.match(name)
        if match:
            if not master_pattern.match(master):
                return "other", f"{detail or match.group(1)} name on {master}"
            return kind, detail or match.group(1)
    return "other", "unmatched"


def master_family(master):
    return re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", master)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(headers, rows, aligns=None):
    """Format rows as a plain text table."""
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    lines = []
    for row in [headers] + rows:
        text = "  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths))
        lines.append(text.rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return lines


class Level:
    def __init__(self, name, folder, log):
        self.name = name
        synth_folder = folder / name / "synth"
        log(f"cells: reading {synth_folder / 'synth.v'}")
        self.netlist, self.netlist_nets = read_netlist(synth_folder / "synth.v", name)
        self.synthesized = {cell: master for cell, master in self.netlist.items() if is_kit_cell(master)}
        reported = read_cell_report(synth_folder / "cells.rpt")
        if reported is not None and reported != len(self.synthesized):
            raise InputError(f"{synth_folder / 'cells.rpt'} gives {reported} cells, "
                             f"synth.v holds {len(self.synthesized)}")

        # Read every stage and note where each cell first appears
        self.stages = {}
        self.first_stage = {}
        for stage in STAGES:
            path = folder / name / stage / f"{name}.def"
            log(f"cells: reading {path}")
            components = read_components(path)
            self.stages[stage] = components
            for cell in components:
                self.first_stage.setdefault(cell, stage)

    def kind_of(self, name, master):
        """Classify a cell, taking cells that the ECO added as its own class."""
        kind, detail = classify(name, master, self.synthesized)
        if kind not in ("synthesis", "taps", "hold", "fill", "macro") and self.first_stage[name] == "eco":
            return "eco", detail if kind == "repair" else f"{CLASS_LABELS[kind].lower()}: {detail}"
        return kind, detail

    def classes(self, stage):
        """Count the classes and details of one stage's cells."""
        counts = collections.Counter()
        details = collections.Counter()
        others = []
        for name, master in self.stages[stage].items():
            kind, detail = self.kind_of(name, master)
            counts[kind] += 1
            details[kind, detail] += 1
            if kind == "other":
                others.append((name, master))
        return counts, details, others

    def stage_table(self):
        rows = []
        synth_cells = len(self.synthesized)
        rows.append(["synth", synth_cells, "", "", len(self.netlist) - synth_cells, "", "", "", "-"])
        previous = set(self.synthesized)
        for stage in STAGES:
            components = self.stages[stage]
            fill = sum(1 for master in components.values() if is_fill(master))
            taps = sum(1 for master in components.values() if is_tap(master))
            macros = sum(1 for master in components.values() if not is_kit_cell(master) and not is_fill(master))
            cells = len(components) - fill - macros - taps
            current = {name for name, master in components.items() if is_kit_cell(master) and not is_fill(master)}
            added = len(current - previous)
            removed = len(previous - current)
            rows.append([stage, cells, taps, fill, macros, f"+{added}", f"-{removed}", cells - synth_cells,
                         f"{100.0 * (cells - synth_cells) / synth_cells:+.1f}%"])
            previous = current
        return table(["stage", "cells", "taps", "fill/decap", "macros", "added", "removed", "since synth", "growth"],
                     rows)

    def class_table(self):
        columns = {stage: self.classes(stage)[0] for stage in STAGES}
        rows = [[CLASS_LABELS["synthesis"], len(self.synthesized)]
                + [columns[stage]["synthesis"] for stage in STAGES]]
        for kind, label in CLASSES[1:]:
            rows.append([label, 0] + [columns[stage][kind] for stage in STAGES])
        rows.append(["instances", len(self.synthesized)]
                    + [sum(columns[stage][kind] for kind, label in CLASSES) for stage in STAGES])
        rows.append(["fill and decap (physical)", 0] + [columns[stage]["fill"] for stage in STAGES])
        return table(["class"] + [SHORT_STAGES[stage] for stage in ["synth"] + STAGES], rows)

    def breakdown(self):
        counts, details, others = self.classes("final")
        instances = sum(counts[kind] for kind, label in CLASSES)
        added = instances - counts["synthesis"]
        first_seen = collections.defaultdict(collections.Counter)
        masters = collections.defaultdict(collections.Counter)
        for name, master in self.stages["final"].items():
            kind, detail = self.kind_of(name, master)
            for key in (kind, (kind, detail)):
                first_seen[key][SHORT_STAGES[self.first_stage[name]]] += 1
                masters[key][master_family(master)] += 1

        def summary(counter):
            return ", ".join(f"{key} {number}" for key, number in counter.most_common(3))

        rows = []
        for kind, label in CLASSES:
            if kind == "synthesis":
                rows.append([label, counts[kind], share(counts[kind], instances), "", "", ""])
                continue
            rows.append([label, counts[kind], share(counts[kind], instances), share(counts[kind], added),
                         summary(first_seen[kind]), summary(masters[kind])])
            own = sorted(((detail, count) for (detail_kind, detail), count in details.items() if detail_kind == kind),
                         key=lambda item: -item[1])
            if len(own) == 1 and own[0][0] == label:
                continue
            for detail, count in own:
                rows.append([f"  {detail}", count, share(count, instances), share(count, added),
                             summary(first_seen[kind, detail]), summary(masters[kind, detail])])
        rows.append(["instances", instances, "100.0%", "", "", ""])
        rows.append(["  without taps", instances - counts["taps"], "", "", "", ""])
        rows.append(["fill and decap (physical)", counts["fill"], "", "", "", ""])
        rows.append(["macros", counts["macro"], "", "", "", ""])
        lines = table(["class", "cells", "of level", "of added", "first stage", "masters"], rows,
                      ["<", ">", ">", ">", "<", "<"])
        return lines, counts, others

    def synthesized_changes(self):
        final = self.stages["final"]
        removed = {SHORT_STAGES[stage]: 0 for stage in STAGES}
        for name in self.synthesized:
            if name not in final:
                dropped = STAGES[0]
                for index, stage in enumerate(STAGES[:-1]):
                    if name in self.stages[stage]:
                        dropped = STAGES[index + 1]
                removed[SHORT_STAGES[dropped]] += 1
        removed = {stage: count for stage, count in removed.items() if count}
        swapped = 0
        resized = 0
        for name, master in self.synthesized.items():
            if name in final and final[name] != master:
                if REGISTER.match(master) and final[name].startswith("SDF") and not master.startswith("SDF"):
                    swapped += 1
                else:
                    resized += 1
        return removed, swapped, resized


def unit_of(name, rules):
    """Return the unit, part and lane of a named cell."""
    for pattern, unit, parts, per_lane in rules:
        match = pattern.match(name)
        if match:
            part = ""
            if parts:
                head = re.match(r"^((u|g)_\w+(\[\d+\])?)\.", name[match.end():])
                part = re.sub(r"\[\d+\]", "[*]", head.group(1)) if head else "own logic"
            lane = LANE_INDEX.match(name) if per_lane else None
            return unit, part, lane.group(1) if lane else None
    return None


def units_table(level):
    """Give every synthesized cell a unit: named cells by their name, and
    each unnamed gate the unit of the nearest named cell, counting steps
    through nets of at most 32 pins."""
    rules = UNIT_RULES[level.name]
    label = {}
    unknown = collections.Counter()
    queue = collections.deque()
    for name, master in level.synthesized.items():
        if UNNAMED.match(name):
            continue
        found = unit_of(name, rules)
        if found is None:
            unknown[re.sub(r"\[\d+\]", "[*]", name.split(".")[0])] += 1
            found = ("unknown", re.sub(r"\[\d+\]", "[*]", name.split(".")[0]), None)
        label[name] = found
        queue.append(name)
    named = len(label)

    # Spread the units over the gates through the nets
    pins = collections.defaultdict(list)
    for name, nets in level.netlist_nets.items():
        if name in level.synthesized:
            for net in nets:
                pins[net].append(name)
    while queue:
        name = queue.popleft()
        for net in level.netlist_nets[name]:
            neighbours = pins[net]
            if len(neighbours) > 32:
                continue
            for neighbour in neighbours:
                if neighbour not in label:
                    label[neighbour] = label[name]
                    queue.append(neighbour)

    totals = collections.Counter()
    registers = collections.Counter()
    lanes = collections.defaultdict(set)
    parts = collections.defaultdict(collections.Counter)
    for name, master in level.synthesized.items():
        unit, part, lane = label.get(name, ("unattributed", "", None))
        totals[unit] += 1
        parts[unit][part] += 1
        if REGISTER.match(master):
            registers[unit] += 1
        if lane is not None:
            lanes[unit].add(lane)
    macros = collections.Counter(master for name, master in level.netlist.items() if not is_kit_cell(master))
    return totals, registers, lanes, parts, macros, named, unknown


def units_rst(level):
    totals, registers, lanes, parts, macros, named, unknown = units_table(level)
    cells = len(level.synthesized)
    order = [rule[1] for rule in UNIT_RULES[level.name]]
    order = list(dict.fromkeys(order)) + sorted(unit for unit in totals if unit not in order)
    rows = []
    for unit in order:
        if not totals[unit]:
            continue
        lane_count = len(lanes[unit])
        per_lane = f"{totals[unit] / lane_count:,.0f}" if lane_count > 1 else ""
        rows.append([unit, f"{totals[unit]:,}", per_lane, f"{registers[unit]:,}", share(totals[unit], cells)])
        if len(parts[unit]) > 1:
            for part, count in sorted(parts[unit].items(), key=lambda item: -item[1]):
                part_per_lane = f"{count / lane_count:,.0f}" if lane_count > 1 else ""
                part = part if part == "own logic" else f"``{part}``"
                rows.append([f"   {part}", f"{count:,}", part_per_lane, "", share(count, cells)])
    rows.append(["total", f"{cells:,}", "", f"{sum(registers.values()):,}", "100.0%"])
    headers = ["unit", "cells", "per lane", "registers", "share"]
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{value:<{width}}" for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        values = [f"{row[0]:<{widths[0]}}"] + [f"{value:>{width}}" for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(values).rstrip())
    lines.append(rule)
    notes = [f"The {level.name} netlist holds {cells:,} cells, {named:,} of them named. Each unnamed gate is counted "
             f"with the nearest named cell, in steps through nets of at most 32 pins, so the split between "
             f"neighbouring units is an estimate. Gates that no such step reaches are unattributed."]
    if macros:
        listed = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
        notes.append(f"Macros, not counted above: {listed}.")
    if unknown:
        listed = ", ".join(f"{prefix} {count}" for prefix, count in unknown.most_common())
        notes.append(f"Named cells of no unit: {listed}.")
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description="Count the layout's cells by class at each stage of both levels.")
    parser.add_argument("folder", nargs="?", default="build",
                        help="build folder, with LEVEL/STAGE/LEVEL.def and LEVEL/synth/synth.v (default: build)")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--units",
                        help="write the synthesized cells of each unit, as reStructuredText tables, to this file")
    parser.add_argument("--others", type=int, default=20, help="names of unmatched cells to list (default: 20)")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    def log(message):
        print(message, flush=True)

    try:
        levels = {name: Level(name, folder, log) for name in LEVELS}
    except (InputError, OSError) as error:
        print(f"cells: FAIL ({error})")
        return 1

    output = []
    finals = {}
    other_total = 0
    for name in LEVELS:
        level = levels[name]
        output += [f"== {name}", "", "Cells at each stage (taps, fill and macros apart)", ""]
        output += level.stage_table()
        output += ["", "Cells by class at each stage", ""]
        output += level.class_table()
        lines, counts, others = level.breakdown()
        finals[name] = counts
        output += ["", "Final layout by class", ""] + lines
        removed, swapped, resized = level.synthesized_changes()
        dropped = ", ".join(f"{stage} {count}" for stage, count in removed.items())
        output += ["", f"Synthesized cells: {swapped} swapped to scan twins, {resized} resized or given another "
                   f"threshold voltage, {sum(removed.values())} removed" + (f" ({dropped})" if removed else "")]
        if others:
            other_total += len(others)
            shown = ", ".join(f"{cell} ({master})" for cell, master in sorted(others)[:arguments.others])
            output += [f"Other: {len(others)} cells, first {min(len(others), arguments.others)}: {shown}"]
        else:
            output += ["Other: none"]
        output.append("")

    # Add up the whole design
    quad, top = levels[QUAD], levels[TOP]
    top_final = top.stages["final"]
    quad_count = sum(1 for master in top_final.values() if master == QUAD)
    srams = sum(1 for master in top_final.values() if master.startswith("fakeram"))
    if quad_count == 0:
        print(f"cells: FAIL (no {QUAD} in the final layout of {TOP})")
        return 1
    quad_instances = sum(finals[QUAD][kind] for kind, label in CLASSES)
    top_instances = sum(finals[TOP][kind] for kind, label in CLASSES)
    whole = quad_count * quad_instances + top_instances + srams
    rows = []
    for kind, label in CLASSES:
        design = quad_count * finals[QUAD][kind] + finals[TOP][kind]
        rows.append([label, finals[QUAD][kind], quad_count * finals[QUAD][kind], finals[TOP][kind], design,
                     share(design, whole)])
    rows.append(["SRAMs", 0, 0, srams, srams, share(srams, whole)])
    rows.append(["instances", quad_instances, quad_count * quad_instances, top_instances + srams, whole, "100.0%"])
    quad_untapped = quad_instances - finals[QUAD]["taps"]
    top_untapped = top_instances - finals[TOP]["taps"] + srams
    without_taps = quad_count * quad_untapped + top_untapped
    rows.append(["  without taps", quad_untapped, quad_count * quad_untapped, top_untapped, without_taps, ""])
    synthesized = quad_count * len(quad.synthesized) + len(top.synthesized) + srams
    rows.append(["synthesized", len(quad.synthesized), quad_count * len(quad.synthesized),
                 len(top.synthesized) + srams, synthesized, ""])
    fill = quad_count * finals[QUAD]["fill"] + finals[TOP]["fill"]
    rows.append(["fill and decap (physical)", finals[QUAD]["fill"], quad_count * finals[QUAD]["fill"],
                 finals[TOP]["fill"], fill, ""])
    output += [f"== whole design ({quad_count} quads, the top and {srams} SRAMs)", ""]
    output += table(["class", "quad", f"{quad_count} quads", "top", "design", "share"], rows)
    output += ["", f"Synthesized {synthesized}, final layout {without_taps} without taps "
               f"({100.0 * (without_taps - synthesized) / synthesized:+.1f}%)", ""]

    text = "\n".join(output)
    print(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text + "\n")
        print(f"cells: tables written to {arguments.out}")

    # Break the synthesized cells down by unit
    if arguments.units:
        sections = []
        for name in LEVELS:
            log(f"cells: units of {name}")
            lines, notes = units_rst(levels[name])
            sections += [name, "-" * len(name), ""] + lines + [""] + "\n\n".join(notes).split("\n") + [""]
        Path(arguments.units).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.units).write_text("\n".join(sections))
        print("\n".join(sections))
        print(f"cells: units written to {arguments.units}")

    print(f"cells: done, {other_total} cells of no class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
