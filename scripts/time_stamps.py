#!/usr/bin/env python3
import argparse
import calendar
import hashlib
import multiprocessing
import struct
import sys
import time

# GDS DATES
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = struct.Struct(">12h")  # modification and access time, year to second
GDS_LEAVES_OUT = "BGNLIB and BGNSTR dates"

# SPEF DATE
SPEF_DATE = b"*DATE "
SPEF_FORMAT = "%H:%M:%S %A %B %d, %Y"
SPEF_LEAVES_OUT = "*DATE line"


def gds_date_offsets(data):
    """Offsets of the 24-byte date fields of BGNLIB and every BGNSTR."""
    offsets, pos = [], 0
    while pos + 4 <= len(data):
        size, record = struct.unpack_from(">HB", data, pos)
        if size < 4:
            raise ValueError(f"record of {size} bytes at byte {pos}")
        if record in (BGNLIB, BGNSTR):
            if size != 4 + DATES.size:
                raise ValueError(f"date record of {size} bytes at byte {pos}")
            offsets.append(pos + 4)
        if record == ENDLIB:
            return offsets
        pos += size
    raise ValueError("no ENDLIB record")


def gds_stamp(buffer, offsets, fields):
    for offset in offsets:
        DATES.pack_into(buffer, offset, *fields)


def gds_dates(data):
    return sorted({DATES.unpack_from(data, offset) for offset in gds_date_offsets(data)})


def gds_content_sha256(path):
    """SHA-256 of the file with every date field set to zero, as a writer without time stamps leaves them."""
    buffer = bytearray(open(path, "rb").read())
    gds_stamp(buffer, gds_date_offsets(buffer), (0,) * 12)
    return hashlib.sha256(buffer).hexdigest()


def gds_fields(seconds):
    moment = time.gmtime(seconds)
    one = (moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec)
    return one + one


def spef_split(data):
    """The file before its *DATE line, the line and the rest."""
    start = 0 if data.startswith(SPEF_DATE) else data.find(b"\n" + SPEF_DATE) + 1
    if start == 0 and not data.startswith(SPEF_DATE):
        raise ValueError("no *DATE line")
    end = data.index(b"\n", start) + 1
    return data[:start], data[start:end], data[end:]


def spef_content_sha256(path):
    before, _, after = spef_split(open(path, "rb").read())
    return hashlib.sha256(before + after).hexdigest()


def spef_line(seconds):
    return f'*DATE "{time.strftime(SPEF_FORMAT, time.gmtime(seconds))}"\n'.encode()


def content_sha256(path, leaves_out):
    if leaves_out == GDS_LEAVES_OUT:
        return gds_content_sha256(path)
    if leaves_out == SPEF_LEAVES_OUT:
        return spef_content_sha256(path)
    raise ValueError(f"no content SHA-256 is defined without the {leaves_out}")


def parse_time(text):
    return calendar.timegm(time.strptime(text, "%Y-%m-%d %H:%M:%S"))


def show(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(seconds))


# SEARCH
# Each worker holds its own copy of the file and hashes it once per second of
# its share of the window, with only the time stamp rewritten.
def search_part(path, target, first, last, found):
    data = open(path, "rb").read()
    target = bytes.fromhex(target)
    if path.endswith(".gds"):
        buffer = bytearray(data)
        offsets = gds_date_offsets(buffer)
    else:
        before, _, after = spef_split(data)
        after = memoryview(after)
    for seconds in range(first, last):
        if found.is_set():
            return None
        if path.endswith(".gds"):
            gds_stamp(buffer, offsets, gds_fields(seconds))
            digest = hashlib.sha256(buffer).digest()
        else:
            hashed = hashlib.sha256(before)
            hashed.update(spef_line(seconds))
            hashed.update(after)
            digest = hashed.digest()
        if digest == target:
            found.set()
            return seconds
    return None


def search(path, target, start, end, jobs):
    count = end - start
    bounds = [start + count * part // jobs for part in range(jobs + 1)]
    with multiprocessing.Manager() as manager:
        found = manager.Event()
        with multiprocessing.Pool(jobs) as pool:
            results = pool.starmap(search_part, [(path, target, bounds[part], bounds[part + 1], found) for part in range(jobs)])
    return [seconds for seconds in results if seconds is not None]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    show_stamps = commands.add_parser("show", help="print the time stamps and the content SHA-256")
    show_stamps.add_argument("file", help="a GDS or SPEF file")
    find = commands.add_parser("search", help="find the time stamp at which the file has a given SHA-256")
    find.add_argument("file", help="a GDS or SPEF file")
    find.add_argument("--sha256", required=True)
    find.add_argument("--from", dest="start", required=True, help="UTC, YYYY-MM-DD HH:MM:SS")
    find.add_argument("--to", dest="end", required=True, help="UTC, YYYY-MM-DD HH:MM:SS, excluded")
    find.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    data = open(args.file, "rb").read()
    if args.command == "show":
        print(f"{args.file}: {len(data)} bytes")
        if args.file.endswith(".gds"):
            print(f"{len(gds_date_offsets(data))} date fields")
            for fields in gds_dates(data):
                print("date " + " ".join(str(value) for value in fields))
            content = gds_content_sha256(args.file)
        else:
            print(spef_split(data)[1].decode().rstrip())
            content = spef_content_sha256(args.file)
        print(f"sha256 {hashlib.sha256(data).hexdigest()}")
        print(f"content_sha256 {content}")
        return 0

    start, end = parse_time(args.start), parse_time(args.end)
    started = time.time()
    matches = search(args.file, args.sha256.lower(), start, end, args.jobs)
    print(f"{args.file}: {end - start} seconds from {show(start)} to {show(end)} UTC "
          f"searched in {time.time() - started:.0f} s on {args.jobs} processes")
    if not matches:
        print(f"NO MATCH for {args.sha256}")
        return 1
    for seconds in matches:
        print(f"MATCH {show(seconds)} UTC gives {args.sha256}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
