#!/usr/bin/env python3
"""Write a stage's stamp file only when the content of its inputs has changed."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... (an input may be text=VALUE)")
    stamp, inputs = sys.argv[1], sys.argv[2:]

    digest = hashlib.sha256()
    lines = []
    for item in inputs:
        if item.startswith("text="):
            value = hashlib.sha256(item.encode()).hexdigest()
        elif os.path.isfile(item):
            file_hash = hashlib.sha256()
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    file_hash.update(block)
            value = file_hash.hexdigest()
        else:
            sys.exit(f"stamp: input {item} is missing")
        lines.append(f"{value}  {item}")
        digest.update(f"{value} {item}\n".encode())
    content = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != content:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(content)
        print(f"stamp: {os.path.basename(stamp)} changed, the stage will run")


if __name__ == "__main__":
    main()
