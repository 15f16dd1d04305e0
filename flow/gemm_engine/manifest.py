#!/usr/bin/env python3
"""Version headers and checksum manifest of a folder of hand-off views, the check of both, and the
comparison of views with another release's apart from that header.

The other release's view may stand as itself or as NAME.sha256, the digest of its lines without
the header, which 'digest' writes: a view whose text the project does not keep, such as a LEF,
is compared by that digest."""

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


def read_spares(path):
    try:
        with open(path) as handle:
            names = [line.split("#", 1)[0].strip() for line in handle]
    except OSError as error:
        sys.exit(f"view_manifest: FAIL, {error}")
    names = [name for name in names if name]
    if not names:
        sys.exit(f"view_manifest: FAIL, {path} lists no spare")
    return names


def parse_grades(words):
    """Grades given as NAME=PERIOD_NS, such as 800=1.25."""
    grades = []
    for word in words or []:
        match = re.fullmatch(r"(\d+)=(\d+(?:\.\d+)?)", word)
        if not match:
            sys.exit(f"view_manifest: grade '{word}' is not NAME=PERIOD_NS")
        grades.append((match.group(1), match.group(2)))
    return grades


def write(folder, design, version, commit, views, grades=(), bases=(), compared=None, start=None, spares=()):
    header = header_text(design, version, commit)
    for name in views:
        if os.path.splitext(name)[1] in COMMENTS:
            add_header(os.path.join(folder, name), comment_line(name, header))
    lines = [f"# Hand-off views of {header}", f"design {design}", f"version {version}",
             f"commit {commit}"]
    if grades:
        lines.append("# speed grades: name in MHz and the functional core_clk period in ns; "
                     "each grade's SDC files end in _NAME.sdc")
        lines.extend(f"grade {name} {period}" for name, period in grades)
    if compared:
        lines.append("# the LEF and the pin order equal this release's but for the header (make handoff-check)")
        lines.append(f"compared {compared}")
    if bases:
        lines.append("# committed digests of each level's base layers, which make handoff-check compares with "
                     "the final databases: sha256, file")
        lines.extend(f"base {digest(path)} {os.path.basename(path)}" for path in bases)
    if start:
        lines.append("# an ECO's start: the committed base digest that its start database was checked against")
        lines.append(f"start {digest(start)} {os.path.basename(start)}")
    if spares:
        lines.append("# spare cells that the layout uses as logic")
        lines.extend(f"spare {name}" for name in spares)
    lines.append("# sha256, bytes, file")
    for name in views:
        path = os.path.join(folder, name)
        lines.append(f"{digest(path)} {os.path.getsize(path)} {name}")
    with open(os.path.join(folder, f"{design}.manifest"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view_manifest: {len(views)} views of {header}")


def check(folder, design, views, grades=(), bases=(), start=None, spares=()):
    faults = []
    found_grades = []
    found_bases = {}
    found_start = None
    found_spares = []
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
                elif words[0] == "grade" and len(words) == 3:
                    found_grades.append((words[1], words[2]))
                elif words[0] == "base" and len(words) == 3 and len(words[1]) == 64:
                    found_bases[words[2]] = words[1]
                elif words[0] == "start" and len(words) == 3 and len(words[1]) == 64:
                    found_start = (words[1], words[2])
                elif words[0] == "spare" and len(words) == 2:
                    found_spares.append(words[1])
                elif words[0] == "compared" and len(words) == 2:
                    fields["compared"] = words[1]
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
    if list(grades) != found_grades:
        faults.append(f"the manifest names the grades {found_grades}, not {list(grades)}")

    for path in bases:
        name = os.path.basename(path)
        if name not in found_bases:
            faults.append(f"the manifest names no base digest {name}")
        elif not os.path.isfile(path) or digest(path) != found_bases[name]:
            faults.append(f"the base digest {name} differs from the manifest's")
    for name in sorted(set(found_bases) - {os.path.basename(path) for path in bases}):
        faults.append(f"the manifest names the base digest {name}, which was not given")

    if start:
        name = os.path.basename(start)
        if found_start is None:
            faults.append(f"the manifest names no start digest, where {name} was given")
        elif found_start != (digest(start), name):
            faults.append(f"the manifest's start digest is not that of {name}")
    elif found_start is not None:
        faults.append(f"the manifest names the start digest {found_start[1]}, which was not given")
    if list(spares) != found_spares:
        faults.append(f"the manifest names the spares {found_spares}, not {list(spares)}")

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


def body_digest(body):
    return hashlib.sha256(("\n".join(body) + "\n").encode()).hexdigest()


def digest_file(folder, design, name, out):
    """Writes the digest of a view's lines without its version header."""
    body = body_lines(os.path.join(folder, name), design, name)
    if body is None:
        sys.exit(f"view_manifest: {name} has no single version header")
    with open(out, "w") as handle:
        handle.write(f"{body_digest(body)}  {name} without its version header\n")
    print(f"view_manifest: wrote the digest of {name} to {out}")


def reference_body(reference, design, name, faults):
    """The reference's body, or its digest from NAME.sha256; None where it can't be read."""
    path = os.path.join(reference, name)
    if os.path.isfile(path):
        body = body_lines(path, design, name)
        if body is None:
            faults.append(f"{path} has no single version header")
        return body
    digest_path = path + ".sha256"
    if os.path.isfile(digest_path):
        with open(digest_path) as handle:
            words = handle.read().split()
        if not words or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
            faults.append(f"{digest_path} holds no sha256 digest")
            return None
        return words[0]
    faults.append(f"{path} is missing, and so is {digest_path}")
    return None


def same(folder, reference, design, views):
    faults = []
    for name in views:
        if os.path.splitext(name)[1] not in COMMENTS:
            faults.append(f"{name} carries no version header to leave out")
            continue
        path = os.path.join(folder, name)
        body = None
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        else:
            body = body_lines(path, design, name)
            if body is None:
                faults.append(f"{path} has no single version header")
        other = reference_body(reference, design, name, faults)
        if body is None or other is None:
            continue
        if isinstance(other, str):
            if body_digest(body) != other:
                faults.append(f"{name} differs from {reference}'s digest without the header")
        elif body != other:
            line = next((index for index, pair in enumerate(zip(body, other)) if pair[0] != pair[1]),
                        min(len(body), len(other)))
            faults.append(f"{name} differs from {reference}'s at line {line + 2} without the header")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"view_manifest: FAIL, {len(faults)} views differ between {folder} and {reference}")
        sys.exit(1)
    print(f"view_manifest: PASS, {' '.join(views)} equal {reference}'s apart from the version header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check", "same", "digest"])
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="file names in the folder, in the manifest's order")
    parser.add_argument("--design", required=True)
    parser.add_argument("--version", help="for write")
    parser.add_argument("--root", help="the checkout the views were built from, for write")
    parser.add_argument("--grades", nargs="*", help="for write and check: speed grades as NAME=PERIOD_NS")
    parser.add_argument("--reference", help="for same: the other release's folder of views")
    parser.add_argument("--out", help="for digest: the file to write")
    parser.add_argument("--base", nargs="*", default=[],
                        help="for write and check: the release's committed base digests")
    parser.add_argument("--compared", help="for write: the release whose LEF and pin order these equal")
    parser.add_argument("--start", help="for write and check: the base digest that an ECO's start was checked against")
    parser.add_argument("--spares", help="for write and check: the list of spare cells in use, one name a line")
    args = parser.parse_args()
    grades = parse_grades(args.grades)
    spares = read_spares(args.spares) if args.spares else []
    if args.action == "write":
        if not args.version or not args.root:
            parser.error("write needs --version and --root")
        write(args.folder, args.design, args.version, source_commit(args.root), args.views, grades, args.base,
              args.compared, args.start, spares)
    elif args.action == "same":
        if not args.reference:
            parser.error("same needs --reference")
        same(args.folder, args.reference, args.design, args.views)
    elif args.action == "digest":
        if not args.out or len(args.views) != 1:
            parser.error("digest needs one view and --out")
        digest_file(args.folder, args.design, args.views[0], args.out)
    else:
        check(args.folder, args.design, args.views, grades, args.base, args.start, spares)


if __name__ == "__main__":
    main()
