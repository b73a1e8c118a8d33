#!/usr/bin/env python3
# ==========================================================================
# gds_fixed_dates.py : GDS copy with write dates cleared
# ==========================================================================
# The layout writer puts the time of writing into every library and
# structure header, so two builds of one commit differ in those bytes
# alone. The copy sets each of those dates to zero.
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
position = 0
cleared = 0
while position + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4 or position + length > len(data):
        sys.exit(f"{source}: record at byte {position} not understood")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"{source}: date record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    if kind == 0x0400:
        break
    position += length
if cleared == 0:
    sys.exit(f"{source}: no library header found")
open(target, "wb").write(data)
print(f"{target}: {cleared} header dates cleared")
