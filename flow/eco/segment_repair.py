#!/usr/bin/env python3
"""Rail-segment repair on the routed layout.

Usage: segment_repair.py WORK_DIR START_LAYOUT RECORD.csv

START_LAYOUT names the odb, spef and def of the layout to start from, by
their common stem (.../6_final). Commands and settings come from the
environment (MDET_PNR_RUN, MDET_POWER_RUN, MDET_FLOW, MDET_PYTHON,
MDET_RESULTS, MDET_RAIL_* and the variables of the scripts that it runs).

Every segment that the rail-segment predictor puts over the repair level is
repaired in turn on the layout kept so far, the largest excess first. A
move of its strongest cell along its row comes first, a split of that cell
into two of half the drive second. A candidate is routed in a scratch
session, spliced, extracted by the flow's report stage, and kept only when
the predictor puts its segment under the level with no other segment newly
over it, and the electrical check, hold at the fast corner in every mode,
the clock report, the antenna check and the spare report all pass. Places
that bring the segment under the margin are tried before those that only
bring it under the level. The layout kept last is named in
WORK_DIR/kept/layout.txt, and each candidate gets a row in RECORD.csv.
"""
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift", "capture", "mbist"]
MARGIN = float(os.environ.get("MDET_RAIL_MARGIN", "0.1"))
LEVEL = float(os.environ.get("MDET_REPAIR_LEVEL", "0.2"))
PREVIEWS = 6
SKEW_LIMIT = 0.45
INSERTION_LIMIT = 3.0
CANDIDATES = 4
ROW_SLACK_UM = 1.0
# core area in x, and how far a half of a split leaf may stand from its loads
CORE_X = (30.24, 2757.60)
SPLIT_REACH_UM = 80.0


def run(command, log, env=None):
    """Run a command with its output in log; True when it passes."""
    merged = dict(os.environ)
    if env:
        merged.update(env)
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=isinstance(command, str), stdout=handle,
                                stderr=subprocess.STDOUT, env=merged)
    return result.returncode == 0


def lines_of(log, *starts):
    with open(log) as handle:
        return [line.rstrip() for line in handle if line.startswith(starts)]


def say(text):
    print(text, flush=True)


class Layout:
    def __init__(self, stem, spliced=None):
        self.stem = stem
        self.spliced = spliced or stem + ".def"

    def file(self, suffix):
        return self.stem + suffix


def predict(layout, folder, moves=(), currents=None):
    """Predictor on a layout: whether it passed, its segments' rows and the currents used."""
    os.makedirs(folder, exist_ok=True)
    if currents is None:
        currents = os.path.join(folder, "currents.csv")
        ok = run(os.environ["MDET_POWER_RUN"] + " scripts/rail_currents.tcl", os.path.join(folder, "currents.log"),
                 {"MDET_DEF": layout.file(".def"), "MDET_SPEF": layout.file(".spef"),
                  "MDET_SDC": "constraints/mdet_func.sdc", "MDET_ACTIVITY": os.environ["MDET_RAIL_ACTIVITY"],
                  "MDET_SAIF": os.environ["MDET_RAIL_SAIF"], "MDET_SCOPE": "mdet_tb/dut",
                  "MDET_CURRENTS": currents})
        if not ok or not os.path.exists(currents):
            sys.exit(f"FAIL segment repair: no currents for {layout.stem} ({folder}/currents.log)")
    table = os.path.join(folder, "segments.csv")
    command = [os.environ["MDET_PYTHON"], "scripts/rail_segments.py", layout.file(".def"), currents, "--csv", table]
    command += shlex.split(os.environ["MDET_RAIL_OPTIONS"]) + ["--margin", str(MARGIN), "--report"]
    for instance, x in moves:
        command += ["--move", instance, f"{x:.3f}"]
    passed = run(command, os.path.join(folder, "segments.log"))
    if not os.path.exists(table):
        sys.exit(f"FAIL segment repair: the predictor wrote no table ({folder}/segments.log)")
    with open(table, newline="") as handle:
        rows = [{"net": row["net"], "y_um": row["rail_y_um"], "x_from_um": row["x_from_um"],
                 "x_to_um": row["x_to_um"], "excess_mv": row["excess_mV"], "flagged": row["flagged"],
                 "cell": row["top_instance"], "clear_distance_um": row["top_clear_um"]}
                for row in csv.DictReader(handle)]
    return passed, rows, currents


def over(rows, level):
    return sorted((row for row in rows if float(row["excess_mv"]) > level),
                  key=lambda row: -float(row["excess_mv"]))


def flagged(rows):
    return over(rows, MARGIN)


def segment_of(rows, row):
    key = (row["net"], row["y_um"], row["x_from_um"], row["x_to_um"])
    for other in rows:
        if (other["net"], other["y_um"], other["x_from_um"], other["x_to_um"]) == key:
            return other
    return None


def components(def_path):
    """Placed cells of a DEF: name -> (master, x, y) in DEF units, and the units."""
    cells = {}
    units = 1000
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                parts = line.split()
                if "(" in parts:
                    at = parts.index("(")
                    cells[parts[1]] = (parts[2], int(parts[at + 1]), int(parts[at + 2]))
    return cells, units


def widths(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            parts = line.split()
            if parts[:1] == ["MACRO"]:
                name = parts[1]
            elif parts[:1] == ["SIZE"] and name:
                sizes[name] = float(parts[1])
    return sizes


def candidate_places(row, rows, def_path, sizes):
    """Free origins in the cell's row: within reach of a via of the segment, then midway between a VDD and a VSS via."""
    cells, units = components(def_path)
    name = row["cell"]
    master, x, y = cells[name]
    width = sizes[master]
    site = 0.48
    reach = float(row["clear_distance_um"])
    occupied = []
    for other, (other_master, other_x, other_y) in cells.items():
        if other == name or other_y != y or other_master.startswith("sg13g2_fill"):
            continue
        start = other_x / units
        occupied.append((start, start + sizes.get(other_master, 0.0)))

    def free(centre):
        origin = round((centre - width / 2) / site) * site
        end = origin + width
        inside = CORE_X[0] <= origin and end <= CORE_X[1]
        return origin, inside and all(end + ROW_SLACK_UM <= start or origin >= stop + ROW_SLACK_UM
                                      for start, stop in occupied)

    old = x / units
    near = []
    for via in (float(row["x_from_um"]), float(row["x_to_um"])):
        centre = via - reach
        while centre <= via + reach:
            origin, ok = free(centre)
            if ok:
                near.append(round(origin, 3))
            centre += site
    vias = rail_vias(rows, {round(y / units, 3), round(y / units + 3.78, 3)})
    every = sorted(set().union(*vias.values())) if vias else []
    middles = []
    for index in range(len(every) - 1):
        origin, ok = free((every[index] + every[index + 1]) / 2)
        if ok and abs(origin - old) <= 200.0:
            middles.append(round(origin, 3))
    ranked = sorted(set(near), key=lambda place: abs(place - old))[:PREVIEWS // 2]
    ranked += sorted(set(middles) - set(ranked), key=lambda place: abs(place - old))[:PREVIEWS - len(ranked)]
    return old, ranked


def judge(layout, folder, segment_key, before_level):
    """Checks of a candidate; returns (passed, notes)."""
    notes = []
    passed = True
    env = {"MDET_ODB": layout.file(".odb"), "MDET_SPEF": layout.file(".spef")}
    pool = ThreadPoolExecutor(max_workers=1)
    prediction = pool.submit(predict, layout, os.path.join(folder, "predictor"))
    log = os.path.join(folder, "electrical.log")
    if not run(os.environ["MDET_PNR_RUN"] + " flow/eco/eco.tcl", log,
               dict(env, MDET_SDC="constraints/mdet_flow.sdc", MDET_ECO_CHECK_ONLY="1")):
        passed = False
    notes += lines_of(log, "eco before", "FAIL") or [f"electrical check failed ({log})"]
    processes = []
    for mode in MODES:
        log = os.path.join(folder, f"hold_{mode}.log")
        handle = open(log, "w")
        merged = dict(os.environ, **env, MDET_SDC=f"constraints/mdet_{mode}.sdc")
        processes.append((mode, log, handle, subprocess.Popen(
            shlex.split(os.environ["MDET_PNR_RUN"]) + ["flow/eco/hold_mode.tcl"],
            stdout=handle, stderr=subprocess.STDOUT, env=merged)))
    for mode, log, handle, process in processes:
        status = process.wait()
        handle.close()
        found = lines_of(log, "hold ")
        notes += found
        if status != 0 or not found:
            passed = False
            notes.append(f"hold {mode} failed ({log})")

    log = os.path.join(folder, "clock_report.log")
    run(os.environ["MDET_PNR_RUN"] + " scripts/clock_report.tcl", log,
        dict(env, MDET_SDC="constraints/mdet_func.sdc"))
    skew = insertion = None
    for line in lines_of(log, "clock "):
        notes.append(line)
        words = line.replace(",", " ").split()
        for index, word in enumerate(words[:-1]):
            if word == "skew":
                skew = float(words[index + 1])
            if word == "insertion":
                insertion = float(words[index + 1])
    if skew is None or insertion is None or skew > SKEW_LIMIT or insertion > INSERTION_LIMIT:
        passed = False
        notes.append(f"clock report: skew {skew}, insertion {insertion} against {SKEW_LIMIT} and {INSERTION_LIMIT} ns")

    log = os.path.join(folder, "spare_report.log")
    if not run([os.environ["MDET_PYTHON"], "scripts/spare_report.py", layout.file(".def"),
                os.environ["MDET_SPARE_RECORD"], "flow/config.mk"], log):
        passed = False
        notes += lines_of(log, "FAIL")[:5] or [f"spare report failed ({log})"]
    else:
        notes.append("spare report passed")

    ok, rows, _ = prediction.result()
    pool.shutdown()
    segment = segment_of(rows, segment_key)
    if segment is None:
        passed = False
        notes.append("predictor: segment not found")
    else:
        excess = float(segment["excess_mv"])
        notes.append(f"predictor: segment excess {excess:.3f} mV, "
                     + ("under the margin" if excess <= MARGIN else
                        "under the level, over the margin" if excess <= LEVEL else "over the level"))
        if excess > LEVEL:
            passed = False
    new = [row for row in over(rows, LEVEL) if key_of(row) not in before_level]
    notes.append(f"predictor: {len(over(rows, LEVEL))} segments over the level, {len(flagged(rows))} over the margin, "
                 f"{len(new)} newly over the level")
    if new:
        passed = False
        notes += [f"predictor: newly over the level {describe(row)}" for row in new[:5]]
    return passed, notes


def key_of(row):
    return (row["net"], row["y_um"], row["x_from_um"])


def describe(row):
    return (f"{row['net']} rail at y {row['y_um']} um, x {row['x_from_um']} to {row['x_to_um']} um, "
            f"excess {float(row['excess_mv']):.3f} mV, strongest cell {row['cell']}")


def try_change(layout, script, setting, folder, name):
    """Edit, scratch route, splice, finish and report one candidate layout."""
    os.makedirs(folder, exist_ok=True)
    edited = os.path.join(folder, "edited.def")
    nets = os.path.join(folder, "nets.txt")
    branches = os.path.join(folder, "branches.txt")
    open(branches, "w").close()
    routing = {"MDET_ECO_DIR": folder, "MDET_ECO_BOTTOM_LAYER": "Metal2", "MDET_ECO_TOP_LAYER": "Metal4",
               "MDET_ECO_BRANCH_LAYERS": "Metal2 Metal3 Metal4"}
    steps = [
        ("edit", os.environ["MDET_PNR_RUN"] + " " + script,
         dict(setting, MDET_ECO_DEF=layout.spliced, MDET_ECO_OUT_DEF=edited, MDET_ECO_NETS=nets)),
        ("scratch", os.environ["MDET_PNR_RUN"] + " eco/eco_scratch_route.tcl",
         dict(routing, MDET_ECO_DEF=edited, MDET_ECO_NETS=nets, MDET_ECO_BRANCHES=branches,
              MDET_ECO_ROUTED_DEF=os.path.join(folder, "scratch.def"))),
        ("splice", [os.environ["MDET_PYTHON"], "eco/eco_splice.py", edited, os.path.join(folder, "scratch.def"),
                    nets, branches, os.path.join(folder, "spliced.def")], None),
    ]
    for step, command, env in steps:
        log = os.path.join(folder, f"{step}.log")
        if not run(command, log, env):
            return None, f"{step} failed ({log}): " + "; ".join(lines_of(log, "eco", "[ERROR")[-3:])
    edit_line = "; ".join(lines_of(os.path.join(folder, "edit.log"), "eco "))
    layout_out, note = finish(os.path.join(folder, "spliced.def"), folder, name)
    return layout_out, edit_line + " | " + note


def finish(spliced, folder, name):
    """Antenna check and fill-stage database, then the flow's report stage as variant name."""
    results = os.path.join(os.environ["MDET_RESULTS"], name)
    shutil.rmtree(results, ignore_errors=True)
    os.makedirs(results)
    log = os.path.join(folder, "finish.log")
    if not run(os.environ["MDET_PNR_RUN"] + " eco/eco_finish.tcl", log,
               {"MDET_ECO_DEF": spliced, "MDET_ECO_ODB": os.path.join(results, "6_1_fill.odb"),
                "MDET_ECO_DIR": folder}):
        return None, f"finish failed ({log}): " + "; ".join(lines_of(log, "eco "))
    shutil.copy(os.environ["MDET_BASE_SDC"], os.path.join(results, "6_1_fill.sdc"))
    log = os.path.join(folder, "report.log")
    if not run(os.environ["MDET_FLOW"] + f" FLOW_VARIANT={name} do-6_report", log):
        return None, f"report stage failed ({log})"
    return Layout(os.path.join(results, "6_final"), spliced), "routed, antennas clean, extracted"


def net_loads(def_path, instance, pin):
    """Loads of the net on instance/pin: (instance, pin) pairs."""
    with open(def_path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                entry = line
            else:
                entry += line
            if ";" in line:
                head = entry.split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                if (instance, pin) in pins:
                    return [item for item in pins if item != (instance, pin)]
                entry = ""
    return []


def rail_vias(rows, y_values):
    """Via x positions of each net on the rails at y_values, from the segments' ends."""
    vias = {}
    for row in rows:
        if float(row["y_um"]) in y_values:
            for end in (row["x_from_um"], row["x_to_um"]):
                vias.setdefault(row["net"], set()).add(round(float(end), 2))
    return vias


def split_pairs(row, rows, def_path, sizes):
    """Places for the two halves of a leaf: centres midway between a VDD and a VSS via."""
    cells, units = components(def_path)
    name = row["cell"]
    master, x, y = cells[name]
    match = re.match(r"(sg13g2_buf_)(\d+)$", master)
    if not match or int(match.group(2)) < 2:
        return None, []
    half = f"{match.group(1)}{int(match.group(2)) // 2}"
    width = sizes[half]
    height = 3.78
    loads = net_loads(def_path, name, "X")
    if len(loads) < 2:
        return half, []
    load_x = sorted(cells[inst][1] / units for inst, _ in loads if inst in cells)
    gaps = [(load_x[index + 1] - load_x[index], index) for index in range(len(load_x) - 1)]
    _, cut = max(gaps)
    groups = [load_x[:cut + 1], load_x[cut + 1:]]
    centroids = [sum(group) / len(group) for group in groups]

    row_y = y / units
    vias = rail_vias(rows, {round(row_y, 3), round(row_y + height, 3)})
    every = sorted(set().union(*vias.values())) if vias else []
    middles = [(every[index] + every[index + 1]) / 2 for index in range(len(every) - 1)
               if every[index + 1] - every[index] > width]
    occupied = []
    for other, (other_master, other_x, other_y) in cells.items():
        if other == name or other_y != y or other_master.startswith("sg13g2_fill"):
            continue
        occupied.append((other_x / units, other_x / units + sizes.get(other_master, 0.0)))
    site = 0.48

    def free(centre):
        origin = round((centre - width / 2) / site) * site
        end = origin + width
        inside = CORE_X[0] <= origin and end <= CORE_X[1]
        return origin, inside and all(end + ROW_SLACK_UM <= start or origin >= stop + ROW_SLACK_UM
                                      for start, stop in occupied)

    choices = []
    for centroid in centroids:
        places = []
        for middle in sorted(middles, key=lambda value: abs(value - centroid)):
            origin, ok = free(middle)
            if ok and abs(middle - centroid) <= SPLIT_REACH_UM:
                places.append((origin, middle))
        choices.append(places)
    pairs = []
    for rank in range(CANDIDATES):
        if rank >= len(choices[0]) or rank >= len(choices[1]):
            break
        first, second = choices[0][rank], choices[1][rank]
        if abs(first[1] - second[1]) < 80.0:
            continue
        pairs.append((first[0], second[0]))
    return half, pairs


def settle(candidate, note, folder, row, before, entry, record, step):
    """Judge a routed candidate and record it; the candidate when it passed."""
    notes = [note]
    kept = None
    if candidate is not None:
        passed, judged = judge(candidate, folder, row, before)
        notes += judged
        if passed:
            kept = candidate
            entry["kept"] = "1"
    entry["notes"] = " | ".join(notes)
    record.append(entry)
    say(f"segment repair: try {step}, {entry['remedy']} {row['cell']} ({entry['change']}): "
        f"{'kept' if kept else 'rejected'}: {entry['notes']}")
    return kept


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    work, start, record_path = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    sizes = widths(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    layout = Layout(start, os.environ.get("MDET_START_DEF") or start + ".def")
    record = []
    step = 0
    tried = set()
    while True:
        ok, rows, currents = predict(layout, os.path.join(work, f"predict_{step}"))
        todo = [row for row in over(rows, LEVEL) if key_of(row) not in tried]
        say(f"segment repair: {len(over(rows, LEVEL))} segments over the {LEVEL:g} mV level and "
            f"{len(flagged(rows))} over the {MARGIN:g} mV margin on {layout.stem}")
        if not todo:
            break
        row = todo[0]
        key = key_of(row)
        tried.add(key)
        say(f"segment repair: {describe(row)}")
        before = {key_of(other) for other in over(rows, LEVEL)}
        before_margin = {key_of(other) for other in flagged(rows)}
        kept = None

        # remedy 1: previews of the moves, those under the margin first
        old, places = candidate_places(row, rows, layout.spliced, sizes)
        classed = []
        jobs = []
        for origin in places:
            step += 1
            jobs.append((step, origin, os.path.join(work, f"try_{step}")))
        with ThreadPoolExecutor(max_workers=max(len(jobs), 1)) as pool:
            previews = list(pool.map(lambda job: predict(layout, os.path.join(job[2], "preview"),
                                                         [(row["cell"], job[1])], currents), jobs))
        for (number, origin, folder), (_, preview, _) in zip(jobs, previews):
            segment = segment_of(preview, row)
            excess = float(segment["excess_mv"]) if segment else float("inf")
            new_level = [other for other in over(preview, LEVEL) if key_of(other) not in before]
            new_margin = [other for other in flagged(preview) if key_of(other) not in before_margin]
            if excess <= MARGIN and not new_margin:
                grade = 0
            elif excess <= LEVEL and not new_level:
                grade = 1
            else:
                grade = 2
            note = (f"preview: segment excess {excess:.3f} mV"
                    + "".join(f"; {describe(other)} newly over the level" for other in new_level[:2])
                    + "".join(f"; {describe(other)} newly over the margin" for other in new_margin[:2]
                              if other not in new_level))
            entry = {"segment": "/".join(key), "cell": row["cell"], "remedy": "move",
                     "change": f"x {old:.2f} to {origin:.2f} um", "kept": "0", "notes": note}
            say(f"segment repair: try {number}, move {row['cell']} to x {origin:.2f} um: {note}")
            classed.append((grade, abs(origin - old), number, origin, entry, folder))
        routed = 0
        for grade, _, number, origin, entry, folder in sorted(classed):
            if grade == 2:
                entry["notes"] += " | not routed: the predictor keeps it over the level"
                record.append(entry)
                continue
            if kept or routed >= CANDIDATES:
                entry["notes"] += " | not routed"
                record.append(entry)
                continue
            routed += 1
            candidate, note = try_change(layout, "flow/eco/segment_move.tcl",
                                         {"MDET_ECO_MOVE": f"{row['cell']} {origin:.3f}"}, folder,
                                         f"eco_try{number}")
            kept = settle(candidate, entry["notes"] + " | " + note, folder, row, before, entry, record, number)

        # remedy 2: split into two of half the drive
        if not kept:
            half, pairs = split_pairs(row, rows, layout.spliced, sizes)
            if not pairs:
                say(f"segment repair: no split of {row['cell']} to try")
            for first, second in pairs:
                step += 1
                folder = os.path.join(work, f"try_{step}")
                entry = {"segment": "/".join(key), "cell": row["cell"], "remedy": "split",
                         "change": f"{half} at x {first:.2f} um and {half} {row['cell']}_b at x {second:.2f} um",
                         "kept": "0", "notes": ""}
                candidate, note = try_change(layout, "flow/eco/segment_split.tcl",
                                             {"MDET_ECO_SPLIT": f"{row['cell']} {half} {first:.3f} {second:.3f}"},
                                             folder, f"eco_try{step}")
                kept = settle(candidate, note, folder, row, before, entry, record, step)
                if kept:
                    break
        if kept:
            layout = kept
        else:
            say(f"segment repair: not cleared: {describe(row)}")
    with open(record_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["segment", "cell", "remedy", "change", "kept", "notes"])
        writer.writeheader()
        writer.writerows(record)
    kept_dir = os.path.join(work, "kept")
    os.makedirs(kept_dir, exist_ok=True)
    with open(os.path.join(kept_dir, "layout.txt"), "w") as handle:
        handle.write(f"{layout.stem}\n{layout.spliced}\n")
    remaining = over(rows, LEVEL)
    say(f"segment repair: {sum(entry['kept'] == '1' for entry in record)} changes kept, "
        f"{len(remaining)} segments over the level and {len(flagged(rows))} over the margin remain")
    for row in remaining:
        say(f"segment repair: not cleared: {describe(row)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
