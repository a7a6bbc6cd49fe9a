"""Checks that two GDS files differ only in the date fields of their library and structure headers"""

import struct
import subprocess
import sys


def date_ranges(data):
    ranges = []
    position = 0
    while position < len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length == 0:
            break
        if record in (0x0102, 0x0502):
            ranges.append((position + 4, position + length))
        position += length
    return ranges


def main():
    first, second = sys.argv[1:3]
    compare = subprocess.run(["cmp", "-l", first, second], capture_output=True, text=True)
    if compare.returncode > 1:
        sys.exit("gds_dates: cmp failed: " + compare.stderr.strip())
    offsets = [int(line.split()[0]) - 1 for line in compare.stdout.splitlines() if line.strip()]
    with open(first, "rb") as handle:
        ranges = date_ranges(handle.read())
    inside = sum(1 for offset in offsets if any(start <= offset < end for start, end in ranges))
    print(f"gds_dates: {len(offsets)} differing bytes, {inside} inside the date fields of {len(ranges)} headers")
    if inside != len(offsets) or "EOF" in compare.stderr:
        sys.exit("gds_dates: the files differ outside the date fields")


if __name__ == "__main__":
    main()
