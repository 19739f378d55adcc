#!/usr/bin/env python3
"""Rewrite a stamp file only when the hash of a stage's inputs changes.

Usage: stamp.py STAMP SETTINGS FILE...
"""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256(sys.argv[2].encode())
    for name in sys.argv[3:]:
        digest.update(name.encode())
        digest.update(pathlib.Path(name).read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
