#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py   Stage-by-stage comparison of two builds of one commit
# ==============================================================================
#
# Usage: compare_builds.py BUILD_A BUILD_B [--stages NAME ...]
#
# Each stage's result is compared byte for byte: the databases, the extracted
# parasitics, the netlists and the GDS. Some results hold what is not design
# content, and that alone is taken out before they are compared: the source
# paths in the synthesis netlist's attributes, the date line of a SPEF, and
# the dates in a GDS's library and cell headers. Two databases whose bytes
# differ are compared by their content digest (scripts/odb_digest.py, run in
# OpenROAD), since two runs of one stage can write the same content in a
# different byte order (global route, make-3). A stage that is missing in
# either build, or differs, fails the comparison; the first stage that
# differs is named, since every later stage reads it.

import argparse
import hashlib
import re
import struct
import subprocess
import sys
from pathlib import Path

# Stage results in flow order, relative to the build folder.
STAGES = [
    ("synth", "synth/1_2_yosys.v"),
    ("floorplan", "flow/2_floorplan.odb"),
    ("scan_replace", "flow/3_1_scan_replace.odb"),
    ("spares", "flow/3_1_spares.odb"),
    ("global_place", "flow/3_2_global_place.odb"),
    ("scan_stitch", "flow/3_3_scan_stitch.odb"),
    ("detail_place", "flow/3_4_detail_place.odb"),
    ("cts", "flow/4_1_cts.odb"),
    ("cts_repair", "flow/4_2_cts_repair.odb"),
    ("global_route", "flow/5_1_global_route.odb"),
    ("decap", "flow/5_1_decap.odb"),
    ("detail_route", "flow/5_2_detail_route.odb"),
    ("route_extract", "flow/5_2_detail_route.spef"),
    ("eco", "flow/5_3_eco.odb"),
    ("final", "flow/6_final.odb"),
    ("final_netlist", "flow/6_final.v"),
    ("final_spef", "flow/6_final.spef"),
    ("gds", "flow/6_final.gds"),
]

SOURCE_ATTR = re.compile(rb'\(\* src = "[^"]*" \*\)')


SPEF_DATE = re.compile(rb"^\*DATE .*$", re.MULTILINE)
ODB_DIGEST = Path(__file__).resolve().parent / "odb_digest.py"


def gds_without_dates(data):
    """The stream with the dates of BGNLIB and BGNSTR records set to zero."""
    out = bytearray(data)
    pos = 0
    while pos + 4 <= len(out):
        length, kind = struct.unpack(">HB", out[pos:pos + 3])
        if length < 4:
            raise ValueError(f"bad GDS record at byte {pos}")
        if kind in (0x01, 0x05):
            out[pos + 4:pos + length] = bytes(length - 4)
        if kind == 0x04:  # ENDLIB
            break
        pos += length
    return bytes(out)


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".v" and path.parent.name == "synth":
        data = SOURCE_ATTR.sub(b"", data)
    elif path.suffix == ".spef":
        data = SPEF_DATE.sub(b"", data)
    elif path.suffix == ".gds":
        data = gds_without_dates(data)
    return hashlib.sha256(data).hexdigest()


def content_digest(path):
    """The digest of a database's content, from odb_digest.py."""
    result = subprocess.run(["openroad", "-python", "-no_init", "-exit", str(ODB_DIGEST), str(path)],
                            capture_output=True, text=True, timeout=1800)
    found = re.search(r"^odb_digest: ([0-9a-f]{64}) ", result.stdout, re.MULTILINE)
    if result.returncode or not found:
        sys.exit(f"compare_builds: no content digest of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--stages", nargs="*", help="compare only these stages")
    args = parser.parse_args()

    known = [name for name, _ in STAGES]
    for name in args.stages or []:
        if name not in known:
            sys.exit(f"compare_builds: unknown stage {name}")
    wanted = [(n, p) for n, p in STAGES if not args.stages or n in args.stages]

    failed = []
    for name, rel in wanted:
        a, b = args.build_a / rel, args.build_b / rel
        missing = [str(p) for p in (a, b) if not p.is_file()]
        if missing:
            print(f"{name:14s} MISSING {' '.join(missing)}")
            failed.append(name)
            continue
        da, db = digest(a), digest(b)
        verdict = "same" if da == db else "DIFFERENT"
        if da != db and a.suffix == ".odb":
            da, db = content_digest(a), content_digest(b)
            verdict = "content" if da == db else "DIFFERENT"
        print(f"{name:14s} {verdict:9s} {da[:16]} {db[:16]}")
        if da != db:
            failed.append(name)

    if failed:
        print(f"compare_builds: {len(failed)} of {len(wanted)} stages differ or are missing, "
              f"the first is {failed[0]}")
        return 1
    print(f"compare_builds: all {len(wanted)} stages are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
