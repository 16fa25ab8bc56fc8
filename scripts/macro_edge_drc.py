#!/usr/bin/env python3
"""The kit's DRC decks on the layout around the edges of the kit's SRAMs.

The sign-off's drc reads the kit's SRAMs as black boxes (their pins and the spacing of other
shapes to their metal), so shapes inside two SRAMs that face each other, or inside an SRAM and a
standard cell beside it, are not compared with each other; and at this size it leaves the kit's
extra rules out. This check cuts a strip around every edge of every SRAM out of the final GDS,
SRAM contents included, and runs the kit's main deck (ihp-sg13g2.drc) and its extra rules
(sg13g2_maximal.drc) on the strips, flat, through the kit's run_drc.py. The density deck is not run:
density has no meaning in a strip.

Cutting leaves shapes open at the strip's border, where the decks then find widths, spaces and
enclosures that are not in the layout. A marker counts when it lies wholly inside the strips less
BORDER microns at their cut edges (the judged area); the others are listed by rule as cut
artifacts and are not counted. With MARGIN 6 and BORDER 2 every edge is judged 4 um to each side.

Each SRAM master is also placed alone east of the design, cut the same way and checked in the same
run. A marker of the design that the master alone has by the same rule at the same place in its
own coordinates is the kit's own drawing, and is listed but not counted.

Exit 0 only when every table of both decks ran to its end, their report was read, and no marker
but the kit's own lies in the judged area; any missing file, failed run or unread report is a failure.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SRAM_CELL = re.compile(r"^RM_IHPSG13_")
TABLE_FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")
MAXIMAL_END = "KLayout DRC run for maximum ruleSet completed"


class Failure(Exception):
    pass


def edge_strips(box, grow):
    """Strips of GROW to each side of the four edges of BOX."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return [db.Box(left - grow, bottom - grow, right + grow, bottom + grow),
            db.Box(left - grow, top - grow, right + grow, top + grow),
            db.Box(left - grow, bottom - grow, left + grow, top + grow),
            db.Box(right - grow, bottom - grow, right + grow, top + grow)]


def clip_into(layout, source, strips, target):
    """Cuts STRIPS out of cell SOURCE into cell TARGET, in place."""
    for polygon in strips.each():
        # a merged strip is cut as its boxes, which may overlap one another
        for piece in db.Region(polygon).decompose_trapezoids_to_region().each():
            clipped = layout.clip(source.cell_index(), piece.bbox())
            target.insert(db.CellInstArray(clipped, db.Trans()))


def cut_strips(gds, top_name, margin, out_gds):
    """Writes a layout of the strips around every SRAM edge of the design, and around each SRAM
    master placed alone to the east of it (the kit's reference); returns the strips, the design's
    SRAMs and the references as (master, transformation), the reference area and the unit."""
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        raise Failure(f"cannot read {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise Failure(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds} has no cell {top_name}")
    dbu = layout.dbu
    grow = int(round(margin / dbu))
    srams = []
    strips = db.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not SRAM_CELL.match(name):
            continue
        if instance.is_regular_array() or instance.is_complex():
            raise Failure(f"SRAM instance of {name} is an array or has a complex transformation")
        srams.append((name, instance.trans))
        strips.insert(edge_strips(instance.bbox(), grow))
    if not srams:
        raise Failure(f"{gds}: no instance of the kit's SRAMs in {top_name}")
    strips.merge()
    window_top = layout.create_cell("macro_edges")
    clip_into(layout, top, strips, window_top)

    # each master alone, as the kit draws it, with the same strips
    reference = layout.create_cell("kit_reference")
    reference_area = db.Box(top.bbox().right + 100 * grow, top.bbox().bottom,
                            top.bbox().right + 100 * grow, top.bbox().bottom)
    x = reference_area.left
    references = []
    reference_strips = db.Region()
    for name in sorted({name for name, _ in srams}):
        master = layout.cell(name)
        trans = db.Trans(db.Trans.R0, db.Vector(x - master.bbox().left, top.bbox().bottom - master.bbox().bottom))
        reference.insert(db.CellInstArray(master.cell_index(), trans))
        references.append((name, trans))
        reference_strips.insert(edge_strips(master.bbox().transformed(trans), grow))
        x += master.bbox().width() + 100 * grow
    reference_strips.merge()
    clip_into(layout, reference, reference_strips, window_top)
    reference_area = reference_strips.bbox()

    options = db.SaveLayoutOptions()
    options.add_cell(window_top.cell_index())
    options.format = "GDS2"
    layout.write(out_gds, options)
    return strips + reference_strips, srams, references, reference_area, dbu


def run_decks(deck_dir, window_gds, run_dir, threads, log):
    command = [sys.executable, os.path.join(deck_dir, "run_drc.py"), f"--path={window_gds}",
               "--topcell=macro_edges", f"--run_dir={run_dir}", "--no_density", f"--mp={threads}",
               "--run_mode=flat"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    # run_drc.py exits 1 on markers too, so the reports decide; a crash leaves no report
    return result.returncode


def read_markers(path, dbu):
    """Markers of a KLayout report database as (rule, box in database units)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        raise Failure(f"{path} has no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip().strip("'")
        # flat runs give every marker in the top cell's coordinates
        if item.findtext("cell", "").strip() != "macro_edges":
            raise Failure(f"{path}: marker of rule {category} in cell {item.findtext('cell')}")
        values = item.find("values")
        shapes = [] if values is None else [value.text or "" for value in values.findall("value")]
        boxes = []
        for text in shapes:
            kind, _, body = text.partition(":")
            numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
            if kind not in ("polygon", "edge-pair", "edge", "box") or len(numbers) < 4:
                raise Failure(f"{path}: marker of rule {category} not understood: {text[:80]}")
            xs, ys = numbers[0::2], numbers[1::2]
            boxes.append(db.Box(int(round(min(xs) / dbu)), int(round(min(ys) / dbu)),
                                int(round(max(xs) / dbu)), int(round(max(ys) / dbu))))
        if not boxes:
            raise Failure(f"{path}: marker of rule {category} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        markers.append((category, box))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--border", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--judge-only", action="store_true", help="judge the reports of the last run again")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "macro_edge_drc.txt")
    lines = []
    try:
        deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                                "tech", "drc")
        if not os.path.isfile(os.path.join(deck_dir, "run_drc.py")):
            raise Failure(f"the kit's run_drc.py is not in {deck_dir}")
        window_gds = os.path.join(args.out, "macro_edges.gds")
        strips, srams, references, reference_area, dbu = cut_strips(args.gds, args.top, args.margin,
                                                                    window_gds)
        judged = strips.sized(-int(round(args.border / dbu)))
        run_dir = os.path.join(args.out, "decks")
        if args.judge_only:
            code = "not run (--judge-only: the reports of the last run are judged again)"
        else:
            if os.path.isdir(run_dir):
                for name in os.listdir(run_dir):
                    os.remove(os.path.join(run_dir, name))
            code = run_decks(deck_dir, window_gds, run_dir, args.threads, os.path.join(args.out, "decks.log"))
        lines.append(f"layout {args.gds}, {len(srams)} SRAMs, strips of {args.margin:g} um to each side "
                     f"of every edge, judged {args.margin - args.border:g} um to each side")
        lines.append(f"run_drc.py exit status {code}")
        counted = {}
        artifacts = {}
        # run_drc.py runs the main deck once for each of its tables, then the extra rules, each with
        # a log of its own, and merges their reports into one; every log must say that it completed
        logs = {}
        for folder in TABLE_FOLDERS:
            for name in sorted(os.listdir(os.path.join(deck_dir, "rule_decks", folder))):
                if name.endswith(".drc"):
                    table = "_".join(name[:-len(".drc")].split("_")[2:])
                    logs[table] = f"KLayout DRC run for tables '{table}' completed"
        logs["sg13g2_maximal"] = MAXIMAL_END
        for table, ending in logs.items():
            log_path = os.path.join(run_dir, f"macro_edges_macro_edges_{table}.log")
            if not os.path.isfile(log_path) or ending not in open(log_path, errors="replace").read():
                raise Failure(f"deck table {table}: its log {log_path} does not say that the run completed")
        lines.append(f"{len(logs) - 1} tables of the main deck and the extra rules completed")
        markers = read_markers(os.path.join(run_dir, "macro_edges_macro_edges_full.lyrdb"), dbu)
        # markers of each master alone, in its own coordinates: the kit's own
        kit_own = set()
        design_markers = []
        for rule, box in markers:
            if reference_area.contains(box.center()):
                if db.Region(box.enlarged(1, 1)).not_(judged).is_empty():
                    for name, trans in references:
                        kit_own.add((name, rule, box.transformed(trans.inverted())))
            else:
                design_markers.append((rule, box))
        counted, artifacts, kit_markers = {}, {}, {}
        for rule, box in design_markers:
            if not db.Region(box.enlarged(1, 1)).not_(judged).is_empty():
                artifacts.setdefault(rule, []).append(box)
            elif any((name, rule, box.transformed(trans.inverted())) in kit_own for name, trans in srams):
                kit_markers.setdefault(rule, []).append(box)
            else:
                counted.setdefault(rule, []).append(box)
        lines.append(f"{len(markers)} markers in all, {len(design_markers)} of them on the design")
        for rule, boxes in sorted(counted.items()):
            places = "; ".join(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})" for box in boxes[:4])
            lines.append(f"FAIL {rule}: {len(boxes)} in the judged area, at {places}"
                         + (" and more" if len(boxes) > 4 else ""))
        for rule, boxes in sorted(kit_markers.items()):
            lines.append(f"kit's own {rule}: {len(boxes)}, where the SRAM alone has the same marker, not counted")
        for rule, boxes in sorted(artifacts.items()):
            lines.append(f"cut artifact {rule}: {len(boxes)} at the strips' cut edges, not counted")
        total = sum(len(boxes) for boxes in counted.values())
        lines.append(f"markers in the judged area: {total}")
        verdict = 0 if total == 0 else 1
        lines.append("macro edge drc: " + ("PASS" if verdict == 0 else "FAIL"))
    except Failure as error:
        lines.append(f"macro edge drc: FAIL: {error}")
        verdict = 1
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
