# Usage, from the repository root: openroad -python -exit -no_init scripts/check_layout.py [options] DATABASE

import argparse
import os
import re
import subprocess
import sys

import odb

CHECKS = ("slvt", "utilization", "slices", "clock")

SLICES = 32
WINDOW_POSITIONS = 64
LANES = 8
SLICE_REGISTERS = SLICES * (WINDOW_POSITIONS + LANES)

# Slice registers
# The patterns are those of flow/slices.py, which cannot be imported because it runs a
# placement on import.
WINDOW_NAME = re.compile(r"(?:^|[./])u_window\w*[./]window_q\[(\d+)\](?:\[(\d+)\])?")
LANE_NAME = re.compile(r"(?:^|[./])u_window\w*[./]gen_lane\[(\d+)\][./]u_gather[./]activation_q\[(\d+)\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Vt flavours
# ASAP7 masters end in _ASAP7_75t_SL (SLVT), _L (LVT) or _R (RVT). The share counts the
# logic cells, ties included, and leaves out taps, fill, decap, end caps and macros,
# which have no logic function.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")

results = []


def report(name, passed, value, limit, details=()):
    results.append((name, passed))
    print(f"check_layout: {name} {'PASS' if passed else 'FAIL'} {value} ({limit})")
    for line in details:
        print(f"  {line}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def square_microns(block, width, height):
    return microns(block, width) * microns(block, height)


def check_slvt(block, limit):
    counts = {flavour: 0 for flavour in FLAVOUR_NAMES}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in LOGIC_TYPES:
            continue
        flavour = FLAVOUR.search(master.getName())
        if flavour is None:
            unknown.append(f"{inst.getName()} ({master.getName()})")
            continue
        counts[flavour.group(1)] += 1
    cells = sum(counts.values()) + len(unknown)
    if cells == 0:
        report("slvt_share", False, "no logic cells found", f"at most {limit:g}%")
        return
    share = 100.0 * counts["SL"] / cells
    mix = ", ".join(f"{FLAVOUR_NAMES[flavour]} {count}" for flavour, count in counts.items())
    value = f"{share:.1f}% ({counts['SL']} of {cells} cells; {mix})"
    if unknown:
        report("slvt_share", False, value, f"at most {limit:g}%",
               [f"{len(unknown)} cells of no known Vt flavour, for example {unknown[:5]}"])
        return
    report("slvt_share", share <= limit, value, f"at most {limit:g}%")


def check_utilization(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = square_microns(block, core.dx(), core.dy())
    die_area = square_microns(block, die.dx(), die.dy())

    # Cells, taps and macros over the core, without fill and decap
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            group = "macros"
        elif kind == "CORE_WELLTAP":
            group = "taps"
        elif kind in LOGIC_TYPES:
            group = "cells"
        else:
            continue
        areas[group] += square_microns(block, master.getWidth(), master.getHeight())

    if core_area <= 0 or areas["cells"] <= 0:
        report("utilization", False, f"not measurable (core {core_area:.1f} um2, cells {areas['cells']:.1f} um2)",
               "report only")
    else:
        total = sum(areas.values())
        report(
            "utilization", True,
            f"{100.0 * total / core_area:.1f}% ({areas['cells']:.1f} um2 cells, {areas['taps']:.1f} um2 taps,"
            f" {areas['macros']:.1f} um2 macros over {core_area:.1f} um2 core)",
            "report only, 47% at the floorplan",
        )

    if die_area <= 0:
        report("outline", False, "no die area", "report only")
    else:
        report(
            "outline", True,
            f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, {die_area:.1f} um2,"
            f" aspect {die.dx() / die.dy():.3f}",
            "report only",
        )


def read_slice_map(path):
    """Returns {slice: (x_low, y_low, x_high, y_high)} in um from the core centre."""
    slices = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            if not line.strip():
                continue
            fields = dict(zip(header, line.split()))
            slices[int(fields["slice"])] = tuple(float(fields[key]) for key in ("x_low", "y_low", "x_high", "y_high"))
    if sorted(slices) != list(range(SLICES)):
        raise ValueError(f"{path} lists slices {sorted(slices)}, not 0 to {SLICES - 1}")
    return slices


def register_key(name):
    """The (slice, 'window' or 'lane', index) of a slice register name, or None."""
    window = WINDOW_NAME.search(name)
    if window:
        if window.group(2) is None:
            position, bit = divmod(int(window.group(1)), SLICES)
        else:
            position, bit = int(window.group(1)), int(window.group(2))
        return (bit, "window", position)
    lane = LANE_NAME.search(name)
    if lane:
        return (int(lane.group(2)), "lane", int(lane.group(1)))
    return None


def key_name(key):
    bit, kind, index = key
    return f"slice {bit} window position {index}" if kind == "window" else f"slice {bit} lane {index}"


def check_slices(block, map_path):
    limit = f"exactly {SLICE_REGISTERS}, each inside its slice"
    try:
        slices = read_slice_map(map_path)
    except (OSError, KeyError, ValueError) as error:
        report("slice_containment", False, f"slice map not read: {error}", limit)
        return

    expected = {
        (bit, kind, index)
        for bit in range(SLICES)
        for kind, count in (("window", WINDOW_POSITIONS), ("lane", LANES))
        for index in range(count)
    }
    found = {}
    stray = []
    for inst in block.getInsts():
        if not SEQUENTIAL.match(inst.getMaster().getName()):
            continue
        name = inst.getName().replace("\\", "")
        key = register_key(name)
        if key is None:
            continue
        if key not in expected or key in found:
            stray.append(f"{name}: no slice register of its own")
            continue
        found[key] = (name, inst)

    # Strips count from the core centre, as the slice script places them.
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) // 2
    centre_y = (core.yMin() + core.yMax()) // 2
    dbu = block.getDbUnitsPerMicron()
    outside = []
    for key, (name, inst) in sorted(found.items()):
        x_low, y_low, x_high, y_high = slices[key[0]]
        box = inst.getBBox()
        inside = (
            box.xMin() >= centre_x + round(x_low * dbu)
            and box.xMax() <= centre_x + round(x_high * dbu)
            and box.yMin() >= centre_y + round(y_low * dbu)
            and box.yMax() <= centre_y + round(y_high * dbu)
        )
        if not inside:
            outside.append(
                f"{name}: outside slice {key[0]}, at ({microns(block, box.xMin() - centre_x):+.3f},"
                f" {microns(block, box.yMin() - centre_y):+.3f}) to ({microns(block, box.xMax() - centre_x):+.3f},"
                f" {microns(block, box.yMax() - centre_y):+.3f}) um from the core centre"
            )
    missing = [f"{key_name(key)}: missing" for key in sorted(expected - set(found))]

    details = missing + stray + outside
    value = f"{len(found)} found, {len(missing)} missing, {len(outside)} outside, {len(stray)} unexpected"
    report("slice_containment", not details and len(found) == SLICE_REGISTERS, value, limit, details)


def check_clock(database, corners, sdc, spef, parasitics, output):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    if not corners:
        report("clock", False, "no corner given", "report only")
    for corner in corners:
        name = f"clock_{corner}"
        log = os.path.join(output, f"clock_{corner}.log")
        settings = dict(
            os.environ,
            IN_DB=database,
            SDC_FILE=sdc,
            CORNERS=corner,
            CLOCK_REPORT=os.path.join(output, f"clock_{corner}.txt"),
            PARASITICS=parasitics,
            SPEF_FILE=spef or "",
        )
        settings.setdefault("THREADS", "4")
        if "FLOW_HOME" not in settings:
            report(name, False, "FLOW_HOME is not set", "report only")
            continue
        if not os.path.isfile(sdc):
            report(name, False, f"{sdc} is missing", "report only")
            continue
        command = ["openroad", "-exit", "-no_init", "-threads", settings["THREADS"], script]
        try:
            with open(log, "w") as log_file:
                status = subprocess.run(command, env=settings, stdout=log_file, stderr=subprocess.STDOUT,
                                        timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            report(name, False, f"clock report did not run: {error}", "report only")
            continue
        with open(log) as log_file:
            lines = [line for line in log_file if line.startswith("clock_report: corner")]
        figures = re.match(
            r"clock_report: corner (\S+) registers (\d+) insertion_min (\S+) insertion_max (\S+) skew (\S+) ps, (.*)",
            lines[-1] if lines else "",
        )
        if status != 0 or figures is None:
            report(name, False, f"no figures (exit {status}), see {log}", "report only")
            continue
        _, registers, earliest, latest, skew, source = figures.groups()
        report(name, True,
               f"insertion {earliest} to {latest} ps, skew {skew} ps over {registers} register clock pins, {source}",
               "report only")


def main():
    parser = argparse.ArgumentParser(prog="check_layout")
    parser.add_argument("database", help="placed or routed database, such as build/dabih_spe/6_final.odb")
    parser.add_argument("--slice-map", default="flow/slice_map.tsv")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--checks", default=",".join(CHECKS), help=f"some of {','.join(CHECKS)}")
    parser.add_argument("--corners", default="SS FF", help="corners of the clock report")
    parser.add_argument("--sdc", default="constraints/dabih_spe.flow.sdc")
    parser.add_argument("--spef", help="parasitics for the clock report, else they are estimated")
    parser.add_argument("--parasitics", default="auto", choices=("auto", "placement", "global_routing"),
                        help="estimate without a SPEF: auto takes the routing guides where the database has them")
    parser.add_argument("--output", default="build/check_layout", help="folder of the clock reports and logs")
    arguments = parser.parse_args(sys.argv[1:])

    checks = [check for check in arguments.checks.split(",") if check]
    unknown = sorted(set(checks) - set(CHECKS))
    if unknown or not checks:
        parser.error(f"--checks takes some of {','.join(CHECKS)}")
    database = arguments.database
    corners = arguments.corners.split()

    # A database that cannot be read fails every check.
    # OpenROAD aborts on a damaged database, so that case ends with the tool's own exit status.
    block = None
    if os.path.isfile(database) and os.path.getsize(database) > 0:
        print(f"check_layout: reading {database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        chip = db.getChip()
        block = chip.getBlock() if chip is not None else None
    if block is None:
        limits = {
            "slvt": [("slvt_share", f"at most {arguments.slvt_limit:g}%")],
            "utilization": [("utilization", "report only"), ("outline", "report only")],
            "slices": [("slice_containment", f"exactly {SLICE_REGISTERS}, each inside its slice")],
            "clock": [(f"clock_{corner}", "report only") for corner in corners] or [("clock", "report only")],
        }
        for check in checks:
            for name, limit in limits[check]:
                report(name, False, f"{database} not read", limit)
    else:
        if "slvt" in checks:
            check_slvt(block, arguments.slvt_limit)
        if "utilization" in checks:
            check_utilization(block)
        if "slices" in checks:
            check_slices(block, arguments.slice_map)
        if "clock" in checks:
            os.makedirs(arguments.output, exist_ok=True)
            check_clock(database, corners, arguments.sdc, arguments.spef, arguments.parasitics, arguments.output)

    failed = [name for name, passed in results if not passed]
    left_out = [check for check in CHECKS if check not in checks]
    scope = f", not run: {','.join(left_out)}" if left_out else ""
    if failed:
        print(f"check_layout: FAIL, {len(failed)} of {len(results)} failed: {' '.join(failed)}{scope}")
        sys.exit(1)
    print(f"check_layout: PASS, all {len(results)} passed{scope}")


main()
