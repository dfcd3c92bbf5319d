"""SHA-256 of a GDS stream with the dates of its library and structure headers set to zero.

The GDS writer stamps BGNLIB and every BGNSTR with the time of writing, so two builds of one layout
differ in those 24 bytes a record alone. Usage: python3 runs/release-1.2/gds_dates.py FILE...
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def undated(path):
    data = bytearray(open(path, "rb").read())
    pos = headers = 0
    while pos < len(data):
        length, record = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {pos}")
        if record in (BGNLIB, BGNSTR):
            data[pos + 4:pos + 28] = bytes(24)
            headers += 1
        pos += length
    if headers == 0:
        raise SystemExit(f"{path}: no library or structure header")
    return hashlib.sha256(data).hexdigest(), headers


for name in sys.argv[1:]:
    digest, headers = undated(name)
    print(f"{name}  {digest}  {headers} dated headers")
