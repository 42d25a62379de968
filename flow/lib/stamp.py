#!/usr/bin/env python3
# Content stamp for make

import argparse
import hashlib
import sys
from pathlib import Path


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the content of its inputs changes, so that make follows content, not dates.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files, or NAME=VALUE settings")
    args = parser.parse_args(argv)

    digest = hashlib.sha256()
    for item in args.inputs:
        path = Path(item)
        if path.is_file():
            digest.update(f"file {item}\n".encode())
            digest.update(path.read_bytes())
        elif "=" in item and not path.exists():
            digest.update(f"setting {item}\n".encode())
        else:
            print(f"stamp: FAIL: {item} is neither a file nor a setting", file=sys.stderr)
            return 1
    text = f"{digest.hexdigest()}\n" + "".join(f"{item}\n" for item in args.inputs)

    stamp = Path(args.stamp)
    if stamp.exists() and stamp.read_text() == text:
        print(f"stamp: {stamp} unchanged")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
