#!/usr/bin/env python3
"""Rewrite a stamp file only when the hash of its inputs changes.

Make compares dates, and a fresh checkout dates every source anew; a stage
that depends on its stamp reruns only when what it reads has changed.
Arguments are files, or words after '--' (settings that count too).
"""

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    settings = []
    if "--" in words:
        split = words.index("--")
        words, settings = words[:split], words[split + 1:]
    digest = hashlib.sha256()
    for name in words:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in settings:
        digest.update(b"\1" + word.encode())
    value = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
