#!/usr/bin/env python3
"""Fail a stage whose log shows an error or a constraint that matched nothing."""
import re
import sys

# STA warnings for SDC objects that were not found, and any tool error
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\].*\b(not found|matches nothing|no matches)\b"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^Error: ", re.M),
]


def main():
    path = sys.argv[1]
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    found = [line for line in lines if any(pattern.search(line) for pattern in PATTERNS)]
    for line in found[:20]:
        print(f"{path}: {line}")
    if found:
        sys.exit(f"log_check: {len(found)} problem lines in {path}")


if __name__ == "__main__":
    main()
