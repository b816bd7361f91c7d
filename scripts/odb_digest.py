# ==============================================================================
# odb_digest.py   Content digest of an OpenROAD database
# ==============================================================================
#
# Usage: openroad -python -no_init scripts/odb_digest.py DB.odb
#
# Two databases of one flow stage can differ in their bytes and not in their
# content. This prints one sha256 over the content in a fixed order: each
# instance (name, master, place, orientation, status), each net (name, type,
# pins, guides) and the DEF that the database writes (which holds the wires),
# without the DEF's header lines. Run by compare_builds.py where two files
# differ byte by byte.

import hashlib
import os
import sys
import tempfile

import odb

path = sys.argv[-1]
if not os.path.isfile(path):
    sys.exit(f"odb_digest: no database {path}")
db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    sys.exit(f"odb_digest: {path} holds no block")

digest = hashlib.sha256()
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    digest.update(f"I {inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} "
                  f"{inst.getOrient()} {inst.getPlacementStatus()}\n".encode())
guides = 0
for net in sorted(block.getNets(), key=lambda n: n.getName()):
    terms = sorted(f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms())
    terms += sorted(bt.getName() for bt in net.getBTerms())
    digest.update(f"N {net.getName()} {net.getSigType()} {' '.join(terms)}\n".encode())
    boxes = sorted((g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(),
                    g.getBox().xMax(), g.getBox().yMax()) for g in net.getGuides())
    guides += len(boxes)
    digest.update(f"G {boxes}\n".encode())

with tempfile.TemporaryDirectory() as tmp:
    def_path = os.path.join(tmp, "digest.def")
    if not odb.write_def(block, def_path):
        sys.exit(f"odb_digest: DEF of {path} not written")
    lines = 0
    with open(def_path, "rb") as handle:
        for line in handle:
            if line.startswith((b"VERSION", b"DIVIDERCHAR", b"BUSBITCHARS", b"#")):
                continue
            digest.update(line)
            lines += 1
if not lines:
    sys.exit(f"odb_digest: empty DEF from {path}")

print(f"odb_digest: {digest.hexdigest()} {block.getInsts().__len__()} instances, "
      f"{block.getNets().__len__()} nets, {guides} guides, {lines} DEF lines")
