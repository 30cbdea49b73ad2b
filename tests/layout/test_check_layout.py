"""scripts/check_layout.py against damaged copies of a routed database."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DATABASE = Path(os.environ.get("LAYOUT_DB", ROOT / "build/dabih_spe/6_final.odb"))
WORK = ROOT / "build/check_layout/tests"
QUICK = ["--checks", "slvt,utilization,slices"]

# Edits of a database copy, run in OpenROAD's Python
EDIT = """
import re
import sys

import odb

source, target, edit = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def register(name):
    for inst in block.getInsts():
        if inst.getName().replace("\\\\", "") == name:
            return inst
    sys.exit(f"{name} not found")

if edit == "move":
    # Window position 5 of slice 3, moved one strip south into slice 4
    inst = register("u_window_regfile.window_q[163]_reg")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y - round(2.7 * dbu))
elif edit == "rename":
    register("u_window_regfile.gen_lane[2].u_gather.activation_q[17]_reg").rename("spare_register_reg")
elif edit == "slvt":
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().getType() == "CORE" and name.endswith("_ASAP7_75t_R") and swapped < 10000:
            master = db.findMaster(re.sub("_R$", "_SL", name))
            if master is not None and inst.swapMaster(master):
                swapped += 1
    print(f"swapped {swapped} cells to SLVT")
elif edit == "core":
    block.setCoreArea(odb.Rect(0, 0, 0, 0))
odb.write_db(db, target)
"""


def openroad_python(script, *arguments):
    return subprocess.run(
        ["openroad", "-python", "-exit", "-no_init", str(script), *map(str, arguments)],
        cwd=ROOT, capture_output=True, text=True, timeout=1800,
    )


def check_layout(database, *options):
    """Exit status, {check: PASS or FAIL} and the output of one run."""
    run = openroad_python(ROOT / "scripts/check_layout.py", *options, database)
    verdicts = dict(re.findall(r"^check_layout: (\w+) (PASS|FAIL) ", run.stdout, re.MULTILINE))
    return run.returncode, verdicts, run.stdout


@pytest.fixture(scope="module")
def damaged():
    """Makes a damaged copy of the database for an edit, once each."""
    assert DATABASE.is_file(), f"{DATABASE} is missing; set LAYOUT_DB to a placed or routed database"
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / "edit_database.py"
    script.write_text(EDIT)

    def make(edit):
        target = WORK / f"{edit}.odb"
        run = openroad_python(script, DATABASE, target, edit)
        assert run.returncode == 0 and target.is_file(), run.stdout + run.stderr
        return target

    return make


def test_intact_database_passes():
    status, verdicts, output = check_layout(DATABASE, *QUICK)
    assert status == 0, output
    assert verdicts == {"slvt_share": "PASS", "utilization": "PASS", "outline": "PASS", "slice_containment": "PASS"}


def test_register_moved_out_of_its_slice(damaged):
    status, verdicts, output = check_layout(damaged("move"), *QUICK)
    assert status != 0
    assert verdicts["slice_containment"] == "FAIL"
    assert verdicts["slvt_share"] == "PASS"
    assert "1 outside" in output
    assert "u_window_regfile.window_q[163]_reg: outside slice 3" in output


def test_register_missing(damaged):
    status, verdicts, output = check_layout(damaged("rename"), *QUICK)
    assert status != 0
    assert verdicts["slice_containment"] == "FAIL"
    assert "2303 found, 1 missing" in output
    assert "slice 17 lane 2: missing" in output


def test_slvt_swaps_over_limit(damaged):
    status, verdicts, output = check_layout(damaged("slvt"), *QUICK)
    assert status != 0
    assert verdicts["slvt_share"] == "FAIL"
    assert verdicts["slice_containment"] == "PASS"


def test_slvt_limit_below_share():
    status, verdicts, _ = check_layout(DATABASE, "--checks", "slvt", "--slvt-limit", "10")
    assert status != 0
    assert verdicts == {"slvt_share": "FAIL"}


def test_no_core_area(damaged):
    status, verdicts, _ = check_layout(damaged("core"), "--checks", "utilization")
    assert status != 0
    assert verdicts == {"utilization": "FAIL", "outline": "PASS"}


def test_missing_database_fails_every_check():
    status, verdicts, _ = check_layout(WORK / "absent.odb", "--corners", "SS")
    assert status != 0
    assert set(verdicts) == {"slvt_share", "utilization", "outline", "slice_containment", "clock_SS"}
    assert set(verdicts.values()) == {"FAIL"}


def test_damaged_database_file():
    WORK.mkdir(parents=True, exist_ok=True)
    truncated = WORK / "truncated.odb"
    with open(DATABASE, "rb") as source:
        truncated.write_bytes(source.read(1 << 20))
    status, verdicts, _ = check_layout(truncated, *QUICK)
    assert status != 0
    assert "PASS" not in verdicts.values()


def test_clock_unknown_corner():
    status, verdicts, _ = check_layout(DATABASE, "--checks", "clock", "--corners", "XX",
                                       "--output", WORK / "clock_unknown")
    assert status != 0
    assert verdicts == {"clock_XX": "FAIL"}


def test_clock_missing_spef():
    status, verdicts, _ = check_layout(DATABASE, "--checks", "clock", "--corners", "FF",
                                       "--spef", WORK / "absent.spef", "--output", WORK / "clock_spef")
    assert status != 0
    assert verdicts == {"clock_FF": "FAIL"}


def test_clock_report():
    status, verdicts, output = check_layout(DATABASE, "--checks", "clock", "--corners", "FF",
                                            "--parasitics", "placement", "--output", WORK / "clock_placement")
    assert status == 0, output
    assert verdicts == {"clock_FF": "PASS"}
    assert re.search(r"skew \d+\.\d ps over \d+ register clock pins, estimated from placement", output)
