#!/usr/bin/env python3
# ============================================================================
# block_identity.py
# Block views of a hand-off against its release's blocks
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def md5(path):
    try:
        return hashlib.md5(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# ---------------------------------------------------------------- records
# Each record line holds a block, the view's corner tag or lef, the md5
# that the session read and the file's path. The session is named by the
# record's file name, blocks.SESSION.txt.
def read_records(paths, blocks):
    reads = {}
    for path in paths:
        session = Path(path).name.removeprefix("blocks.").removesuffix(".txt")
        lines = read_lines(path)
        if not lines:
            raise CheckError(f"{path} records no block view")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in blocks or len(fields[2]) != 32:
                raise CheckError(f"{path} line {number} not read: {line[:60]}")
            block, view, digest, source = fields
            reads.setdefault((block, view), []).append((session, digest, source))
    return reads


# Corners from slow to fast, then the abstract.
def view_order(view):
    order = ["SS", "TT", "FF", "lef"]
    return (order.index(view) if view in order else len(order), view)


def main():
    parser = argparse.ArgumentParser(description="Block views of a level's hand-off against the release's blocks")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", required=True, metavar="NAME=HANDOFF_FOLDER")
    parser.add_argument("--level-abstract", required=True)
    parser.add_argument("--block-abstract", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("record", nargs="+")
    arguments = parser.parse_args()

    failures = []
    lines = [f"{arguments.level} block views against the release's own blocks"]
    try:
        folders = dict(entry.split("=", 1) for entry in arguments.block)
        reads = read_records(arguments.record, folders)

        # timing views
        for block, folder in folders.items():
            views = sorted((view for name, view in reads if name == block), key=view_order)
            if not views:
                failures.append(f"no session of {arguments.level} read a view of {block}")
            for view in views:
                handoff = Path(folder) / (f"{block}.lef" if view == "lef" else f"{block}_{view}.lib")
                expected = md5(handoff)
                sessions = reads[(block, view)]
                wrong = [(session, source) for session, digest, source in sessions if digest != expected]
                names = ", ".join(session for session, _, _ in sessions)
                state = "the same file" if not wrong else f"differs in {len(wrong)}"
                lines.append(f"  {block + ' ' + view:<14} {handoff.name} against {len(sessions)} sessions "
                             f"({names}): {state}")
                for session, source in wrong:
                    failures.append(f"{session} read {source}, not the release's {handoff}")

        # abstracts
        level_abstract = read_lines(arguments.level_abstract)
        block_abstract = read_lines(arguments.block_abstract)
        for block in folders:
            mine = [line for line in level_abstract if line.split()[0] == block]
            own = [line for line in block_abstract if line.split()[0] == block]
            if not mine or not own:
                raise CheckError(f"no abstract of {block} in {arguments.level_abstract} or {arguments.block_abstract}")
            pins = len({line.split()[2] for line in own if line.split()[1] == "pin"})
            obstructions = sum(line.split()[1] == "obstruction" for line in own)
            differ = sorted(set(mine) ^ set(own))
            state = "the same" if not differ else f"{len(differ)} lines differ, such as '{differ[0]}'"
            lines.append(f"  {block + ' abstract':<14} in the level's database against {block}.lef, "
                         f"{pins} pins and {obstructions} obstructions: {state}")
            if differ:
                failures.append(f"the {block} abstract in {arguments.level}'s database is not the release's {block}.lef")
    except (CheckError, ValueError) as error:
        failures.append(str(error))

    lines += [f"  FAIL {failure}" for failure in failures]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
