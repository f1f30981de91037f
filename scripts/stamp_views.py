#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

MARK = "built from commit"
TOP = "gelada_tmu"

# View file, comment opening, comment closing
TEXT_VIEWS = [
    (f"{TOP}.lef", "# ", ""),
    (f"{TOP}.v", "// ", ""),
    (f"{TOP}_SS.spef", "// ", ""),
    (f"{TOP}_FF.spef", "// ", ""),
    (f"{TOP}_SS.lib", "/* ", " */"),
    (f"{TOP}_FF.lib", "/* ", " */"),
    (f"{TOP}_func.sdc", "# ", ""),
    (f"{TOP}_shift.sdc", "# ", ""),
    (f"{TOP}_pins.tsv", "# ", ""),
]
GDS_VIEW = f"{TOP}.gds"
MANIFEST = f"{TOP}_manifest.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_text(path, line):
    # An earlier stamp on the first line is replaced, so the step can run again.
    temporary = path + ".stamp"
    with open(path) as source, open(temporary, "w") as target:
        first = source.readline()
        target.write(line + "\n")
        if MARK not in first:
            target.write(first)
        for block in iter(lambda: source.read(1 << 20), ""):
            target.write(block)
    os.replace(temporary, path)


def gds_records(handle):
    while True:
        head = handle.read(4)
        if len(head) < 4:
            return
        length, kind = struct.unpack(">HH", head)
        if length < 4:
            raise ValueError("record shorter than its header")
        yield kind, head + handle.read(length - 4)


def stamp_gds(path, libname):
    # Only the LIBNAME record changes, and every other byte is copied as it is.
    name = libname.encode()
    if len(name) % 2:
        name += b"\0"
    temporary = path + ".stamp"
    with open(path, "rb") as source, open(temporary, "wb") as target:
        records = gds_records(source)
        for kind, record in records:
            if kind == 0x0206:
                target.write(struct.pack(">HH", len(name) + 4, 0x0206) + name)
                break
            target.write(record)
        else:
            raise ValueError(f"{path}: no LIBNAME record")
        for block in iter(lambda: source.read(1 << 20), b""):
            target.write(block)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--modified", action="store_true", help="the work tree differs from the commit")
    parser.add_argument("--layout", required=True, help="the routed DEF that the views come from")
    args = parser.parse_args()

    if len(args.commit) != 40 or any(c not in "0123456789abcdef" for c in args.commit):
        print(f"stamp_views: {args.commit!r} is not a commit")
        return 2
    layout = sha256(args.layout)
    source = "with local changes" if args.modified else "clean"
    line = f"{MARK} {args.commit} ({source}), layout {os.path.basename(args.layout)} sha256 {layout}"
    for name, opening, closing in TEXT_VIEWS:
        stamp_text(os.path.join(args.views, name), f"{opening}{line}{closing}")
    stamp_gds(os.path.join(args.views, GDS_VIEW), f"{TOP.upper()}_{args.commit[:12]}_{layout[:12]}")

    with open(os.path.join(args.views, MANIFEST), "w") as manifest:
        manifest.write(f"# {line}\n")
        manifest.write("view\tsha256\n")
        for name in [GDS_VIEW] + [name for name, opening, closing in TEXT_VIEWS]:
            manifest.write(f"{name}\t{sha256(os.path.join(args.views, name))}\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
