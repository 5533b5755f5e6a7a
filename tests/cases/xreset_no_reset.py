#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# Copies the RTL into the folder given and takes the reset off the source
# buffer's word count, which src_ready follows. Prints the copied file list.
project = Path(__file__).resolve().parent.parent.parent
target = Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)

reset_line = "      count <= 5'd0;\n"
held_line = "      count <= count_next;\n"

copies = []
for name in json.loads((project / "design.json").read_text())["files"]:
    text = (project / name).read_text()
    if Path(name).name == "dps_src_buffer.sv":
        if text.count(reset_line) != 1:
            sys.exit(f"{name}: expected exactly one '{reset_line.strip()}'")
        text = text.replace(reset_line, held_line)
    copy = target / Path(name).name
    copy.write_text(text)
    copies.append(str(copy))

print(" ".join(copies))
