#!/usr/bin/env python3
"""Rewrite a GDS without time stamps, so that its SHA-256 repeats between builds."""
import argparse
import os
import struct
import sys
import time

import klayout.db as db

HEADER, BGNLIB, LIBNAME, UNITS = 0x0002, 0x0102, 0x0206, 0x0305


class StreamError(Exception):
    pass


def library_records(path):
    records = {}
    try:
        stream = open(path, "rb")
    except OSError as error:
        raise StreamError(f"cannot read {path}: {error.strerror}")
    with stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                break
            records[kind] = stream.read(length - 4)
            if kind == UNITS:
                break
    missing = [name for name, kind in (("HEADER", HEADER), ("BGNLIB", BGNLIB), ("LIBNAME", LIBNAME),
                                       ("UNITS", UNITS)) if kind not in records]
    if missing:
        raise StreamError(f"{path}: no {' '.join(missing)} record at the start, not a GDS stream")
    return records


def check_copy(layout, source_records, path):
    target_records = library_records(path)
    for name, kind in (("library name", LIBNAME), ("units", UNITS)):
        if target_records[kind] != source_records[kind]:
            raise StreamError(f"{name} changed: {source_records[kind]!r} became {target_records[kind]!r}")
    if any(target_records[BGNLIB]):
        raise StreamError("the writer left a time stamp in BGNLIB")
    copy = db.Layout()
    try:
        copy.read(path)
    except RuntimeError as error:
        raise StreamError(f"cannot read back {path}: {error}")
    if not db.LayoutDiff().compare(layout, copy, db.LayoutDiff.Silent):
        raise StreamError(f"{path} differs in content from the input")


def rewrite(source, target):
    source_records = library_records(source)
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        raise StreamError(f"cannot read {source}: {error}")
    if layout.cells() == 0:
        raise StreamError(f"{source} holds no cell")
    library = source_records[LIBNAME].rstrip(b"\0").decode("ascii", "replace")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = library
    partial = f"{target}.partial"
    try:
        layout.write(partial, options)
        check_copy(layout, source_records, partial)
    except (RuntimeError, StreamError):
        if os.path.exists(partial):
            os.remove(partial)
        raise
    os.replace(partial, target)
    return layout, library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    start = time.time()
    try:
        layout, library = rewrite(args.source, args.target)
    except (RuntimeError, StreamError) as error:
        print(f"gds_no_dates: FAIL {error}", file=sys.stderr)
        return 1
    print(f"gds_no_dates: {args.target} written without time stamps, {layout.cells()} cells, "
          f"library {library}, dbu {layout.dbu:g} um, same content as {args.source} "
          f"({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
