#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["design.json", "rtl", "tb", "model", "tests/__init__.py", "tests/test_model.py"]
VECTORS = ["edit_hdr_in.hex", "edit_desc_in.hex", "edit_prof.hex", "edit_copy.hex",
           "edit_hdr_out.hex", "edit_desc_out.hex"]

parser = argparse.ArgumentParser(description="copy the released sources, apply the ECO's patches "
                                             "and regenerate the copy's edit vectors")
parser.add_argument("--out", required=True, help="folder of the patched copy, under build/")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, in order")
args = parser.parse_args()
out = pathlib.Path(args.out)


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


# Copy the released sources
for source in SOURCES + ["tests/cases"]:
    target = out / source
    if target.is_symlink() or target.is_file():
        target.unlink()
    elif target.is_dir():
        shutil.rmtree(target)
for source in SOURCES:
    path = pathlib.Path(source)
    if not path.exists():
        fail(f"{source} is missing")
    target = out / source
    target.parent.mkdir(parents=True, exist_ok=True)
    if path.is_dir():
        shutil.copytree(path, target)
    else:
        shutil.copy2(path, target)
print(f"eco: copied {' '.join(SOURCES)} to {out}")

# Apply each patch exactly: no fuzz, no offset, nothing reversed or left over
for patch in args.patches:
    if not pathlib.Path(patch).is_file():
        fail(f"{patch} is missing")
    run = subprocess.run(["patch", "-p1", "-F0", "-N", "--no-backup-if-mismatch", "-d", str(out),
                          "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    log = run.stdout + run.stderr
    for line in log.splitlines():
        print(f"eco: {patch}: {line}")
    inexact = [word for word in ("offset", "fuzz", "FAILED", "Reversed", "malformed", "Only garbage")
               if word in log]
    if run.returncode != 0 or inexact:
        fail(f"{patch} does not apply exactly ({', '.join(inexact) or 'exit ' + str(run.returncode)})")
    print(f"eco: applied {patch}")

# Regenerate the edit vectors in the copy with the copy's generator. The released vectors in
# tests/cases stay as they are, because the release's bench and lock read them.
cases = out / "tests" / "cases"
cases.mkdir(parents=True)
run = subprocess.run([sys.executable, str(out / "model" / "gen_edit_vectors.py"), "--out", str(cases)],
                     capture_output=True, text=True)
for line in (run.stdout + run.stderr).splitlines():
    print(f"eco: vectors: {line}")
if run.returncode != 0:
    fail(f"the copy's vector generator stopped with exit {run.returncode}")
changed = []
for name in VECTORS:
    released = pathlib.Path("tests/cases") / name
    copied = cases / name
    if not released.is_file() or not copied.is_file():
        fail(f"{name} is missing from tests/cases or from {cases}")
    old_lines = released.read_text().splitlines()
    new_lines = copied.read_text().splitlines()
    if len(old_lines) != len(new_lines):
        fail(f"{name} has {len(new_lines)} lines in the copy against {len(old_lines)} released")
    lines = [index for index, (old, new) in enumerate(zip(old_lines, new_lines)) if old != new]
    changed.append(f"{name} {len(lines)}")
print(f"eco: vector lines that differ from the released ones: {', '.join(changed)}")

# Point the copy's design file at the copy, its bench data at the copy's vectors
design_path = out / "design.json"
design = json.loads(design_path.read_text())
root = out.as_posix()
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{root}/{name}" for name in design["bench"]["inc"]]
design["bench"]["data"] = [f"{root}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{root}/{design['model']}"
for name in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
    if not pathlib.Path(name).is_file():
        fail(f"{name} is missing from the copy")
design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: wrote {design_path}")
