#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Checksums and origins of the hand-off files
# ============================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


class ManifestError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(root, name, generator, source):
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        raise ManifestError(f"{path} is missing")
    size = os.path.getsize(path)
    if size == 0:
        raise ManifestError(f"{path} is empty")
    return {"file": name, "size": size, "sha256": sha256_of(path),
            "generator": generator, "source": source}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def revision():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": commit, "tree": "dirty" if changed else "clean", "changed": changed}


# A level's manifest read back for the overall one. Every file it lists is
# hashed again, so a file changed after its level's manifest was written
# fails here.
def included(root, manifest_path):
    path = os.path.join(root, manifest_path)
    if not os.path.isfile(path):
        raise ManifestError(f"{path} is missing")
    try:
        with open(path) as stream:
            manifest = json.load(stream)
    except json.JSONDecodeError as error:
        raise ManifestError(f"{path} is not JSON: {error}")
    folder = os.path.dirname(manifest_path)
    entries = []
    for entry in manifest.get("files", []):
        name = os.path.join(folder, entry["file"])
        checked = describe(root, name, entry["generator"], entry["source"])
        if checked["sha256"] != entry["sha256"] or checked["size"] != entry["size"]:
            raise ManifestError(f"{os.path.join(root, name)} differs from its entry in {path}")
        entries.append(checked)
    if not entries:
        raise ManifestError(f"{path} lists no files")
    return manifest, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True, help="folder that the listed names are relative to")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=3, action="append", default=[],
                        metavar=("NAME", "GENERATOR", "SOURCE"))
    parser.add_argument("--include", action="append", default=[], metavar="MANIFEST",
                        help="a level's manifest, relative to --root")
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()

    try:
        if not arguments.file and not arguments.include:
            raise ManifestError("no files listed")
        entries = [describe(arguments.root, *item) for item in arguments.file]
        levels = []
        for manifest_path in arguments.include:
            manifest, listed = included(arguments.root, manifest_path)
            levels.append(manifest["level"])
            entries.append(describe(arguments.root, manifest_path,
                                    f"scripts/handoff_manifest.py (make handoff-{manifest['level']})", "-"))
            entries.extend(listed)
        manifest = {"level": arguments.level, "generator": "scripts/handoff_manifest.py",
                    **revision(), "notes": arguments.note, "files": entries}
        if levels:
            manifest["levels"] = levels
    except (ManifestError, OSError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1

    temporary = arguments.out + ".tmp"
    with open(temporary, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    os.replace(temporary, arguments.out)

    print(f"handoff manifest: {arguments.level}: {len(entries)} files, commit {manifest['commit'][:12]}"
          f" ({manifest['tree']} tree), written to {arguments.out}")
    for entry in entries:
        print(f"{entry['sha256'][:16]}  {entry['size']:>12}  {entry['file']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
