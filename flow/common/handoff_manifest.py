#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, MD5, run and commit."""

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")

# Views copied from the signed-off build as they are; the rest are written
# from its database by the hand-off scripts.
COPIED = (".gds", ".v", ".odb")

NOTES = (
    ("swd_top_slow.lib swd_top_fast.lib",
     "Estimates: the SRAM model (fakeram_256x128) has a typical corner only and stands "
     "in at the slow and fast corners, with the 10% derate that the constraints give it."),
    ("*_slow.spef *_typical.spef *_fast.spef",
     "The kit has one set of extraction rules, so each level's three files hold the same "
     "extraction of its final database."),
    ("*.lib",
     "Functional mode only, from the func constraints without port drivers and loads. "
     "Scan shift is timed by the shift constraints alone."),
    ("*_func.sdc *_shift.sdc",
     "Each stands alone as plain SDC, with literal values and object queries only. "
     "Port delays count from one register's clock pin for each clock, "
     "the register nearest the mean clock arrival at the slow, typical and fast corners "
     "of the final layout."),
)


def expected_files(design):
    names = [f"{design}{suffix}" for suffix in (".gds", ".v", ".odb", ".def", ".lef")]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in ("func", "shift")]
    return names


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("DESIGN", "RUN", "COMMIT"))
    arguments = parser.parse_args()

    head = git("rev-parse", "--short", "HEAD")
    changed = bool(git("status", "--porcelain", "--untracked-files=no"))
    made_at = head + ("+" if changed else "")

    rows = []
    missing = []
    for design, run, commit in arguments.level:
        level = arguments.folder / design
        present = sorted(path.name for path in level.iterdir()) if level.is_dir() else []
        for name in expected_files(design):
            if name not in present:
                missing.append(f"{design}/{name}")
        for name in present:
            path = level / name
            if path.stat().st_size == 0:
                missing.append(f"{design}/{name} (empty)")
            made = "copied" if path.suffix in COPIED else f"written at {made_at}"
            rows.append((f"{design}/{name}", path.stat().st_size, md5(path), run, commit, made))
    if missing:
        print("handoff manifest: missing " + ", ".join(missing), file=sys.stderr)
        return 1

    widths = [max(len(str(row[column])) for row in rows) for column in range(4)]
    lines = [
        "Sicily-SWD hand-off",
        "",
        f"Written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC at commit {made_at}"
        + (" ('+': with uncommitted changes)" if changed else "") + ".",
        "Copied files are the signed-off build's own; the others were written from its database.",
        "",
        f"{'file':<{widths[0]}}  {'bytes':>{widths[1]}}  {'md5':<32}  {'run':<{widths[3]}}  commit   made",
    ]
    for name, size, digest, run, commit, made in rows:
        lines.append(f"{name:<{widths[0]}}  {size:>{widths[1]}}  {digest}  {run:<{widths[3]}}  {commit:<7}  {made}")
    lines += ["", "Notes", ""]
    for pattern, note in NOTES:
        lines.append(f"{pattern}: {note}")
    manifest = arguments.folder / "MANIFEST.txt"
    manifest.write_text("\n".join(lines) + "\n")
    print(manifest.read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
