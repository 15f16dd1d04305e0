#!/usr/bin/env python3
"""Version headers and checksum manifest of a folder of hand-off views, the check of both, and the
comparison of views with another release's apart from that header."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

# Comment forms by extension; the SPEF keeps its *SPEF line first.
COMMENTS = {
    ".lef": ("# ", ""),
    ".sdc": ("# ", ""),
    ".pins": ("# ", ""),
    ".lib": ("/* ", " */"),
    ".v": ("// ", ""),
    ".spef": ("// ", ""),
}


def source_commit(root):
    """The checkout's commit, with -dirty when tracked or new files differ from it."""
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--verify", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"view_manifest: can't read the commit of {root}: {error}")
    return commit + ("-dirty" if changes else "")


def header_text(design, version, commit):
    note = " (built with uncommitted changes)" if commit.endswith("-dirty") else ""
    return f"{design} version {version}, commit {commit}{note}"


def comment_line(name, text):
    opening, closing = COMMENTS[os.path.splitext(name)[1]]
    return f"{opening}{text}{closing}\n"


def add_header(path, line):
    with open(path, "rb") as handle:
        data = handle.read()
    encoded = line.encode()
    if path.endswith(".spef"):
        end = data.find(b"\n") + 1
        if not data.startswith(b"*SPEF") or end == 0:
            sys.exit(f"view_manifest: {path} does not begin with *SPEF")
        data = data[:end] + encoded + data[end:]
    else:
        data = encoded + data
    with open(path, "wb") as handle:
        handle.write(data)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(folder, design, version, commit, views):
    header = header_text(design, version, commit)
    for name in views:
        if os.path.splitext(name)[1] in COMMENTS:
            add_header(os.path.join(folder, name), comment_line(name, header))
    lines = [f"# Hand-off views of {header}", f"design {design}", f"version {version}",
             f"commit {commit}", "# sha256, bytes, file"]
    for name in views:
        path = os.path.join(folder, name)
        lines.append(f"{digest(path)} {os.path.getsize(path)} {name}")
    with open(os.path.join(folder, f"{design}.manifest"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view_manifest: {len(views)} views of {header}")


def check(folder, design, views):
    faults = []
    manifest = os.path.join(folder, f"{design}.manifest")
    fields = {}
    listed = {}
    try:
        with open(manifest) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in ("design", "version", "commit") and len(words) == 2:
                    fields[words[0]] = words[1]
                elif len(words) == 3 and len(words[0]) == 64 and words[1].isdigit():
                    listed[words[2]] = (words[0], int(words[1]))
                else:
                    faults.append(f"unread line in the manifest: {line.strip()}")
    except OSError as error:
        sys.exit(f"view_manifest: FAIL, {error}")
    for key in ("design", "version", "commit"):
        if key not in fields:
            faults.append(f"the manifest has no {key}")
    if fields.get("design", design) != design:
        faults.append(f"the manifest is of {fields['design']}, not {design}")

    header = header_text(design, fields.get("version", "?"), fields.get("commit", "?"))
    for name in views:
        path = os.path.join(folder, name)
        if name not in listed:
            faults.append(f"{name} is not in the manifest")
            continue
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        checksum, size = listed[name]
        if os.path.getsize(path) != size or digest(path) != checksum:
            faults.append(f"{name} differs from its checksum")
        if os.path.splitext(name)[1] in COMMENTS:
            with open(path, "rb") as handle:
                head = handle.read(4096).decode(errors="replace").splitlines()[:3]
            if comment_line(name, header).rstrip("\n") not in head:
                faults.append(f"{name} lacks the header '{header}'")
    for name in sorted(set(listed) - set(views)):
        faults.append(f"{name} is listed but is no view")
    for name in sorted(set(os.listdir(folder)) - set(views) - {os.path.basename(manifest)}):
        faults.append(f"{name} is in the folder but is no view")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"view_manifest: FAIL, {len(faults)} faults in {folder}")
        sys.exit(1)
    print(f"view_manifest: PASS, {len(views)} views of {header} match the manifest")


def body_lines(path, design, name):
    """The file's lines without its version header, which is one of its first three."""
    opening, closing = COMMENTS[os.path.splitext(name)[1]]
    pattern = re.compile(rf"{re.escape(opening)}{re.escape(design)} version \S+, commit \S+"
                         rf"( \(built with uncommitted changes\))?{re.escape(closing)}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    headers = [index for index, line in enumerate(lines[:3]) if pattern.fullmatch(line)]
    if len(headers) != 1:
        return None
    return lines[:headers[0]] + lines[headers[0] + 1:]


def same(folder, reference, design, views):
    faults = []
    for name in views:
        if os.path.splitext(name)[1] not in COMMENTS:
            faults.append(f"{name} carries no version header to leave out")
            continue
        bodies = []
        for path in (os.path.join(folder, name), os.path.join(reference, name)):
            if not os.path.isfile(path):
                faults.append(f"{path} is missing")
                continue
            body = body_lines(path, design, name)
            if body is None:
                faults.append(f"{path} has no single version header")
            bodies.append(body)
        if len(bodies) == 2 and None not in bodies and bodies[0] != bodies[1]:
            line = next((index for index, pair in enumerate(zip(*bodies)) if pair[0] != pair[1]),
                        min(len(bodies[0]), len(bodies[1])))
            faults.append(f"{name} differs from {reference}'s at line {line + 2} without the header")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"view_manifest: FAIL, {len(faults)} views differ between {folder} and {reference}")
        sys.exit(1)
    print(f"view_manifest: PASS, {' '.join(views)} equal {reference}'s apart from the version header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check", "same"])
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="file names in the folder, in the manifest's order")
    parser.add_argument("--design", required=True)
    parser.add_argument("--version", help="for write")
    parser.add_argument("--root", help="the checkout the views were built from, for write")
    parser.add_argument("--reference", help="for same: the other release's folder of views")
    args = parser.parse_args()
    if args.action == "write":
        if not args.version or not args.root:
            parser.error("write needs --version and --root")
        write(args.folder, args.design, args.version, source_commit(args.root), args.views)
    elif args.action == "same":
        if not args.reference:
            parser.error("same needs --reference")
        same(args.folder, args.reference, args.design, args.views)
    else:
        check(args.folder, args.design, args.views)


if __name__ == "__main__":
    main()
