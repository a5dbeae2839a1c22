#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

parser = argparse.ArgumentParser(description="compare a finished layout with a reference build")
parser.add_argument("--reference", required=True, help="finish and gds folders' parent of the reference build")
parser.add_argument("--build", required=True, help="the same of the build under test")
parser.add_argument("--top", default="hds_top")
args = parser.parse_args()

# GDSII record types whose data is a modification and access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_records(path):
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {offset} does not fit the file")
        record = data[offset:offset + length]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        yield record
        offset += length
        if record_type == 0x04:
            break


def compare_gds(reference, build):
    count = 0
    for count, (left, right) in enumerate(zip(gds_records(reference), gds_records(build)), 1):
        if left != right:
            return f"record {count} differs"
    lengths = [sum(1 for _ in gds_records(path)) for path in (reference, build)]
    if lengths[0] != lengths[1]:
        return f"{lengths[0]} records against {lengths[1]}"
    return None


def sha(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


failed = False
for kind, relative in (("DEF", f"finish/{args.top}.def"), ("netlist", f"finish/{args.top}.v"),
                       ("GDS", f"gds/{args.top}.gds")):
    reference = f"{args.reference}/{relative}"
    build = f"{args.build}/{relative}"
    if sha(reference) == sha(build):
        print(f"{kind}: identical byte for byte ({sha(build)[:16]})")
        continue
    if kind != "GDS":
        print(f"FAIL: {kind} {build} differs from {reference}")
        failed = True
        continue
    difference = compare_gds(reference, build)
    if difference:
        print(f"FAIL: GDS {build} differs from {reference}: {difference}")
        failed = True
    else:
        print("GDS: identical record by record with the library and structure dates set aside")

if failed:
    sys.exit(1)
print("PASS: the finished layout equals the reference")
