#!/usr/bin/env python3
"""Take the build date out of a GDS file, in place.

KLayout writes the time of writing into the library header (BGNLIB) and into
every structure header (BGNSTR), so two writes of one database differ. Each
of those records holds twelve 16-bit fields (last modification, last access);
this script sets all of them to zero and leaves every other byte as it was.
It walks the file record by record and fails on a record that runs past the
end of the file, on a file with no BGNLIB, and on a file that does not end
with ENDLIB.
"""
import mmap
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def clear_dates(path):
    with open(path, "r+b") as handle:
        data = mmap.mmap(handle.fileno(), 0)
        size = len(data)
        offset = 0
        libraries = structures = 0
        last = None
        zero = bytes(DATE_BYTES)
        while offset < size:
            if offset + 4 > size:
                raise SystemExit(f"FAIL {path}: record header cut at byte {offset}")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length == 0 and last == ENDLIB:
                break  # padding after ENDLIB
            if length < 4 or offset + length > size:
                raise SystemExit(f"FAIL {path}: record of {length} bytes at byte {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATE_BYTES:
                    raise SystemExit(f"FAIL {path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 4 + DATE_BYTES] = zero
                if kind == BGNLIB:
                    libraries += 1
                else:
                    structures += 1
            last = kind
            offset += length
        data.flush()
        data.close()
    if libraries != 1 or last != ENDLIB:
        raise SystemExit(f"FAIL {path}: {libraries} library headers, last record {last:#06x}")
    print(f"{path}: dates cleared in 1 library and {structures} structure headers")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_nodate.py FILE.gds ...")
    for path in sys.argv[1:]:
        clear_dates(path)


if __name__ == "__main__":
    main()
