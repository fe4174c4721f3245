#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_window.py : pin activity of a window from two SAIF dumps
# ----------------------------------------------------------------------------
"""Usage: saif_window.py SCOPE START_SAIF END_SAIF FROM_NS TO_NS OUTPUT

START_SAIF and END_SAIF count from time 0 of the same simulation and stop at
FROM_NS and TO_NS. OUTPUT gets one row per net of each cell right below SCOPE:
pin path, transitions per second and duty.
"""

import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def fail(message):
    sys.exit(f"saif_window: FAIL, {message}")


# ============================================================================
# SAIF reader
# ============================================================================

def read_saif(path, scope):
    """Returns (duration in s, {pin path: (T1 in s, TC)}) for nets below scope."""
    try:
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    timescale = None
    duration = None
    nets = {}
    instances = []
    depth = 0
    index = 0
    count = len(tokens)
    scope_path = scope.split("/")

    while index < count:
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1] if index + 1 < count else ""
            if keyword == "TIMESCALE":
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(tokens[index + 2:index + 4]).replace(")", ""))
                if not match:
                    fail(f"{path}: TIMESCALE not understood")
                timescale = int(match.group(1)) * UNITS[match.group(2)]
            elif keyword == "DURATION":
                duration = int(tokens[index + 2])
            elif keyword == "INSTANCE":
                instances.append((depth, tokens[index + 2]))
                index += 2
            elif keyword not in ("NET", "SAIFILE") and tokens[index + 2] == "(":
                # A net: (name (T0 n) (T1 n) ... (TC n))
                name = keyword.replace("\\", "")
                states = {}
                index += 2
                while tokens[index] == "(":
                    states[tokens[index + 1]] = int(tokens[index + 2])
                    if tokens[index + 3] != ")":
                        fail(f"{path}: net {name} not understood")
                    index += 4
                if tokens[index] != ")":
                    fail(f"{path}: net {name} not understood")
                # The netlist is flat, so only the cells right below the
                # scope carry pins; deeper scopes are inside the models.
                path_names = [name for _, name in instances]
                if len(path_names) == len(scope_path) + 1 and path_names[:-1] == scope_path:
                    if "T1" not in states or "TC" not in states:
                        fail(f"{path}: net {name} has no T1 or TC")
                    pin = f"{path_names[-1]}/{name}"
                    nets[pin] = (states["T1"], states["TC"])
                index += 1
                continue
            depth += 1
        elif token == ")":
            depth -= 1
            if instances and instances[-1][0] == depth:
                instances.pop()
        index += 1

    if timescale is None or duration is None:
        fail(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        fail(f"{path}: no net below scope {scope}")
    return duration * timescale, {pin: (high * timescale, toggles) for pin, (high, toggles) in nets.items()}


# ============================================================================
# Window
# ============================================================================

def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    scope, start_file, end_file, from_text, to_text, output_file = sys.argv[1:]
    from_ns, to_ns = float(from_text), float(to_text)
    if to_ns <= from_ns:
        fail(f"window {from_ns} to {to_ns} ns is empty")

    start_duration, start = read_saif(start_file, scope)
    end_duration, end = read_saif(end_file, scope)
    window = (to_ns - from_ns) * 1e-9
    for label, duration, stop in (("start", start_duration, from_ns), ("end", end_duration, to_ns)):
        if abs(duration - stop * 1e-9) > 1e-9:
            fail(f"{label} dump lasts {duration * 1e9:.1f} ns, expected {stop:.1f} ns")
    if set(start) != set(end):
        fail("the two dumps hold different nets")

    toggles_total = 0
    rows = []
    for pin in sorted(end):
        high = end[pin][0] - start[pin][0]
        toggles = end[pin][1] - start[pin][1]
        if toggles < 0 or high < -1e-12 or high > window + 1e-12:
            fail(f"{pin}: counts fall between the dumps, so the runs differ")
        toggles_total += toggles
        duty = min(max(high / window, 0.0), 1.0)
        rows.append(f"{pin} {toggles / window:.6e} {duty:.6f}\n")
    if toggles_total == 0:
        fail("no transition in the window")

    with open(output_file, "w") as output:
        output.writelines(rows)
    print(f"saif_window: {len(rows)} nets, {toggles_total} transitions in {to_ns - from_ns:.0f} ns")


if __name__ == "__main__":
    main()
