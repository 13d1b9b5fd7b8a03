#!/usr/bin/env python3
# Stage signature

import hashlib
import os
import re
import sys

BESIDE = re.compile(r"source \[file join \[file dirname \[info script\]\] ([\w.]+)\]")
SOURCED = re.compile(r"^\s*source (/[\w./-]+\.tcl)\s*$", re.MULTILINE)
TCL_SETTING = re.compile(r"::env\((\w+)\)")
PYTHON_SETTING = re.compile(r"(?:environ\.get\(|environ\[|getenv\()\s*[\"'](\w+)[\"']")

# Thread counts are left out, so that the pinned counts of make signoff rebuild nothing.
UNSIGNED = {"THREADS"}


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 23), b""):
            digest.update(block)
    return digest.hexdigest()


def settings_read(path):
    with open(path, errors="replace") as stream:
        text = stream.read()
    if path.endswith(".py"):
        return set(PYTHON_SETTING.findall(text)), []
    sourced = [os.path.join(os.path.dirname(path), name) for name in BESIDE.findall(text)] + SOURCED.findall(text)
    return set(TCL_SETTING.findall(text)), sourced


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signature.py SIGNATURE [FILE ...] [NAME=VALUE ...]")
    signature = sys.argv[1]
    files = [argument for argument in sys.argv[2:] if "=" not in argument]
    values = [argument for argument in sys.argv[2:] if "=" in argument]

    # Hash every file, and follow the scripts into the files they source and the settings they read
    lines = []
    names = set()
    seen = set()
    pending = list(files)
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            lines.append(f"file {path} missing")
            continue
        lines.append(f"file {path} {file_hash(path)}")
        if path.endswith((".tcl", ".sdc", ".py")):
            read, sourced = settings_read(path)
            names |= read - UNSIGNED
            pending.extend(sourced)

        # Files named by the settings read so far, such as a pin plan or the constraints
        if not pending:
            for name in sorted(names):
                for word in os.environ.get(name, "").split():
                    if word not in seen and os.path.isfile(word):
                        pending.append(word)

    lines += [f"setting {name}={os.environ[name]}" for name in sorted(names) if name in os.environ]
    lines += [f"value {value}" for value in values]
    text = "".join(line + "\n" for line in lines)

    # Rewrite the signature only when its content changed
    try:
        with open(signature) as stream:
            old = stream.read()
    except FileNotFoundError:
        old = None
    if text != old:
        os.makedirs(os.path.dirname(signature) or ".", exist_ok=True)
        with open(signature + ".part", "w") as stream:
            stream.write(text)
        os.replace(signature + ".part", signature)
        if old is None:
            print(f"signature: {signature} is new", file=sys.stderr)
        else:
            changed = sorted(" ".join(line.split()[1:2]) for line in set(text.splitlines()) - set(old.splitlines()))
            shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
            print(f"signature: {signature} changed: {shown}", file=sys.stderr)
    print(signature)


main()
