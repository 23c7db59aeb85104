"""Input stamp of a flow stage.

Reads the files named on the command line (and any --text words, such as tool
versions) and writes their SHA-256 digest into the stamp file, but only when
the digest differs from the one already stored there. make then redoes a stage
when the content of its inputs changes, not when a fresh checkout gives them
new dates. A missing input is an error.

    python3 scripts/stamp.py STAMP FILE... [--text WORDS]
"""

import argparse
import hashlib
import pathlib
import sys


def digest(files, text):
    sha = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            raise FileNotFoundError(f"stamp input {name} is missing")
        sha.update(name.encode())
        sha.update(b"\0")
        sha.update(path.read_bytes())
        sha.update(b"\0")
    sha.update(text.encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    try:
        new = digest(args.files, args.text)
    except FileNotFoundError as error:
        print(f"stamp: {error}", file=sys.stderr)
        return 1

    stamp = pathlib.Path(args.stamp)
    old = stamp.read_text().strip() if stamp.is_file() else ""
    if new != old:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(new + "\n")
        print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
