#!/usr/bin/env python3
# Case patches of the ECO revisions

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["rtl", "model", "tb", "tests", "design.json"]

# revision folder and the title line of its case patch, in the order of the stack
REVISIONS = [
    ("eco/edge_penalty", "Edge-aware penalty: test cases"),
    ("eco/window_edge", "Window-edge rejection: test cases"),
]


def apply(patch_text, folder, name):
    result = subprocess.run(["patch", "-p1", "-s", "-N", "-r", "-", "--no-backup-if-mismatch", "-d", folder],
                            input=patch_text, text=True, capture_output=True)
    if result.returncode != 0:
        sys.exit("case_patches: %s does not apply\n%s%s" % (name, result.stdout, result.stderr))


def hand_written(patch_text):
    """The parts of a case patch that the generator does not write (every file but the .mem ones)."""
    lines = patch_text.splitlines(keepends=True)
    parts = []
    in_hunks = False
    for number, line in enumerate(lines):
        follows = lines[number + 1:number + 3]
        header = line.startswith("--- ") and len(follows) == 2 and follows[0].startswith("+++ ") and follows[1].startswith("@@")
        if line.startswith("diff ") or (header and (not parts or in_hunks)):
            parts.append([])
            in_hunks = False
        if parts:
            parts[-1].append(line)
            in_hunks = in_hunks or line.startswith("@@")
    kept = ["".join(part) for part in parts if not re.search(r"(?m)^\+\+\+ \S+\.mem\s*$", "".join(part))]
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Write tests.patch of each ECO revision from the revision's own generator.")
    parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        stack = os.path.join(work, "stack")
        os.makedirs(stack)
        for name in COPIED:
            source = os.path.join(ROOT, name)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(stack, name), ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy(source, stack)

        for folder, title in REVISIONS:
            patches = sorted(glob.glob(os.path.join(ROOT, folder, "*.patch")))
            tests_patch = os.path.join(ROOT, folder, "tests.patch")
            print("case_patches: %s" % folder, flush=True)

            # Apply the revision's other patches to the stack so far
            for path in patches:
                if path != tests_patch:
                    with open(path) as handle:
                        apply(handle.read(), stack, os.path.relpath(path, ROOT))

            # Keep the hand-written files of the case patch and regenerate the cases
            before = os.path.join(work, "a")
            after = os.path.join(work, "b")
            for path in (before, after):
                shutil.rmtree(path, ignore_errors=True)
            shutil.copytree(stack, before)
            shutil.copytree(stack, after)
            with open(tests_patch) as handle:
                apply(hand_written(handle.read()), after, os.path.relpath(tests_patch, ROOT) + " (files other than cases)")
            environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
            result = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=after, env=environment,
                                    text=True, capture_output=True)
            if result.returncode != 0:
                sys.exit("case_patches: the generator failed in %s\n%s%s" % (folder, result.stdout, result.stderr))

            # Write the difference of the case folder
            result = subprocess.run(["diff", "-ruN", "a/tests/cases", "b/tests/cases"], cwd=work, text=True, capture_output=True)
            if result.returncode > 1:
                sys.exit("case_patches: diff failed\n%s" % result.stderr)
            body = re.sub(r"(?m)^((?:---|\+\+\+) \S+)\t.*$", r"\1", result.stdout)
            with open(tests_patch, "w") as handle:
                handle.write("%s, written by flow/case_patches.py with model/gen_cases.py\n\n" % title)
                handle.write(body)
            files = len(re.findall(r"(?m)^diff ", body))
            print("case_patches: wrote %s, %d files" % (os.path.relpath(tests_patch, ROOT), files), flush=True)

            # Continue from the revision's cases
            shutil.rmtree(stack)
            shutil.copytree(after, stack)


if __name__ == "__main__":
    main()
