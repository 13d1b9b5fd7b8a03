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


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except FileNotFoundError:
        return None


def write(path, text, mtime_ns=None):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".part", "w") as stream:
        stream.write(text)
    if mtime_ns is not None:
        os.utime(path + ".part", ns=(mtime_ns, mtime_ns))
    os.replace(path + ".part", path)


def main():
    arguments = sys.argv[1:]
    dry_run = "--dry-run" in arguments
    arguments = [argument for argument in arguments if argument != "--dry-run"]
    if not arguments:
        sys.exit("usage: signature.py [--dry-run] SIGNATURE [FILE ...] [NAME=VALUE ...]")
    signature = arguments[0]
    files = [argument for argument in arguments[1:] if "=" not in argument]
    values = [argument for argument in arguments[1:] if "=" in argument]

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
            read_names, sourced = settings_read(path)
            names |= read_names - UNSIGNED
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

    # Keep the last signature that a build has seen while make -n tries another, so that going back to it
    # rebuilds nothing. A run that builds drops it.
    old = read(signature)
    kept = signature + ".kept"
    kept_text = read(kept)
    if kept_text is not None:
        kept_mtime, _, kept_text = kept_text.partition("\n")
    if text == old:
        if kept_text is not None and not dry_run:
            os.remove(kept)
    elif kept_text is not None and text == kept_text:
        write(signature, text, int(kept_mtime))
        os.remove(kept)
        print(f"signature: {signature} is back to its last built content", file=sys.stderr)
    else:
        if dry_run and kept_text is None and old is not None:
            write(kept, f"{os.stat(signature).st_mtime_ns}\n{old}")
        elif not dry_run and kept_text is not None:
            os.remove(kept)
        write(signature, text)
        if old is None:
            print(f"signature: {signature} is new", file=sys.stderr)
        else:
            changed = sorted(" ".join(line.split()[1:2]) for line in set(text.splitlines()) - set(old.splitlines()))
            shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
            print(f"signature: {signature} changed: {shown}", file=sys.stderr)
    print(signature)


main()
