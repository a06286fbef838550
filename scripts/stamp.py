#!/usr/bin/env python3
"""Write a content hash of files and settings to a stamp, and touch it only when the hash changes.

usage: stamp.py STAMP [--value TEXT].. FILE..

Make rebuilds whatever depends on STAMP only when a file's content or a setting has changed.
"""
import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = argv[1]
    digest = hashlib.sha256()
    words = argv[2:]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "--value":
            digest.update(b"value\0" + words[index + 1].encode() + b"\0")
            index += 2
            continue
        if not os.path.isfile(word):
            sys.exit(f"stamp.py: {word} is missing")
        with open(word, "rb") as source:
            digest.update(b"file\0" + word.encode() + b"\0")
            digest.update(hashlib.sha256(source.read()).digest())
        index += 1
    text = digest.hexdigest() + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as new:
        new.write(text)


if __name__ == "__main__":
    main(sys.argv)
