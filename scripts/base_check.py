#!/usr/bin/env python3
# OpenROAD's DEF writer puts no date or time in the file (no HISTORY or comment line), so the whole DEF is hashed

import hashlib
import re
import sys


def fail(message):
    print(f"FAIL base_check: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: base_check.py DEF CHECKSUM_FILE")
def_path, checksum_path = sys.argv[1:]

try:
    with open(checksum_path) as handle:
        words = handle.read().split()
except OSError as error:
    fail(f"cannot read the committed checksum: {error}")
if not words or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
    fail(f"{checksum_path} holds no SHA-256 digest")
committed = words[0]

digest = hashlib.sha256()
design = None
last_line = b""
try:
    with open(def_path, "rb") as handle:
        for line in handle:
            digest.update(line)
            if design is None and line.startswith(b"DESIGN "):
                design = line.split()[1].decode()
            last_line = line
except OSError as error:
    fail(f"cannot read the DEF: {error}")

if design is None or last_line.strip() != b"END DESIGN":
    fail(f"{def_path} lacks its DESIGN or END DESIGN line")

built = digest.hexdigest()
if built != committed:
    fail(f"{def_path} ({design}) sha256 {built} differs from the committed {committed} ({checksum_path})")
print(f"PASS base_check: {def_path} ({design}) sha256 {built} equals the committed {committed} ({checksum_path})")
