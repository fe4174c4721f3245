#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# source_paths.py : point the patched copy's file lists at the copy
# ----------------------------------------------------------------------------
# The copy is built in one folder and read from another, so its paths name
# the folder given last. They stay relative to the project root.

import json
import sys
from pathlib import Path

built = Path(sys.argv[1])
final = sys.argv[2].rstrip("/")

# File list for synthesis
lines = []
for line in (built / "rtl" / "files.f").read_text().splitlines():
    text = line.split("#")[0].split("//")[0].strip()
    if text and not text.startswith(("-", "+")) and text.startswith("rtl/"):
        line = line.replace(text, f"{final}/{text}")
    lines.append(line)
(built / "rtl" / "files.f").write_text("\n".join(lines) + "\n")

# design.json of the patched design: its own sources, bench and model
design = json.loads(Path("design.json").read_text())
runs = json.loads(Path("eco/bench_runs.json").read_text())


def moved(path):
    for folder in ("rtl", "tb", "model"):
        if path == folder or path.startswith(folder + "/"):
            return f"{final}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + runs["added"]
design["model"] = moved(design["model"])
(built / "design.json").write_text(json.dumps(design, indent=2) + "\n")
