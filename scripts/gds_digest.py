"""SHA-256 of a GDS file with its date stamps left out.

The GDS writer stamps BGNLIB and BGNSTR records with the time of writing, so two streams of the same
layout differ in those bytes only. This digest hashes every record but those two records' dates, so
that rebuilds of one database can be compared. Usage: python3 scripts/gds_digest.py FILE.gds ...
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit("%s: truncated record header at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit("%s: bad record length %d at byte %d" % (path, length, position))
        body = data[position + 4:position + length]
        sha.update(struct.pack(">H", kind) + (b"" if kind in DATED else body))
        position += length
        records += 1
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit("%s: no ENDLIB record" % path)
    return sha.hexdigest(), records


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for name in sys.argv[1:]:
        value, count = digest(name)
        print("%s  %s  (%d records)" % (value, name, count))
