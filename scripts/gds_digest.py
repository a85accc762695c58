# -----------------------------------------------------------------------------
# gds_digest.py
# SHA-256 of a GDSII stream without its date stamps
# -----------------------------------------------------------------------------
import argparse
import hashlib
import struct
import sys

# Record types whose body opens with two dates of six 16-bit fields
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES    = 24


def digest(path):
    checksum = hashlib.sha256()
    records  = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside record {records}")

            # Stream dates change with every write, so they are hashed as zeros.
            if kind in DATED_RECORDS:
                if len(body) < DATE_BYTES:
                    raise ValueError(f"{path}: {DATED_RECORDS[kind]} record {records} holds no dates")
                body = bytes(DATE_BYTES) + body[DATE_BYTES:]
            checksum.update(header)
            checksum.update(body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return checksum.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", help="digest that the stream must have")
    options = parser.parse_args()
    try:
        value, records = digest(options.gds)
    except (OSError, ValueError) as error:
        print(f"gds_digest: FAIL {error}")
        return 1
    print(f"gds_digest: {value}  {options.gds}, {records} records")
    if options.expect is not None and value != options.expect:
        print(f"gds_digest: FAIL {options.gds} differs from {options.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
