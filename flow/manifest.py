import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="list of a hand-off folder's files with their sizes and SHA-256 sums")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    files = [Path(name) for name in args.files]
    if any(path.parent != out.parent for path in files):
        sys.exit(f"manifest: every file must lie in {out.parent}")
    listed = {path.name for path in files} | {out.name}
    strays = sorted(path.name for path in out.parent.iterdir() if path.name not in listed)
    if strays:
        sys.exit(f"manifest: {out.parent} holds files that are no part of the hand-off: {', '.join(strays)}")

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    state = "with uncommitted changes in the working tree" if changes else "with a clean working tree"
    lines = [f"revision {args.revision}", f"built from commit {commit}, {state}", "", "file\tbytes\tsha256"]
    lines += [f"{path.name}\t{path.stat().st_size}\t{sha256(path)}" for path in sorted(files)]
    text = "\n".join(lines) + "\n"
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    print(f"{out}: {len(files)} files, commit {commit[:12]}, {state}")


if __name__ == "__main__":
    main()
