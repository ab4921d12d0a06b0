#!/usr/bin/env python3
"""Hand-off views manifest"""

import argparse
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
    args = parser.parse_args()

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
             "",
             "# bytes file"]
    lines += [f"{path.stat().st_size} {path.relative_to(args.views)}" for path in files]
    (args.views / NAME).write_text("\n".join(lines) + "\n")
    print(f"views_manifest: {len(files)} files of run {args.run} at commit {commit[:7]} ({state}) in {args.views / NAME}")


if __name__ == "__main__":
    main()
