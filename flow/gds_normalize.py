#!/usr/bin/env python3
"""Sets every date in a GDS stream to zero, in place, so that a stream written again is the same bytes."""

import argparse
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
# Modification and access dates, six 2-byte words each
DATE_BYTES = 24


class BadStream(Exception):
    pass


def dated_records(stream, size):
    """Offsets of the date words of every BGNLIB and BGNSTR record. The
    whole stream is read first, so that a bad one is left as it was."""
    offsets = []
    at = 0
    first = True
    while True:
        head = stream.read(4)
        if len(head) < 4:
            raise BadStream(f"stream ends at byte {at} without ENDLIB")
        length, record = struct.unpack(">HB", head[:3])
        if length < 4 or length % 2:
            raise BadStream(f"record of length {length} at byte {at}")
        if at + length > size:
            raise BadStream(f"record 0x{record:02x} at byte {at} runs past the end ({size} bytes)")
        if first and record != HEADER:
            raise BadStream(f"first record is 0x{record:02x}, not HEADER")
        first = False
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise BadStream(f"date record 0x{record:02x} of length {length} at byte {at}")
            offsets.append(at + 4)
        stream.seek(length - 4, 1)
        at += length
        if record == ENDLIB:
            break

    # Writers may pad the last block with zeros
    tail = stream.read()
    if tail.strip(b"\0"):
        raise BadStream(f"{len(tail)} bytes after ENDLIB that are not padding")
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.gds:
        try:
            with open(path, "r+b") as stream:
                stream.seek(0, 2)
                size = stream.tell()
                stream.seek(0)
                offsets = dated_records(stream, size)
                for offset in offsets:
                    stream.seek(offset)
                    stream.write(bytes(DATE_BYTES))
        except (OSError, BadStream) as error:
            print(f"gds_normalize: {path}: {error}", file=sys.stderr)
            failed += 1
            continue
        print(f"gds_normalize: {path}: {len(offsets)} dated records set to zero")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
