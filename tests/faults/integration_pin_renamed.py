import os
import shutil
import subprocess
import sys

from plant import FAULTS, ROOT

name = "integration_pin_renamed"
runner = os.path.join(ROOT, "scripts", "integration_test.py")
python = os.environ.get("PYTHON_EXE", "python3")
handoff = os.path.abspath(os.environ.get("FAULT_HANDOFF", os.path.join(ROOT, "build", "handoff")))
if not os.path.isdir(handoff):
    print("fault %s: no handoff folder %s to damage" % (name, handoff))
    sys.exit(1)
folder = os.path.join(FAULTS, name)
shutil.rmtree(folder, ignore_errors=True)
damaged_views = os.path.join(folder, "handoff")
for view in ("lef", "lib", "netlist"):
    os.makedirs(os.path.join(damaged_views, view))
os.symlink(os.path.join(handoff, "lib", "zsic_slow.lib"), os.path.join(damaged_views, "lib", "zsic_slow.lib"))
os.symlink(os.path.join(handoff, "netlist", "zsic.v"), os.path.join(damaged_views, "netlist", "zsic.v"))

# rx_valid renamed in the block's LEF only
text = open(os.path.join(handoff, "lef", "zsic.lef")).read()
lines = text.splitlines(keepends=True)
renamed = 0
for index, line in enumerate(lines):
    if line.strip() in ("PIN rx_valid", "END rx_valid"):
        lines[index] = line.replace("rx_valid", "rx_vld")
        renamed += 1
if renamed != 2:
    print("fault %s: the damage did not apply" % name)
    sys.exit(1)
with open(os.path.join(damaged_views, "lef", "zsic.lef"), "w") as handle:
    handle.write("".join(lines))
print("fault %s: pin rx_valid renamed rx_vld in %s" % (name, os.path.join(damaged_views, "lef", "zsic.lef")))

clean = subprocess.run([python, runner, handoff, "--views-only"], capture_output=True, text=True)
result = subprocess.run([python, runner, damaged_views, "--output", os.path.join(folder, "run")],
                        capture_output=True, text=True)
with open(os.path.join(folder, "check.log"), "w") as log:
    log.write(result.stdout + result.stderr)
print(result.stdout.strip())
print("fault %s: exit %d on the delivered views, %d on the damaged ones" % (name, clean.returncode, result.returncode))
if result.returncode == 0 or "pin rx_valid, named by the parent netlist, is missing from the LEF view" not in result.stdout:
    print("fault %s: NOT CAUGHT" % name)
    sys.exit(1)
if clean.returncode != 0:
    print("fault %s: the delivered views fail too, so this shows less" % name)
    sys.exit(2)
print("fault %s: caught" % name)
