#!/usr/bin/env python3
"""Prints the RTL files of one module's hierarchy, the package first.

Each module is in rtl/<name>.sv, so the files follow from the instantiations. A module that names
an instance of an mlsd_ module without a file of that name stops the script.
"""
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(mlsd_\w+)\s+(?:#\s*\(|u_\w+|g_\w+)", re.MULTILINE)


def main():
    root = Path(__file__).resolve().parents[2] / "rtl"
    top = sys.argv[1]
    seen = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        path = root / f"{name}.sv"
        if not path.is_file():
            sys.exit(f"hierarchy: no file for module {name}")
        seen.append(name)
        text = re.sub(r"//[^\n]*", "", path.read_text())
        pending.extend(m for m in INSTANCE.findall(text) if m != "mlsd_pkg")
    files = ["rtl/mlsd_pkg.sv"] + sorted(f"rtl/{name}.sv" for name in seen)
    print(" ".join(files))


if __name__ == "__main__":
    main()
