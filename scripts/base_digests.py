import argparse
import hashlib
import os
import struct
import sys

# GDS records that carry the write date: BGNLIB and BGNSTR, twelve 2-byte fields each
DATED_RECORDS = {0x01, 0x05}

HEADER = """\
# {title} ({commit}).
# Written by make {target}; make check-{check} holds the build to these lines.
# A DEF line is the file's SHA-256. A GDS line is the SHA-256 of its stream with the
# write dates of the library and of every cell set to zero, since each write stamps them.
"""


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    digest.update(data[position:])
    return digest.hexdigest()


def file_digest(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            entries.append((fields[0], fields[1]))
    if not entries:
        raise ValueError(f"{path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="the committed digest list")
    parser.add_argument("--write", nargs="+", metavar="FILE", help="write the list from these files")
    parser.add_argument("--build", default="build", help="folder that stands for build/ in the list")
    parser.add_argument("--commit", default="bd7a419")
    parser.add_argument("--release", default="1.2.1", help="the release that the list was written from")
    parser.add_argument("--title", default="Base layouts of release 1.3, from release 1.2.1")
    parser.add_argument("--target", default="base-digests")
    args = parser.parse_args()

    def local(path):
        return os.path.join(args.build, os.path.relpath(path, "build")) if path.startswith("build/") else path

    if args.write:
        try:
            lines = [f"{file_digest(local(path))}  {path}" for path in args.write]
        except ValueError as fault:
            sys.exit(f"base: FAIL {fault}")
        with open(args.list, "w") as handle:
            handle.write(HEADER.format(title=args.title, commit=args.commit, target=args.target,
                                       check=args.target.replace("-digests", "")))
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return

    try:
        entries = read_list(args.list)
    except (OSError, ValueError) as fault:
        sys.exit(f"base: FAIL {fault}")
    misses = []
    for expected, path in entries:
        try:
            found = file_digest(local(path))
        except ValueError as fault:
            print(f"base: {fault}")
            misses.append(path)
            continue
        if found == expected:
            print(f"base: {path} equal, {found[:16]}")
        else:
            print(f"base: {path} differs, {found[:16]} against {expected[:16]}")
            misses.append(path)
    if misses:
        sys.exit(f"base: FAIL {len(misses)} of {len(entries)} differ or are missing: {' '.join(misses)}")
    print(f"base: PASS {len(entries)} of {len(entries)} equal to release {args.release}'s")


if __name__ == "__main__":
    main()
