#!/usr/bin/env python3
# ============================================================================
# ghost_cases.py : ghost-suppression cases for the top-level testbench
# ============================================================================
#
# usage: ghost_cases.py [--check]
#
# Writes tests/cases/ghost_NAME.txt for the bench's +test=ghost +case=NAME
# runs, or with --check compares them with what it would write. Each case
# lists its settings, every line's targets, levels and sample pulses for
# each pair, the real returns, the lists that this script's own model
# expects, and bounds on the records that the run counts.
#
# The model here is written from the specification apart from the bench's,
# and each case is also run through model variants that break one rule of
# the change. A case that cannot tell a variant from the rule stops the
# script, because its run would not catch that fault.

import argparse
import pathlib
import sys

# ---------------------------------------------------------------- sizes
BINS           = 1024
CODE_LENGTH    = 32
WINDOW_SAMPLES = 4 * 265
LIST_LENGTH    = 3
FOLDER         = pathlib.Path(__file__).resolve().parent


# ---------------------------------------------------------------- Golay pair
def golay_codes():
    code_a, code_b = [1], [1]
    for _ in range(5):
        code_a, code_b = code_a + code_b, code_a + [-chip for chip in code_b]
    return code_a, code_b


CODE_A, CODE_B = golay_codes()


# ---------------------------------------------------------------- rules and their variants
class Rules:
    """The change as specified. A variant overrides one attribute."""

    def __init__(self, **changes):
        self.full_scale  = (127, -128)
        self.code_span   = CODE_LENGTH
        self.moved_share = True
        self.moved_whole = 0
        self.use_a       = True
        self.use_b       = True
        self.backward    = True
        self.window_bins = lambda ghost_win: 4 * ghost_win
        self.replace_tie = False
        self.flag        = True
        self.run_clip    = "first"
        self.flag_ties   = "bin"
        self.blind_lane  = None
        for key, value in changes.items():
            setattr(self, key, value)


VARIANTS = {
    "frozen rule":               Rules(window_bins=lambda ghost_win: 0, flag=False),
    "no flag":                   Rules(flag=False),
    "no backward suppression":   Rules(backward=False),
    "window 4 bins short":       Rules(window_bins=lambda ghost_win: max(4 * ghost_win - 4, 1)),
    "window 4 bins long":        Rules(window_bins=lambda ghost_win: 4 * ghost_win + 4),
    "equal values replace":      Rules(replace_tie=True),
    "code window 31 samples":    Rules(code_span=31),
    "code window 33 samples":    Rules(code_span=33),
    "only +127 full scale":      Rules(full_scale=(127,)),
    "only -128 full scale":      Rules(full_scale=(-128,)),
    "moved flag without share":  Rules(moved_share=False),
    "moved flag one bin late":   Rules(moved_whole=1),
    "A flags ignored":           Rules(use_a=False),
    "B flags ignored":           Rules(use_b=False),
    "flat top flag at last bin": Rules(run_clip="last"),
    "kept peak loses ties":      Rules(flag_ties="last"),
    "lane 0 blind to -128":      Rules(blind_lane=0),
    "lane 1 blind to -128":      Rules(blind_lane=1),
    "lane 2 blind to -128":      Rules(blind_lane=2),
    "lane 3 blind to -128":      Rules(blind_lane=3),
}


def clip(value):
    return max(-128, min(127, value))


def window(shot, phase, is_b):
    code = CODE_B if is_b else CODE_A
    samples = [0] * WINDOW_SAMPLES
    for bin_, amplitude in shot.targets:
        for i in range(CODE_LENGTH):
            samples[phase + bin_ + i] += amplitude * code[i]
    for sample, value in shot.pulses:
        samples[phase + sample] += value
    return [clip(value) for value in samples]


def correlate(samples, phase, is_b):
    code = CODE_B if is_b else CODE_A
    return [sum(code[i] * samples[phase + k + i] for i in range(CODE_LENGTH)) for k in range(BINS)]


def clipped_bins(samples, phase, rules):
    # A blind lane misses -128 in the samples of its place in the word
    full = [value in rules.full_scale and not (value == -128 and rules.blind_lane == index % 4)
            for index, value in enumerate(samples)]
    span = rules.code_span
    return [any(full[phase + k + CODE_LENGTH - span:phase + k + CODE_LENGTH]) for k in range(BINS)]


def stored(values, bin_):
    return values[bin_] if 0 <= bin_ < BINS else 0


def pair_sum(profile_a, profile_b, clips_a, clips_b, offset, rules):
    shift   = -offset
    whole   = shift >> 3
    eighths = shift & 7
    summed, clips = [], []
    for k in range(BINS):
        moved = ((8 - eighths) * stored(profile_a, k + whole) + eighths * stored(profile_a, k + whole + 1)) >> 3
        summed.append(profile_b[k] + moved)
        first = k + whole + rules.moved_whole
        moved_clip = bool(stored(clips_a, first)) or (rules.moved_share and eighths != 0
                                                      and bool(stored(clips_a, first + 1)))
        clips.append((rules.use_b and clips_b[k]) or (rules.use_a and moved_clip))
    return summed, clips


def maxima(summed, threshold):
    found = []
    for k in range(BINS):
        if not (k == 0 or summed[k] > summed[k - 1]) or summed[k] <= threshold:
            continue
        after = k + 1
        while after < BINS and summed[after] == summed[k]:
            after += 1
        if after == BINS or summed[after] < summed[k]:
            found.append((k, after - 1))
    return found


def detections(summed, clips, threshold, ghost_win, rules):
    """The list of three (bin, value, flag) entries, strongest first."""
    window_bins = rules.window_bins(ghost_win) if ghost_win else 0
    kept = []
    held = None
    for first, last in maxima(summed, threshold):
        clipped = clips[first] if rules.run_clip == "first" else clips[last]
        if window_bins == 0 or not clipped:
            kept.append((first, False))
        elif held is None:
            held = first
        elif first - held > window_bins:
            kept.append((held, True))
            held = first
        elif summed[first] > summed[held] or (rules.replace_tie and summed[first] == summed[held]):
            if not rules.backward:
                kept.append((held, True))
            held = first
    if held is not None:
        kept.append((held, True))
    if rules.flag_ties == "bin":
        kept.sort(key=lambda entry: (-summed[entry[0]], entry[0]))
    else:
        kept.sort(key=lambda entry: (-summed[entry[0]], entry[1], entry[0]))
    return [(bin_, summed[bin_], flag and rules.flag) for bin_, flag in kept[:LIST_LENGTH]]


# ---------------------------------------------------------------- scenes
class Shot:
    def __init__(self):
        self.targets = []
        self.pulses  = []


class Case:
    def __init__(self, name, title, threshold, ghost_win, phase=1, az_last=511, scale=0):
        self.name      = name
        self.title     = title
        self.threshold = threshold
        self.ghost_win = ghost_win
        self.phase     = phase
        self.az_last   = az_last
        self.scale     = scale
        self.windows   = {}
        self.lines     = []

    def pair(self, serial):
        while len(self.lines) <= serial:
            self.lines.append({})
        return self.lines[serial]

    def shots(self, serial, line):
        return self.pair(serial).setdefault(line, {"a": Shot(), "b": Shot(), "real": [], "text": []})

    def target(self, serial, line, shots, bin_, amplitude, real=True):
        entry = self.shots(serial, line)
        for shot in shots:
            entry[shot].targets.append((bin_, amplitude))
        entry["text"].append(f"target {serial} {line} {shots} {bin_} {amplitude}")
        if real and bin_ not in entry["real"]:
            entry["real"].append(bin_)

    def pulse(self, serial, line, shots, sample, value):
        entry = self.shots(serial, line)
        for shot in shots:
            entry[shot].pulses.append((sample, value))
        entry["text"].append(f"pulse {serial} {line} {shots} {sample} {value}")

    # A level is a run of equal samples over the window, or part of it
    def level(self, serial, line, shots, first, count, value):
        entry = self.shots(serial, line)
        for shot in shots:
            for sample in range(first, first + count):
                if 0 <= self.phase + sample < WINDOW_SAMPLES:
                    entry[shot].pulses.append((sample, value))
        entry["text"].append(f"level {serial} {line} {shots} {first} {count} {value}")

    def window_of(self, serial):
        value = self.ghost_win
        for first, ghost_win in sorted(self.windows.items()):
            if first <= serial:
                value = ghost_win
        return value


# ---------------------------------------------------------------- estimator
# With AZ_LAST at 0 every pair is a frame of one step. A pair's B shot takes
# the offset of the list two pairs before against the one before it, from
# the third pair on. Only lists that have an entry count.
def rate_offset(range_new, range_old, scale):
    scaled = ((range_new - range_old) * scale) >> 16
    return max(-128, min(127, scaled))


def evaluate(case, rules, line_rules=None):
    """Lists for every pair and line, with the offset that each B shot took.
    line_rules, when given, maps a line to the rules that its detector
    follows in place of rules, as a fault in one instance would."""
    results = []
    history = {}
    for serial, lines in enumerate(case.lines):
        pair_results = {}
        for line in range(8):
            entry = lines.get(line, {"a": Shot(), "b": Shot(), "real": [], "text": []})
            rules_here = (line_rules or {}).get(line, rules)
            ranks = history.setdefault(line, [])
            offset = 0
            if case.scale and case.az_last == 0 and len(ranks) >= 2 and ranks[-1] is not None \
                    and ranks[-2] is not None:
                offset = rate_offset(8 * ranks[-1], 8 * ranks[-2], case.scale)
            samples_a = window(entry["a"], case.phase, False)
            samples_b = window(entry["b"], case.phase, True)
            profile_a = correlate(samples_a, case.phase, False)
            profile_b = correlate(samples_b, case.phase, True)
            clips_a = clipped_bins(samples_a, case.phase, rules_here)
            clips_b = clipped_bins(samples_b, case.phase, rules_here)
            summed, clips = pair_sum(profile_a, profile_b, clips_a, clips_b, offset, rules_here)
            found = detections(summed, clips, case.threshold, case.window_of(serial), rules_here)
            ranks.append(found[0][0] if found else None)
            pair_results[line] = (offset, found, summed, clips)
        results.append(pair_results)
    return results


def record_counts(case, results):
    counts = {"real_records": 0, "ghost_records": 0, "flagged_records": 0}
    for serial, pair_results in enumerate(results):
        for line, (_, found, _, _) in pair_results.items():
            real = case.lines[serial].get(line, {"real": []})["real"]
            for bin_, _, flag in found:
                counts["real_records" if bin_ in real else "ghost_records"] += 1
                counts["flagged_records"] += int(flag)
    return counts


def hardware_paths(case, results):
    """Group events that take the detector's rarer paths."""
    paths = set()
    for serial, pair_results in enumerate(results):
        window_bins = 4 * case.window_of(serial)
        if not window_bins:
            continue
        for line, (_, found, summed, clips) in pair_results.items():
            held = None
            previous = None
            word_first = None
            for first, last in maxima(summed, case.threshold):
                if word_first is not None and word_first[1] // 4 == last // 4 and clips[first] \
                        and held is not None and held != word_first[0] and first - held > window_bins:
                    paths.add("second peak of a word leaves the held peak's group")
                word_first = (first, last) if word_first is None or word_first[1] // 4 != last // 4 else None
                if not clips[first]:
                    continue
                if previous is not None and previous[1] // 4 == last // 4 and first - previous[0] > window_bins:
                    paths.add("flat top leaves its group beside a later peak")
                if held is not None:
                    apart = first - held
                    if apart == window_bins:
                        paths.add("peak exactly at the window")
                    if apart == window_bins + 1:
                        paths.add("peak one bin beyond the window")
                    if apart <= window_bins and summed[first] == summed[held]:
                        paths.add("equal clipped peaks in one group")
                    if apart <= window_bins and summed[first] > summed[held]:
                        paths.add("later peak replaces the held one")
                if held is None or first - held > window_bins or summed[first] > summed[held]:
                    held = first
                previous = (first, last)
    return paths


# ---------------------------------------------------------------- cases
def retro_scene(case):
    # Each line has an ambient level of 110 codes, which the retroreflector's
    # echo of 240 clips at both rails. Its pair sum keeps 64 * 127.5 at the
    # echo, but the level vanishes under it, and the hole leaves sidelobes
    # 11 and 15 bins early that exceed the two weak real returns.
    bins = [400, 130, 900, 611, 256, 777, 345, 520]
    for serial in range(2):
        for line in range(8):
            retro = bins[line] + 37 * serial
            case.level(serial, line, "ab", -3, WINDOW_SAMPLES + 3, 110)
            case.target(serial, line, "ab", retro, 240)
            case.target(serial, line, "ab", (retro + 300) % 960 + 32, 3)
            case.target(serial, line, "ab", (retro + 610) % 960 + 32, 2)


def build_retro():
    case = Case("retro", "retroreflector whose clipped echo leaves ghost returns", threshold=950, ghost_win=8)
    retro_scene(case)
    return case


def build_retro_window0():
    case = Case("retro_window0", "the retroreflector with GHOST_WIN 0, as at freeze", threshold=950, ghost_win=0)
    retro_scene(case)
    return case


def build_overlap():
    case = Case("overlap", "clipped peaks whose windows meet or overlap", threshold=300, ghost_win=4, phase=2)

    # Pair 0, window of 16 bins: two clipped echoes 12 to 40 bins apart
    for line, apart in enumerate([12, 20, 40, 16, 17]):
        case.level(0, line, "ab", -3, WINDOW_SAMPLES + 3, -60)
        case.target(0, line, "ab", 300, 230)
        case.target(0, line, "ab", 300 + apart, 200)

    # Equal returns 8 bins apart, clipped by one full-scale sample that adds
    # the same to both
    case.target(0, 5, "ab", 500, 40)
    case.target(0, 5, "ab", 508, 40)
    case.pulse(0, 5, "a", 508, 300)

    # A flat top at 700 to 703 whose last three bins reach a full-scale
    # sample at 732 in both shots, which adds nothing to the top or to the
    # clipped peak at 705, because the codes' chips 29 to 31 are opposite.
    # The return at 712 makes that sample 0 before the pulse.
    for bin_ in range(700, 704):
        case.target(0, 5, "ab", bin_, 8)
    case.target(0, 5, "ab", 705, 12)
    case.target(0, 5, "ab", 712, -20, real=False)
    case.pulse(0, 5, "ab", 732, 127)

    # A full-scale sample at either end of a return's code window, in one shot
    case.target(0, 6, "ab", 200, 50)
    case.target(0, 6, "ab", 214, 30)
    case.pulse(0, 6, "b", 231, -300)
    case.target(0, 6, "ab", 600, 50)
    case.target(0, 6, "ab", 614, 30)
    case.pulse(0, 6, "a", 614, 300)
    case.target(0, 6, "ab", 800, 50)
    case.target(0, 6, "ab", 790, 30)
    case.pulse(0, 6, "b", 822, 300)

    # An unclipped return inside a clipped peak's window is kept
    case.target(0, 7, "ab", 400, 230)
    case.target(0, 7, "ab", 420, 20)
    case.target(0, 7, "ab", 480, 10)

    # Pair 1, window of 4 bins: a clipped flat top of four bins ends in the
    # word of the next clipped peak, five bins after the top's first bin,
    # while the peak ten bins before the top leaves its group. The pulse
    # meets chips 7 to 10 of the top's returns, which are all +1.
    case.windows[1] = 1
    for line in range(8):
        top = 4 * ((200 + 40 * line) // 4) + 1
        case.target(1, line, "ab", top - 10, 9)
        for bin_ in range(top, top + 4):
            case.target(1, line, "ab", bin_, 8)
        case.target(1, line, "ab", top + 5, 7 + line % 2)
        case.pulse(1, line, "a", top + 10, 300)

    # Pair 2, window of 16 bins again. Lines 0 and 1: a clipped peak and an
    # unclipped return four bins after it with the same pair sum, 4,096 -
    # 192, because a sample of -128 at the peak's first chip takes 192 from
    # it. The list must keep the lower bin first although the held peak
    # reaches it after the return. Lines 2 and 3: an unclipped return and a
    # clipped one end in one word, more than 16 bins after a held peak, so
    # the second one starts a new group.
    case.windows[2] = 4
    for line, peak in ((0, 100), (1, 200)):
        case.target(2, line, "ab", peak, 64)
        case.target(2, line, "ab", peak + 4, 61)
        case.pulse(2, line, "a", peak, -300)
    for line, later in ((2, 20), (3, 70)):
        case.target(2, line, "ab", 300, 60)
        case.pulse(2, line, "a", 310, 300)
        case.target(2, line, "ab", 340, 30)
        case.target(2, line, "ab", 342, later)
        case.pulse(2, line, "a", 373, 300)
    return case


def build_edges():
    case = Case("edges", "clipped peaks at both profile edges, with moving A profiles", threshold=560,
                ghost_win=8, phase=3, az_last=0, scale=16384)
    # Echo depths from each edge. With one step a frame and a scale of
    # 16,384, each B shot moves its A profile by a quarter of the change of
    # the rank 0 bin between the two pairs before it.
    inward = [4, 4, 8, 5, 8, 4, 0, 4, 1]
    for serial, depth in enumerate(inward):
        for line in range(8):
            low = line % 2 == 0
            a_only = line >= 4
            echo = depth + line // 2 if low else 1023 - depth - line // 2
            if low:
                # Sidelobes 17 and 21 bins after an echo under a level of -110
                case.level(serial, line, "ab", -3, WINDOW_SAMPLES + 3, -110)
            else:
                # Sidelobes 11 and 15 bins before an echo under a level of 60
                case.level(serial, line, "ab", -3, WINDOW_SAMPLES + 3, 60)
            case.target(serial, line, "a", echo, 240)
            case.target(serial, line, "b", echo, 110 if a_only else 240)
            side = 1 if low else -1
            for apart in (30, 33, 36):
                case.target(serial, line, "ab", echo + side * apart, 26 if low else 4)
    return case


def build_lines():
    case = Case("lines", "a clipped peak on one line beside a normal return on the other",
                threshold=400, ghost_win=8, phase=0)
    # The lines of each partition take turns: one has a retroreflector under
    # a level, the other normal returns at the same bin and 20 bins after it
    for serial in range(2):
        for line in range(8):
            base = 300 + 60 * (line // 2) + 100 * serial
            if line % 2 == serial % 2:
                case.level(serial, line, "ab", -3, WINDOW_SAMPLES + 3, 90)
                case.target(serial, line, "ab", base, 240)
                case.target(serial, line, "ab", base + 200, 2)
            else:
                case.target(serial, line, "ab", base, 60)
                case.target(serial, line, "ab", base + 20, 30)
                case.target(serial, line, "ab", base - 11, 20)
    # Pairs 2 and 3 clip at -128 alone, one sample at a time, each in
    # another place of the four-sample word: on every line a return of 60
    # has a single sample of -200 in its code window, so that its flag
    # depends on one lane's detection of -128 as full scale. Two returns a
    # pair, 200 bins apart, leave room in the list of three.
    for serial in (2, 3):
        for line in range(8):
            for event in range(2):
                lane = 2 * (serial - 2) + event
                base = 300 + 200 * event + 8 * line
                case.target(serial, line, "ab", base, 60)
                case.pulse(serial, line, "ab", base + 8 + lane, -200)
    return case


CASES = [build_retro, build_retro_window0, build_overlap, build_edges, build_lines]

# The variants that each case must tell from the rule
MUST_CATCH = {
    "retro":         ["frozen rule", "no flag", "no backward suppression"],
    "retro_window0": [],
    "overlap":       ["frozen rule", "window 4 bins short", "window 4 bins long", "equal values replace",
                      "code window 31 samples", "code window 33 samples", "only +127 full scale",
                      "only -128 full scale", "A flags ignored", "B flags ignored", "flat top flag at last bin",
                      "kept peak loses ties"],
    "edges":         ["frozen rule", "no backward suppression", "moved flag without share",
                      "moved flag one bin late", "A flags ignored"],
    "lines":         ["frozen rule", "no flag"],
}


# The variants that each case must tell from the rule on every line alone,
# as a fault in one line's instance would be
MUST_CATCH_EACH_LINE = {
    "retro":         [],
    "retro_window0": [],
    "overlap":       [],
    "edges":         [],
    "lines":         ["only +127 full scale"] + [f"lane {lane} blind to -128" for lane in range(4)],
}


# The detector's rarer paths that each case must take
MUST_TAKE = {
    "retro":         [],
    "retro_window0": [],
    "overlap":       ["flat top leaves its group beside a later peak", "peak exactly at the window",
                      "peak one bin beyond the window", "equal clipped peaks in one group",
                      "second peak of a word leaves the held peak's group"],
    "edges":         ["later peak replaces the held one"],
    "lines":         [],
}


# ---------------------------------------------------------------- output
def case_text(case):
    rules = Rules()
    results = evaluate(case, rules)
    counts = record_counts(case, results)
    lines = [
        "# " + "=" * 76,
        f"# ghost_{case.name}.txt : {case.title}",
        "# " + "=" * 76,
        "# Written by ghost_cases.py. Edit the script, not this file.",
        "",
        f"config 400 16 {case.threshold} {case.phase} {case.az_last} {case.scale} {case.ghost_win}",
        f"pairs {len(case.lines)}",
    ]
    for first, ghost_win in sorted(case.windows.items()):
        lines.append(f"window {first} {ghost_win}")
    for serial, pair in enumerate(case.lines):
        lines.append("")
        lines.append(f"# pair {serial}")
        for line in sorted(pair):
            lines.extend(pair[line]["text"])
            for bin_ in pair[line]["real"]:
                lines.append(f"real {serial} {line} {bin_}")
        for line in range(8):
            offset, found, _, _ = results[serial][line]
            fields = " ".join(f"{bin_} {value} {int(flag)}" for bin_, value, flag in found)
            lines.append(f"expect {serial} {line} {offset} {len(found)} {fields}".rstrip())
    lines.append("")
    for name in ("real_records", "ghost_records", "flagged_records"):
        lines.append(f"require {name} {counts[name]} {counts[name]}")
    return "\n".join(lines) + "\n", results, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    faults = 0
    for build in CASES:
        case = build()
        text, results, counts = case_text(case)

        # Variants that the case must catch
        for name in MUST_CATCH[case.name]:
            if evaluate(case, VARIANTS[name]) == results:
                print(f"FAIL {case.name}: the case cannot tell '{name}' from the rule")
                faults += 1
        for name in MUST_CATCH_EACH_LINE[case.name]:
            for line in range(8):
                varied = evaluate(case, Rules(), {line: VARIANTS[name]})
                if all(varied[serial][line][1] == results[serial][line][1] for serial in range(len(results))):
                    print(f"FAIL {case.name}: line {line} alone cannot tell '{name}' from the rule")
                    faults += 1
        caught = [name for name, rules in VARIANTS.items() if evaluate(case, rules) != results]
        paths = sorted(hardware_paths(case, results))
        for name in MUST_TAKE[case.name]:
            if name not in paths:
                print(f"FAIL {case.name}: no group event takes the path '{name}'")
                faults += 1
        print(f"{case.name}: {counts}; tells {len(caught)} of {len(VARIANTS)} variants; paths: {', '.join(paths)}")

        path = FOLDER / f"ghost_{case.name}.txt"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"FAIL {path.name} differs from the script's output")
                faults += 1
        else:
            path.write_text(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
