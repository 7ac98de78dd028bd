#!/usr/bin/env python3
# ============================================================================
# stamp.py   content hash of a stage's inputs
# ============================================================================

import hashlib
import pathlib
import sys


def digest(paths):
    total = hashlib.sha256()
    for name in paths:
        path = pathlib.Path(name)
        total.update(name.encode())
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        elif name.startswith("value:"):
            continue
        else:
            sys.exit(f"stamp: input {name} is missing")
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    text = digest(sys.argv[2:]) + "\n"

    # The stamp is rewritten only when the content changes, so make sees a
    # new date exactly when an input's content is new.
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
