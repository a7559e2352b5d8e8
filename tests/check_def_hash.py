#!/usr/bin/env python3
import argparse
import hashlib
import string
import sys

SHORTEST_PREFIX = 8  # hex digits


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the MD5 of a DEF with the recorded one.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--md5", required=True, help="the recorded MD5, whole or its first 8 or more hex digits")
    args = parser.parse_args()

    expected = args.md5.strip().lower()
    if len(expected) < SHORTEST_PREFIX or len(expected) > 32 or any(c not in string.hexdigits for c in expected):
        print("check_def_hash: FAIL %r is not an MD5 or a prefix of %d to 32 hex digits" % (args.md5, SHORTEST_PREFIX))
        return 1
    try:
        actual = md5_of(args.def_path)
    except OSError as error:
        print("check_def_hash: FAIL %s could not be read: %s" % (args.def_path, error.strerror or error))
        return 1
    if actual.startswith(expected):
        print("check_def_hash: PASS %s md5 %s" % (args.def_path, actual))
        return 0
    print("check_def_hash: FAIL %s md5 %s, not the recorded %s" % (args.def_path, actual, expected))
    return 1


if __name__ == "__main__":
    sys.exit(main())
