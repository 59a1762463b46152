"""Hash of a GDS or SPEF view with its write time left out, so that two writes of one database compare equal."""

import argparse
import hashlib
import re
import sys

BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05
SPEF_DATE = re.compile(rb"^\*DATE [^\n]*\n", re.M)
SPEF_HEADER = 65536


def gds_stamps(data):
    """Byte ranges of the dates of the BGNLIB and BGNSTR records."""
    ranges = []
    position = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"the stream ends at byte {position} before ENDLIB")
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"no GDSII record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"a record of {length} bytes at byte {position} where a date record has 28")
            ranges.append((position + 4, position + 28))
        position += length
        if kind == ENDLIB:
            return ranges


def spef_stamp(data):
    """Byte range of the *DATE line of the header, or None."""
    match = SPEF_DATE.search(data, 0, SPEF_HEADER)
    return (match.start(), match.end()) if match else None


def kind_of(path):
    for kind in ("gds", "spef"):
        if path.endswith("." + kind):
            return kind
    raise ValueError(f"{path} is neither a .gds nor a .spef file")


def stamp_free(data, kind):
    if kind == "gds":
        data = bytearray(data)
        for start, end in gds_stamps(data):
            data[start:end] = bytes(end - start)
        return hashlib.sha256(data).hexdigest()
    stamp = spef_stamp(data)
    digest = hashlib.sha256()
    if stamp:
        digest.update(memoryview(data)[:stamp[0]])
        digest.update(memoryview(data)[stamp[1]:])
    else:
        digest.update(data)
    return digest.hexdigest()


def self_test(path):
    """A copy written at another time must give the same hash, a copy with one other byte changed another."""
    kind = kind_of(path)
    with open(path, "rb") as file:
        data = file.read()
    base = stamp_free(data, kind)
    restamped = bytearray(data)
    if kind == "gds":
        stamps = gds_stamps(data)
        for start, end in stamps:
            # 1 January 2000, 00:00:00, for both dates
            restamped[start:end] = b"".join(value.to_bytes(2, "big") for value in (2000, 1, 1, 0, 0, 0) * 2)
        # the first character of the first structure's name (of the library's when it has no structure)
        changed_at = stamps[min(1, len(stamps) - 1)][1] + 4
    else:
        stamp = spef_stamp(data)
        if not stamp:
            print(f"{kind}: self-test FAIL, {path} has no *DATE line")
            return False
        restamped[stamp[0]:stamp[1]] = b'*DATE "00:00:00 Saturday January 1, 2000"\n'
        changed_at = len(data) - 2
    edited = bytearray(data)
    edited[changed_at] ^= 1
    results = {
        "restamped copy differs in its plain hash": hashlib.sha256(restamped).digest() != hashlib.sha256(data).digest(),
        "restamped copy has the same stamp-free hash": stamp_free(bytes(restamped), kind) == base,
        f"copy with byte {changed_at} changed has another stamp-free hash": stamp_free(bytes(edited), kind) != base,
    }
    failed = [text for text, passed in results.items() if not passed]
    if failed:
        print(f"{kind}: stamp self-test FAIL on {path}: not {'; not '.join(failed)}")
        return False
    print(f"{kind}: stamp self-test PASS on {path}: a copy with other write times hashes the same, "
          f"a copy with byte {changed_at} changed does not")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help=".gds and .spef files")
    parser.add_argument("--self-test", action="store_true",
                        help="check the hash on changed copies of each file instead of printing it")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.files:
        try:
            if arguments.self_test:
                status |= 0 if self_test(path) else 1
            else:
                with open(path, "rb") as file:
                    print(f"{stamp_free(file.read(), kind_of(path))}  {path}")
        except (OSError, ValueError) as error:
            print(f"stamps: FAIL {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
