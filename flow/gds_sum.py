#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structure headers set to zero."""
import argparse
import hashlib
import struct

# BGNLIB and BGNSTR carry the time of writing, which differs between two writes of one layout
DATED = {0x01, 0x05}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, 'rb') as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f'{path}: cut off in a record header')
            length, kind = struct.unpack('>HB', header[:3])
            if length < 4:
                raise SystemExit(f'{path}: record {records} has length {length}')
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f'{path}: cut off in record {records}')
            if kind in DATED:
                body = bytes(len(body))
            sha.update(header + body)
            records += 1
            if kind == 0x04:
                break
    if not records:
        raise SystemExit(f'{path}: no GDS record')
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', nargs='+')
    args = parser.parse_args()
    for path in args.gds:
        value, records = digest(path)
        print(f'{value}  {path}  ({records} records)')


if __name__ == '__main__':
    main()
