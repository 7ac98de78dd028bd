#!/usr/bin/env python3
# ============================================================================
# xprop_mutant.py   RTL copy with one register reset removed
# ============================================================================

import argparse
import pathlib
import re
import sys


def drop_reset(text, register):
    """Deletes the register's assignment from the first asynchronous reset
    branch that holds it."""
    for branch in re.finditer(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin(.*?)\bend\b", text, re.S):
        line = re.search(r"^[ \t]*" + re.escape(register) + r"\s*<=[^;]*;[ \t]*\n", branch.group(1), re.M)
        if line:
            start = branch.start(1) + line.start()
            return text[:start] + text[branch.start(1) + line.end():]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="source that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    target = pathlib.Path(arguments.file)
    if str(target) not in arguments.sources:
        sys.exit(f"{target} is not among the sources")

    text = drop_reset(target.read_text(), arguments.register)
    if text is None:
        sys.exit(f"no reset of {arguments.register} found in {target}")
    copy = (out / target.name).resolve()
    copy.write_text(text)
    with open(out / "files.f", "w") as handle:
        for source in arguments.sources:
            handle.write(f"{copy if source == str(target) else pathlib.Path(source).resolve()}\n")
    print(f"{target}: reset of {arguments.register} removed in {copy}")


if __name__ == "__main__":
    main()
