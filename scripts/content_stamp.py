#!/usr/bin/env python3
# Content stamp

# Rewrite the stamp only when the inputs' content changes, so that make, which
# compares dates, redoes a stage only then.

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: content_stamp.py STAMP [FILES or words ...]")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        digest.update(item.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif path.exists():
            sys.exit(f"content_stamp: {item} is not a file")
    value = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"content_stamp: {stamp} changed", flush=True)


if __name__ == "__main__":
    main()
