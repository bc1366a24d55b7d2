#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(f"text {text}\n".encode())
    for path in args.inputs:
        try:
            content = path.read_bytes()
        except OSError as error:
            sys.exit(f"stamp: {path}: {error.strerror}")
        digest.update(f"file {path} {hashlib.sha256(content).hexdigest()}\n".encode())
    line = digest.hexdigest() + "\n"

    if args.stamp.exists() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)


if __name__ == "__main__":
    main()
