#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["design.json", "rtl", "tb", "model", "tests/__init__.py", "tests/test_model.py"]

parser = argparse.ArgumentParser(description="copy the released sources and apply the ECO's patches")
parser.add_argument("--out", required=True, help="folder of the patched copy, under build/")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, in order")
args = parser.parse_args()
out = pathlib.Path(args.out)


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


# Copy the released sources
for source in SOURCES:
    target = out / source
    if target.is_dir():
        shutil.rmtree(target)
    elif target.exists():
        target.unlink()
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

# Link the model tests to the released vectors, so that both releases read the same files
vectors = out / "tests" / "cases"
if vectors.is_symlink() or vectors.exists():
    vectors.unlink()
vectors.symlink_to(pathlib.Path("tests/cases").resolve())
print(f"eco: linked {vectors} to the released vectors")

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

# Point the copy's design file at the copy, with the bench data left on the released vectors
design_path = out / "design.json"
design = json.loads(design_path.read_text())
root = out.as_posix()
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{root}/{name}" for name in design["bench"]["inc"]]
design["model"] = f"{root}/{design['model']}"
for name in design["bench"]["data"]:
    if not pathlib.Path(name).is_file():
        fail(f"bench data {name} is missing")
for name in design["files"] + design["bench"]["files"]:
    if not pathlib.Path(name).is_file():
        fail(f"{name} is missing from the copy")
design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: wrote {design_path}")
