#!/usr/bin/env python3
"""Layout digests"""
import argparse
import hashlib
import struct
import sys

# GDS records whose data are date stamps
STAMPED = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as stream:
        return hashlib.sha1(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="digest layouts, GDS without their date stamps")
    parser.add_argument("--check", action="append", help="list of digests and paths to compare with, once a listing")
    parser.add_argument("--retired", action="append", default=[],
                        help="path of a listing that the build no longer makes, reported and not compared")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if not arguments.check:
        for path in arguments.files:
            print(f"{file_digest(path)}  {path}")
        return 0

    failures = 0
    entries = []
    for name in arguments.check:
        with open(name) as listing:
            found_here = [line.split() for line in listing if line.strip() and not line.startswith("#")]
        if not found_here:
            print(f"released layouts: FAIL no entries in {name}")
            return 1
        entries += found_here
    listed = {path for _, path in entries}
    for path in arguments.retired:
        if path not in listed:
            print(f"released layouts: FAIL retired {path} is in no listing")
            return 1
        print(f"released layouts: not compared {path}, which the build no longer makes")
    entries = [(expected, path) for expected, path in entries if path not in arguments.retired]
    for expected, path in entries:
        try:
            found = file_digest(path)
        except OSError as error:
            print(f"released layouts: FAIL {path}: {error.strerror}")
            failures += 1
            continue
        if found != expected:
            print(f"released layouts: FAIL {path} differs from the release")
            failures += 1
        else:
            print(f"released layouts: same {path}")
    if failures:
        print(f"released layouts: FAIL, {failures} of {len(entries)} differ")
        return 1
    retired = f", {len(arguments.retired)} retired" if arguments.retired else ""
    print(f"released layouts: PASS, {len(entries)} of {len(entries)} as released{retired}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
