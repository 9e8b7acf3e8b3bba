#!/usr/bin/env python3
"""Writes the revision 2 copy: the sources with eco/rev2/*.patch applied."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "model", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rev2")
    parser.add_argument("--patches", default="eco/rev2")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in SOURCES:
        if Path(name).is_dir():
            shutil.copytree(name, source / name, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        else:
            (source / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(name, source / name)

    patches = sorted(Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"rev2 copy: no patch in {args.patches}")
    for patch in patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "-s", "-N", "--no-backup-if-mismatch", "-d", str(source)],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"rev2 copy: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")
    leftovers = [str(path) for path in source.rglob("*") if path.suffix in (".rej", ".orig")]
    if leftovers:
        sys.exit("rev2 copy: patch left " + " ".join(leftovers))

    # paths count from the project's root, so the copy's design names its files under it
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix() + "/"

    def moved(path):
        return path if path.startswith(("/", "doc/")) else prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [" ".join("+scenario=" + moved(word[len("+scenario="):]) if word.startswith("+scenario=") else word
                                  for word in entry.split()) for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out / 'design.json'}")


if __name__ == "__main__":
    main()
