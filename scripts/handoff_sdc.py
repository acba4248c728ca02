"""Constraints of each sign-off mode as single SDC files for the hand-off."""

import argparse
import os
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def modes(config):
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("mode", [])
    if not entries:
        raise ValueError("%s lists no mode" % config)
    return [(entry["name"], entry["sdc"]) for entry in entries]


def inline(path, chain=()):
    # a sourced file resolves beside the file that sources it, as in the timer
    if path in chain:
        raise ValueError("%s sources itself through %s" % (path, " > ".join(chain)))
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    lines = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = SOURCE.match(line)
        if match:
            lines += inline(os.path.normpath(os.path.join(os.path.dirname(path), match.group(1))), chain + (path,))
        elif re.match(r"^\s*source\b", line):
            raise ValueError("%s:%d: a source that cannot be inlined: %s" % (path, number, line.strip()))
        else:
            lines.append(line)
    return lines


def mode_sdc(files):
    lines = []
    for path in files:
        lines += inline(os.path.normpath(path))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[mode]] entries")
    parser.add_argument("--prefix", default="brx_chip", help="file name before _MODE.sdc")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--names", action="store_true", help="print the mode names")
    action.add_argument("--write", metavar="DIR", help="write one SDC per mode into DIR")
    action.add_argument("--check", metavar="DIR", help="compare the SDC files in DIR with the modes")
    args = parser.parse_args()

    try:
        entries = modes(args.config)
        expected = {"%s_%s.sdc" % (args.prefix, name): mode_sdc(files) for name, files in entries}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("handoff_sdc: %s" % error, file=sys.stderr)
        return 1

    if args.names:
        print(" ".join(name for name, _ in entries))
        return 0

    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for name, text in expected.items():
            with open(os.path.join(args.write, name), "w") as handle:
                handle.write(text)
        return 0

    # every mode once, each as sign-off reads it, and no other constraint file
    failures = []
    present = sorted(name for name in os.listdir(args.check) if name.endswith(".sdc"))
    for name in present:
        if name not in expected:
            failures.append("%s is not the SDC of a sign-off mode" % name)
    for name, text in expected.items():
        path = os.path.join(args.check, name)
        if not os.path.isfile(path):
            failures.append("%s is missing" % name)
            continue
        handed = open(path).read().splitlines()
        wanted = text.splitlines()
        if handed != wanted:
            line = next((number for number, (one, other) in enumerate(zip(handed, wanted), 1) if one != other),
                        min(len(handed), len(wanted)) + 1)
            failures.append("%s differs from the mode's files from line %d" % (name, line))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    for name, files in entries:
        print("PASS %s_%s.sdc: %s" % (args.prefix, name, " ".join(files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
