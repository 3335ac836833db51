import os
import re
import shutil
import subprocess
import sys

from plant import FAULTS, ROOT

name = "handoff_pin_flipped"
source = os.path.abspath(os.environ.get("FAULT_SOURCE_handoff", os.path.join(ROOT, "build", "handoff")))
check = os.path.join(ROOT, "scripts", "check_handoff.py")
python = os.environ.get("PYTHON_EXE", "python3")
damaged_view = os.path.join("lib", "zsic_fast.lib")
if not os.path.isfile(os.path.join(source, damaged_view)):
    print("fault %s: no hand-off views in %s to damage, run make handoff first" % (name, source))
    sys.exit(1)

# links to the delivered views, so that the GDS and parasitics are not copied
folder = os.path.join(FAULTS, name)
views = os.path.join(folder, "handoff")
shutil.rmtree(folder, ignore_errors=True)
for directory, _, files in os.walk(source):
    target = os.path.join(views, os.path.relpath(directory, source))
    os.makedirs(target)
    for file in files:
        os.symlink(os.path.join(directory, file), os.path.join(target, file))

# cl_valid turned into an input in the top's FF view only
damaged = os.path.join(views, damaged_view)
text = open(os.path.join(source, damaged_view)).read()
text, count = re.subn(r'(pin\("cl_valid"\)\s*\{\s*direction\s*:\s*)output;', r"\1input;", text)
if count != 1:
    print("fault %s: the damage did not apply" % name)
    sys.exit(1)
os.remove(damaged)
with open(damaged, "w") as handle:
    handle.write(text)
print("fault %s: cl_valid made an input in %s" % (name, damaged))

clean = subprocess.run([python, check, source], capture_output=True, text=True)
result = subprocess.run([python, check, views], capture_output=True, text=True)
with open(os.path.join(folder, "check.log"), "w") as log:
    log.write(result.stdout + result.stderr)
failing = False
for line in result.stdout.splitlines():
    if not line.startswith("    "):
        failing = not line.startswith("pass")
    if failing:
        print(line)
print("fault %s: exit %d on the delivered views, %d on the damaged ones" % (name, clean.returncode, result.returncode))
if result.returncode == 0 or "FAIL ports zsic:" not in result.stdout:
    print("fault %s: NOT CAUGHT" % name)
    sys.exit(1)
if clean.returncode != 0:
    print("fault %s: the delivered views fail too, so this shows less" % name)
    sys.exit(2)
print("fault %s: caught" % name)
