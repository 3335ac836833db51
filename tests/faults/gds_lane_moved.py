import os
import shutil
import subprocess
import sys

name = "gds_lane_moved"
python = os.environ.get("PYTHON_EXE", "python3")

# one band period, so the move keeps the M6 bands aligned and only the assembly check sees it
SHIFT_UM = 8.64


def damage(source, damaged):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    lanes = [inst for inst in top.each_inst() if inst.cell.name == "zsic_lane"]
    if not lanes:
        print("fault %s: no zsic_lane reference in %s" % (name, source))
        sys.exit(1)
    lane = max(lanes, key=lambda inst: (inst.dcplx_trans.disp.x, -inst.dcplx_trans.disp.y))
    before = lane.dcplx_trans.disp
    lane.dcplx_trans = db.DCplxTrans(db.DVector(SHIFT_UM, 0)) * lane.dcplx_trans
    layout.write(damaged)
    print("fault %s: zsic_lane reference at %.3f, %.3f moved %.2f um east" % (name, before.x, before.y, SHIFT_UM))


# the layout is damaged in KLayout's own Python, which lacks odb
if len(sys.argv) == 4 and sys.argv[1] == "damage":
    damage(sys.argv[2], sys.argv[3])
    sys.exit(0)

from plant import FAULTS, ROOT

check = os.path.join(ROOT, "scripts", "check_gds_assembly.py")
source = os.path.abspath(os.environ.get("FAULT_GDS_zsic", os.path.join(ROOT, "build", "zsic", "final.gds")))
def_file = os.path.join(os.path.dirname(source), "final.def")
for path in (source, def_file):
    if not os.path.exists(path):
        print("fault %s: no %s to damage" % (name, path))
        sys.exit(1)
folder = os.path.join(FAULTS, name)
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
damaged = os.path.join(folder, "final.gds")
if subprocess.call([python, os.path.abspath(__file__), "damage", source, damaged]) != 0:
    print("fault %s: the damage did not apply" % name)
    sys.exit(1)


def verdict(lines, item):
    for line in lines:
        for status in ("pass", "FAIL"):
            if line.startswith("%s %s:" % (status, item)):
                return status
    return "missing"


clean = subprocess.run([python, check, "--gds", source, "--def", def_file], capture_output=True, text=True)
result = subprocess.run([python, check, "--gds", damaged, "--def", def_file], capture_output=True, text=True)
with open(os.path.join(folder, "check.log"), "w") as log:
    log.write(result.stdout + result.stderr)
lines = result.stdout.splitlines()
start = next((i for i, line in enumerate(lines) if line.startswith("FAIL partitions:")), None)
if start is not None:
    print(lines[start])
    for line in lines[start + 1:]:
        if not line.startswith("    "):
            break
        print(line)
before = verdict(clean.stdout.splitlines(), "partitions")
after = verdict(lines, "partitions")
print("fault %s: %s on the clean layout, %s on the damaged one, exit %d" % (name, before, after, result.returncode))
if after != "FAIL" or result.returncode == 0:
    print("fault %s: NOT CAUGHT" % name)
    sys.exit(1)
if before != "pass":
    print("fault %s: the clean layout already fails partitions, so this shows less" % name)
    sys.exit(2)
print("fault %s: caught" % name)
