#!/usr/bin/env python3
"""SHA-256 of a GDSII file with its library and structure dates left out."""

import argparse
import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED_RECORDS = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# Modification and access time, six 2-byte integers each
DATE_BYTES = 24


class FormatError(Exception):
    pass


def gds_digest(data):
    digest = hashlib.sha256()
    view = memoryview(data)
    zero_dates = bytes(DATE_BYTES)

    if len(data) < 4 or data[2] != HEADER:
        raise FormatError("does not start with a HEADER record")

    offset = 0
    start = 0
    while True:
        if offset + 4 > len(data):
            raise FormatError(f"ends at byte {len(data)} without ENDLIB")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise FormatError(f"record of {length} bytes at byte {offset}")
        if offset + length > len(data):
            raise FormatError(f"record 0x{record:02x} at byte {offset} runs past the end")

        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise FormatError(f"{DATED_RECORDS[record]} of {length} bytes at byte {offset}")
            digest.update(view[start:offset + 4])
            digest.update(zero_dates)
            start = offset + length

        offset += length
        if record == ENDLIB:
            break

    # Writers may pad the last block with zeros.
    if any(view[offset:]):
        raise FormatError(f"data after ENDLIB at byte {offset}")
    digest.update(view[start:])
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDSII stream file")
    args = parser.parse_args()

    try:
        with open(args.gds, "rb") as handle:
            data = handle.read()
        print(gds_digest(data))
    except (OSError, FormatError) as error:
        print(f"FAIL gds_digest: {args.gds}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
