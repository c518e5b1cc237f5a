# Digest of a GDS without its dates

import hashlib
import struct
import sys

# Zero the dates of the library and of every cell before hashing, since the
# stream writer stamps them with the time of the run
BGNLIB = 0x0102
BGNSTR = 0x0502

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"FAIL {path}: broken record at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"FAIL {path}: no end of library")
    print(f"{hashlib.sha256(data).hexdigest()}  {path}")
