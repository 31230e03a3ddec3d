#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content hash of a stage's inputs for make
# ============================================================================
"""Write the SHA-256 of the named files to STAMP, touching it only on change.

A stage depends on its stamp, so make redoes it when the content of an input
changes and not when a file is only rewritten or touched.
"""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
