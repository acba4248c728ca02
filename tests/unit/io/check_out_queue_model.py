import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.out_queue import bus_invert, decode, lane_state


def toggled(before, after):
    return bin(before ^ after).count("1")


def check_exhaustive():
    failures = 0
    for previous in range(512):
        for byte in range(256):
            data_lines, invert_line = bus_invert(previous, byte)
            lines = lane_state(data_lines, invert_line)
            plain = toggled(previous, byte)
            if decode(data_lines, invert_line) != byte:
                failures += 1
            elif toggled(previous, lines) > 4:
                failures += 1
            elif invert_line != (1 if plain >= 5 else 0):
                failures += 1
    return failures


def check_trace(path):
    failures = 0
    lines = Path(path).read_text().split("\n")
    beats = [line for line in lines if line.strip()]
    if not beats:
        print(f"{path}: no beats")
        return 1
    for number, line in enumerate(beats, 1):
        fields = line.split()
        if len(fields) != 3:
            print(f"{path}:{number}: unparsed line {line!r}")
            failures += 1
            continue
        previous, byte, driven = (int(field, 16) for field in fields)
        data_lines, invert_line = bus_invert(previous, byte)
        if lane_state(data_lines, invert_line) != driven:
            print(f"{path}:{number}: lines {driven:03x}, model {lane_state(data_lines, invert_line):03x}")
            failures += 1
    print(f"{path}: {len(beats)} lane codes compared")
    return failures


def main():
    results = {"exhaustive": check_exhaustive()}
    for path in sys.argv[1:]:
        results[path] = check_trace(path)
    failed = sum(1 for count in results.values() if count)
    for name, count in results.items():
        print(f"{name}: {'fail' if count else 'pass'} ({count} mismatches)")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
