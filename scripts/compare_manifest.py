#!/usr/bin/env python3
"""Compare built views with the SHA-256 column of a release manifest.

usage: compare_manifest.py MANIFEST.rst VIEWS_DIR

Passes only when every file that the manifest lists is in VIEWS_DIR with the same checksum.
"""

import os
import re
import sys

from release_manifest import digest


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    manifest, views = sys.argv[1:]
    rows = re.findall(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s*$", open(manifest).read(), re.M)
    if not rows:
        sys.exit(f"FAIL compare_manifest: no file rows in {manifest}")
    equal = 0
    for name, size, sha in rows:
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            print(f"MISSING {name}")
            continue
        built = digest(path)
        if built == sha:
            equal += 1
            print(f"EQUAL {name} {sha}")
        else:
            print(f"DIFFERENT {name} {os.path.getsize(path)} bytes {built}, manifest {size} bytes {sha}")
    verdict = "PASS" if equal == len(rows) else "FAIL"
    print(f"{verdict} compare_manifest: {equal} of {len(rows)} files of {manifest} equal in {views}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
