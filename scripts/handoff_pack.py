#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import fnmatch
import hashlib
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def say(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else ""


def pairs(items, separator="="):
    found = []
    for item in items:
        key, mark, value = item.partition(separator)
        if not mark or not key or not value:
            sys.exit(f"handoff: {item!r} is not KEY{separator}VALUE")
        found.append((key, value))
    return found


def source_name(path):
    path = Path(path).resolve()
    for base, name in ((ROOT / "build", "build"), (ROOT, "")):
        base = base.resolve()
        if path == base or base in path.parents:
            relative = path.relative_to(base).as_posix()
            return f"{name}/{relative}" if name else relative
    return path.as_posix()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off files into one folder with a manifest")
    parser.add_argument("--out", required=True)
    parser.add_argument("--item", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file that must exist, copied to NAME in the folder")
    parser.add_argument("--optional", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file copied when it exists")
    parser.add_argument("--target", action="append", default=[], metavar="PATTERN=TARGET",
                        help="the make target that builds missing optional files")
    parser.add_argument("--run", action="append", default=[], metavar="PATTERN=RUN",
                        help="the run that made the files whose names match")
    parser.add_argument("--status", action="append", default=[], metavar="CHECK=VERDICT")
    args = parser.parse_args()

    items = pairs(args.item)
    optional = pairs(args.optional)
    runs = pairs(args.run)
    targets = pairs(args.target)
    missing = [f"{name} ({source})" for name, source in items if not Path(source).is_file()]
    if missing:
        for entry in missing:
            say(f"missing {entry}")
        say("FAIL, build the layouts and views first")
        return 1

    # Copy into an emptied folder
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    absent = []
    for name, source in items + optional:
        if not Path(source).is_file():
            target = next((value for pattern, value in targets if fnmatch.fnmatch(name, pattern)), "")
            absent.append(f"{name}: not built" + (f" (make {target})" if target else ""))
            say(f"{name}: not built, left out")
            continue
        destination = out / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)
        run = next((value for pattern, value in runs if fnmatch.fnmatch(name, pattern)), "")
        rows.append((name, destination.stat().st_size, sha256(destination), run, source_name(source)))
        say(f"{name}: {destination.stat().st_size:,} bytes")

    # Write the manifest
    commit = git("rev-parse", "HEAD").strip() or "unknown"
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = ["Dunleer-TDP hand-off",
             f"commit: {commit}" + (f" with local changes to {', '.join(changed)}" if changed else ""),
             f"written: {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}"]
    lines += [f"check: {check}: {verdict}" for check, verdict in pairs(args.status)]
    lines += [f"absent: {entry}" for entry in absent]
    lines += ["", "\t".join(["file", "bytes", "sha256", "run", "source"])]
    lines += ["\t".join([name, str(size), digest, run, source]) for name, size, digest, run, source in rows]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    say(f"{len(rows)} files in {out}, {len(absent)} absent, manifest {out / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
