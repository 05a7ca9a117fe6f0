"""Writes eco/cases.patch from the case generator of eco/model.patch.

Run from the repository root: python3 eco/write_cases_patch.py
"""

import difflib
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases")
PATCH = os.path.join(ROOT, "eco", "cases.patch")


def apply(patch, folder):
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=handle, check=True)


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        lines = handle.readlines()
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n\\ No newline at end of file\n"
    return lines


def file_diff(name, old_path, new_path):
    old, new = read_lines(old_path), read_lines(new_path)
    if old == new:
        return ""
    old_label = f"a/{CASES}/{name}" if os.path.exists(old_path) else "/dev/null"
    new_label = f"b/{CASES}/{name}" if os.path.exists(new_path) else "/dev/null"
    return "".join(difflib.unified_diff(old, new, old_label, new_label))


def main():
    with tempfile.TemporaryDirectory() as work:
        for folder in ("model", "tests"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder),
                            ignore=shutil.ignore_patterns("__pycache__"))
        apply(os.path.join(ROOT, "eco", "model.patch"), work)

        # The patch in place keeps the README's text. Every case file is then written again, so that a
        # case the generator no longer writes shows as removed.
        if os.path.exists(PATCH):
            apply(PATCH, work)
        generated = os.path.join(work, CASES)
        for name in os.listdir(generated):
            if name.endswith(".hex"):
                os.remove(os.path.join(generated, name))
        subprocess.run([sys.executable, os.path.join("model", "gen_cases.py")], cwd=work, check=True,
                       stdout=subprocess.DEVNULL)

        committed = os.path.join(ROOT, CASES)
        names = sorted(set(os.listdir(committed)) | set(os.listdir(generated)))
        text = "".join(file_diff(name, os.path.join(committed, name), os.path.join(generated, name)) for name in names)

    with open(PATCH, "w") as handle:
        handle.write(text)
    print(f"eco/cases.patch: {text.count(chr(10) + '+++ ')} files changed")


if __name__ == "__main__":
    main()
