"""Hash table of the released levels' outputs, and a build's outputs compared with it."""
import argparse
import hashlib
import os
import shlex
import struct
import sys

# GDS records whose data is the modification and access date, six 16-bit words each
GDS_DATED = {0x0102, 0x0502}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_undated(path):
    """sha256 of a GDS with the dates of its library and structure headers set to zero, and its library date.

    The stream writer stamps the time of writing into these headers, so two writes of the same layout never
    match byte for byte. Every other byte counts."""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    written = None
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken GDS record at byte {position}")
        if record in GDS_DATED and length == 28:
            if written is None:
                written = struct.unpack_from(">6h", data, position + 4)
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if written is None:
        raise ValueError(f"{path}: no library header")
    stamp = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*written)
    return hashlib.sha256(data).hexdigest(), stamp


def write_table(arguments):
    rows = []
    for level_folder in arguments.levels:
        level, _, folder = level_folder.partition("=")
        for name in arguments.files:
            relative = os.path.normpath(os.path.join(folder, name))
            path = os.path.join(arguments.build, relative)
            undated = gds_undated(path)[0] if path.endswith(".gds") else "-"
            rows.append((level, relative, file_hash(path), undated))
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/release_hashes.py"] + sys.argv[1:])
    print(f"# {arguments.title}")
    print("# Generated from the run's build folder by")
    print(f"#   {command}")
    print("# Columns: level, file under the build folder, its sha256, and for a GDS the sha256 with the dates of its")
    print("# library and structure headers set to zero")
    width = max(len(row[1]) for row in rows)
    for level, relative, digest, undated in rows:
        print(f"{level:4}  {relative:{width}}  {digest}  {undated}")


def read_table(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: not a table row: {line.strip()}")
            rows.append(fields)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def compare(arguments):
    rows = read_table(arguments.table)
    width = max(len(row[1]) for row in rows)
    counts = {"same": 0, "differs": 0, "missing": 0}
    for level, relative, expected, expected_undated in rows:
        path = os.path.join(arguments.build, relative)
        if not os.path.isfile(path):
            status, note = "missing", ""
        else:
            found = file_hash(path)
            status = "same" if found == expected else "differs"
            note = found[:12] if status == "same" else f"{found[:12]}, release {expected[:12]}"
            if expected_undated != "-" and status == "differs":
                try:
                    undated, stamp = gds_undated(path)
                except ValueError as error:
                    undated, stamp = "", str(error)
                if undated == expected_undated:
                    status = "same"
                    note = f"{undated[:12]} with the dates blanked, written {stamp}"
                else:
                    note += f", with the dates blanked {undated[:12] or stamp}, release {expected_undated[:12]}"
        counts[status] += 1
        print(f"{level:4}  {relative:{width}}  {status:7}  {note}".rstrip())
    print(f"{arguments.name}: {len(rows)} files, {counts['same']} same, {counts['differs']} differ, "
          f"{counts['missing']} missing")
    return 0 if counts["same"] == len(rows) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="hash table of a build's outputs")
    table.add_argument("build")
    table.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER")
    table.add_argument("--files", nargs="+", required=True, help="outputs under each level's folder")
    table.add_argument("--title", required=True)
    check = commands.add_parser("compare", help="a build's outputs against a table")
    check.add_argument("table")
    check.add_argument("build")
    check.add_argument("--name", default="release_hashes")
    arguments = parser.parse_args()
    try:
        if arguments.command == "table":
            write_table(arguments)
            return 0
        return compare(arguments)
    except (OSError, ValueError) as error:
        print(f"release_hashes: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
