"""Copy the head's sources into TARGET and apply a release patch to the copy: python3 eco/patched_source.py PATCH TARGET"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "model", "tests", "doc", "design.json"]
CASES = '"tests/cases/"'


def main(patch, target):
    target = Path(target)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in SOURCES:
        if Path(name).is_dir():
            shutil.copytree(name, target / name)
        else:
            shutil.copy2(name, target / name)

    result = subprocess.run(["patch", "-p1", "-s", "-N", "-d", str(target), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    rejected = list(target.rglob("*.rej")) + list(target.rglob("*.orig"))
    if result.returncode != 0 or rejected:
        sys.exit(f"{patch} does not apply: {result.stdout}{result.stderr}{[str(path) for path in rejected]}")

    # Sign-off runs from the repository root, so every path of the copy's
    # design.json and the bench's case folder are given from there.
    design_path = target / "design.json"
    design = json.loads(design_path.read_text())
    prefix = target.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = prefix + design[key]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    bench_path = target / "tb" / "ussela_pnt_tb.sv"
    text = bench_path.read_text()
    if text.count(CASES) != 1:
        sys.exit(f"{bench_path} names the case folder {text.count(CASES)} times, not once")
    bench_path.write_text(text.replace(CASES, f'"{prefix}tests/cases/"'))
    print(f"{target}: head sources with {patch} applied")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
