#!/usr/bin/env python3
# ============================================================================
# manifest.py : file sizes and SHA-256 of a hand-off folder
# ============================================================================

"""Write MANIFEST.txt into a folder, with the size in bytes and the SHA-256
of every other file in it, and print it. Exit status 1 if the folder is
missing or holds an empty file.

    scripts/manifest.py build/handoff
"""

import hashlib
import os
import sys

NAME = "MANIFEST.txt"

if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
    print("FAIL  manifest: usage scripts/manifest.py FOLDER, with an existing folder")
    sys.exit(1)
folder = sys.argv[1]

entries = []
for directory, _, names in os.walk(folder):
    for name in names:
        path = os.path.join(directory, name)
        relative = os.path.relpath(path, folder)
        if relative == NAME:
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        entries.append((relative, os.path.getsize(path), digest.hexdigest()))
entries.sort()

empty = [name for name, size, _ in entries if size == 0]
if not entries or empty:
    print(f"FAIL  manifest: {len(entries)} files in {folder}, empty: {' '.join(empty) or '-'}")
    sys.exit(1)

width = max(len(name) for name, _, _ in entries)
lines = [f"# {NAME} written by scripts/manifest.py",
         f"# {'file':{width - 2}s} {'bytes':>12s}  sha256"]
lines += [f"{name:{width}s} {size:12d}  {digest}" for name, size, digest in entries]
with open(os.path.join(folder, NAME), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"manifest: {len(entries)} files, {sum(size for _, size, _ in entries)} bytes")
