#!/usr/bin/env python3
"""Confirm that an ECO patch applies cleanly to the committed files and changes only its own."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def run(command, cwd=None):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--files", required=True, nargs="+", help="the files that the patch must change")
    parser.add_argument("--base", default="HEAD", help="commit that holds the frozen files")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    patch = pathlib.Path(args.patch).resolve()
    work = pathlib.Path(args.work).resolve()
    failed = False

    def report(ok, name, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name:8s} {text}")
        failed |= not ok

    # files named in the patch, from its headers
    text = patch.read_text()
    headers = re.findall(r"^diff --git a/(\S+) b/(\S+)$", text, re.M)
    if not headers:
        report(False, "files", f"{args.patch} has no file headers")
        return 1
    named = sorted({name for pair in headers for name in pair})
    odd = re.findall(r"^(new file mode|deleted file mode|rename from|copy from|Binary files)", text, re.M)
    wanted = sorted(args.files)
    report(named == wanted and not odd, "files",
           f"changes {' '.join(named)}" + (f"; also {', '.join(sorted(set(odd)))}" if odd else "")
           + ("" if named == wanted else f"; expected {' '.join(wanted)}"))

    # the committed tree of the frozen files, once as is and once patched
    if work.exists():
        shutil.rmtree(work)
    frozen = work / "frozen"
    patched = work / "patched"
    frozen.mkdir(parents=True)
    folders = sorted({name.split("/")[0] for name in named + wanted})
    archive = subprocess.run(["git", "archive", args.base, *folders], capture_output=True)
    if archive.returncode != 0:
        report(False, "base", f"git archive {args.base} {' '.join(folders)}: {archive.stderr.decode().strip()}")
        return 1
    subprocess.run(["tar", "-x", "-C", str(frozen)], input=archive.stdout, check=True)
    shutil.copytree(frozen, patched)

    # git apply takes no fuzz, and a hunk that needs an offset or a whitespace fix is
    # reported as well, so that the patch stays exact against the frozen files. Inside a
    # work tree git apply would skip paths outside the current folder, so the search for
    # a repository stops at the scratch folder.
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(work))
    applied = subprocess.run(["git", "apply", "--verbose", "--whitespace=error-all", str(patch)], cwd=patched,
                             capture_output=True, text=True, env=environment)
    loose = [line for line in applied.stderr.splitlines() if "offset" in line or "warning" in line]
    errors = [line for line in applied.stderr.splitlines() if line.startswith("error")]
    report(applied.returncode == 0 and not loose, "apply",
           f"{args.patch} on {args.base}" if applied.returncode == 0 and not loose
           else "; ".join(errors + loose) or "git apply failed")
    if applied.returncode != 0:
        return 1

    # what the patched tree differs in, file by file
    changed = run(["diff", "-rq", str(frozen), str(patched)])
    differing = sorted(re.findall(rf"^Files {re.escape(str(frozen))}/(\S+) and", changed.stdout, re.M))
    extra = [line for line in changed.stdout.splitlines() if not line.startswith("Files ")]
    report(differing == wanted and not extra, "result",
           f"the patched tree differs in {' '.join(differing) or 'nothing'}"
           + (f"; {'; '.join(extra)}" if extra else ""))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
