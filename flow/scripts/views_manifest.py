#!/usr/bin/env python3
"""Hand-off views manifest"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

NAME = "MANIFEST"


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views_manifest: error: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="List every hand-off file with its size, run and commit")
    parser.add_argument("views", type=Path)
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--database", required=True, help="database the views were written from")
    parser.add_argument("--signoff", required=True, type=Path,
                        help="report.json of the sign-off command's run on the same database")
    args = parser.parse_args()

    # The views are signed off only where that run's verdict is PASS
    if not args.signoff.is_file():
        sys.exit(f"views_manifest: error: no sign-off report {args.signoff}; set VIEWS_SIGNOFF to the report of "
                 "the sign-off run on this database")
    try:
        verdict = json.loads(args.signoff.read_text())["verdict"]
    except (ValueError, KeyError) as error:
        sys.exit(f"views_manifest: error: {args.signoff} gives no verdict ({error})")
    if not isinstance(verdict, str) or not verdict or " " in verdict:
        sys.exit(f"views_manifest: error: {args.signoff} gives an unreadable verdict {verdict!r}")

    commit = git("rev-parse", "HEAD")
    state = "modified" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    files = sorted(path for path in args.views.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        sys.exit(f"views_manifest: error: no files in {args.views}")

    lines = ["# senlis_ifmux hand-off views",
             f"run {args.run}",
             f"commit {commit}",
             f"worktree {state}",
             f"database {args.database}",
             "# the block is signed off only where the verdict of the sign-off report below is PASS",
             f"signoff_verdict {verdict}",
             f"signed_off {'yes' if verdict == 'PASS' else 'no'}",
             f"signoff_report {args.signoff.resolve()}",
             "",
             "# bytes file"]
    lines += [f"{path.stat().st_size} {path.relative_to(args.views)}" for path in files]
    (args.views / NAME).write_text("\n".join(lines) + "\n")
    print(f"views_manifest: {len(files)} files of run {args.run} at commit {commit[:7]} ({state}) in {args.views / NAME}")


if __name__ == "__main__":
    main()
