#!/usr/bin/env python3
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import topn_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
KEY_MASK = (1 << 64) - 1
WORD = model.WORD_MASK
SPACED_GAP = 40


def random_rows(generator, count, keys=lambda g: g.getrandbits(64), present=1.0, a=lambda g: g.getrandbits(32), b=lambda g: g.getrandbits(32)):
    return [model.Tuple(keys(generator), a(generator), b(generator), generator.random() < present) for _ in range(count)]


def beats_of(rows):
    rows = rows + [model.Tuple(0, 0, 0, False)] * (-len(rows) % 4)
    return [rows[index:index + 4] for index in range(0, len(rows), 4)]


def write_case(name, config, beats, gap, note, first_row=0, first_insert=0):
    outcome = model.run_query(config, beats, first_row)
    rows, *inserts = model.counters(outcome, gap, first_row, first_insert)
    lines = [f"// Written by scripts/gen_cases.py from model/topn_model.py; do not edit. Case {name}: {note}"]

    # SETUP
    lines.append("// limits A_LO A_HI B_LO B_HI")
    lines.append(model.record(model.RECORD_LIMITS, (config.a_lo << 96) | (config.a_hi << 64) | (config.b_lo << 32) | config.b_hi))
    lines.append("// TOP_N, beats, idle cycles before each beat (0: the run's own gaps)")
    lines.append(model.record(model.RECORD_SETUP, (config.top_n << 96) | (len(beats) << 64) | (gap << 32)))
    lines.append("// ROWS, least and most INSERTS")
    lines.append(model.record(model.RECORD_COUNTERS, (rows << 64) | (inserts[0] << 32) | inserts[1]))
    if first_row or first_insert:
        lines.append("// ROWS and INSERTS preloaded in SCAN before the first beat")
        lines.append(model.record(model.RECORD_PRELOAD, (first_row << 64) | first_insert))

    # PACKET
    for number, beat in enumerate(beats):
        lines.append(f"// beat {number}" + (" with rows_tlast" if number == len(beats) - 1 else ""))
        lines += [model.record(model.RECORD_PRESENT if row.present else model.RECORD_ABSENT, row.word()) for row in beat]

    # RESULTS
    lines.append(f"// {len(outcome.results)} results, worst kept row first")
    lines += [model.record(model.RECORD_RESULT, word) for word in outcome.words()]
    lines.append(model.record(model.RECORD_END, 0))
    (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")
    return outcome


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20260101)
    half = lambda g: g.getrandbits(31)
    written = []

    # N LIMITS
    rows = random_rows(generator, 240, present=0.9, a=lambda g: g.getrandbits(32), b=half)
    written.append(write_case("n1_random", model.Config(1, 0, 0x7FFFFFFF, 0, WORD), beats_of(rows), 0, "N = 1 with random keys"))
    rows = random_rows(generator, 96, keys=lambda g: g.getrandbits(20), a=lambda g: g.choice([5, 0x90000000]))
    written.append(write_case("n1_spaced", model.Config(1, 0, 0x7FFFFFFF, 0, WORD), beats_of(rows), SPACED_GAP,
                              "N = 1 with idle cycles between beats, so INSERTS is exact"))
    rows = random_rows(generator, 2400)
    written.append(write_case("n1024_full", model.Config(1024), beats_of(rows), 0, "N = 1,024 and 2,400 survivors fill every heap level"))
    rows = random_rows(generator, 600, present=0.75, a=lambda g: g.getrandbits(32))
    written.append(write_case("n1024_partial", model.Config(1024, 0x40000000, 0xBFFFFFFF, 0, WORD), beats_of(rows), 0,
                              "N = 1,024 with fewer survivors, so the drain pops EMPTY first"))

    # EMPTY SCANS
    rows = random_rows(generator, 24, present=0.0)
    written.append(write_case("empty_absent", model.Config(8), beats_of(rows), 0, "no present tuple"))
    rows = random_rows(generator, 40)
    written.append(write_case("empty_filtered", model.Config(8, 0x80000000, 0x7FFFFFFF, 0, WORD), beats_of(rows), 0,
                              "present tuples but none survives (A_LO above A_HI)"))

    # TKEEP
    rows = random_rows(generator, 320, present=0.45)
    written.append(write_case("tkeep_mix", model.Config(16), beats_of(rows), 0, "absent tuples in every position"))

    # EQUAL KEYS
    rows = random_rows(generator, 160, keys=lambda g: g.choice([5, 7, 9, 9, 9]))
    written.append(write_case("equal_keys", model.Config(6), beats_of(rows), 0, "many equal keys, the earlier locator wins"))
    rows = [model.Tuple(100, 1, 1)] * 4 + [model.Tuple(100, 1, 1)] * 8 + [model.Tuple(101, 1, 1), model.Tuple(100, 1, 1)] * 4
    rows += [model.Tuple(102, 1, 1), model.Tuple(0, 0, 0, False), model.Tuple(101, 1, 1), model.Tuple(102, 1, 1)]
    written.append(write_case("equal_keys_spaced", model.Config(3), beats_of(rows), SPACED_GAP,
                              "equal keys against the root, strict lane test, exact INSERTS"))

    # RANGE EDGES
    rows = []
    for a in (999, 1000, 1001, 1999, 2000, 2001, 0, WORD):
        for b in (49, 50, 60, 61, WORD):
            rows.append(model.Tuple(generator.getrandbits(64), a, b))
    generator.shuffle(rows)
    written.append(write_case("range_edges", model.Config(64, 1000, 2000, 50, 60), beats_of(rows), 0, "inclusive bounds on both columns"))

    # SHORT PACKETS AND EXTREME KEYS
    rows = [model.Tuple(0x55, 1, 1), model.Tuple(0x66, 1, 1), model.Tuple(0, 0, 0, False), model.Tuple(0x44, 1, 1)]
    written.append(write_case("single_beat", model.Config(2), beats_of(rows), 0, "a packet of one beat"))
    extremes = [0, 1, 1 << 63, KEY_MASK, KEY_MASK - 1]
    rows = random_rows(generator, 64, keys=lambda g: g.choice(extremes), b=lambda g: g.choice([0, WORD]))
    written.append(write_case("key_extremes", model.Config(8), beats_of(rows), 0, "smallest and largest keys and columns"))
    rows = random_rows(generator, 120, present=0.85, a=lambda g: g.getrandbits(32))
    written.append(write_case("small_mix", model.Config(8, 0, 0xBFFFFFFF, 0, WORD), beats_of(rows), 0, "a short query run after each ABORT and reset"))

    # EQUAL KEYS IN THE DEEPER LEVELS
    # With N = 100 the kept rows reach level 4, and half of the rows share the top key, so the
    # compares of every stage meet equal keys. The generator is new, so the cases above stay as they were.
    generator = random.Random(20261224)
    rows = random_rows(generator, 400, keys=lambda g: g.choice([0x1000, 0x2000, 0x3000, 0x3000]), present=0.95)
    written.append(write_case("equal_keys_deep", model.Config(100), beats_of(rows), 0, "N = 100 and three keys, the locator orders the kept rows"))

    # KEYS THAT FIRST DIFFER AT EACH BIT
    # Random keys nearly always differ in their top bits, so a compare bit further down never
    # decides. Here the keys rise in one lane, one row per beat, so they enter the heap in order.
    # For each bit k from 63 down, five keys just below a step at bit k fill the heap of N = 5,
    # then the key on the step replaces the root and meets a child that first differs from it at
    # bit k. The next group starts on the step.
    step_rows = []
    floor = 0
    for bit in range(63, -1, -1):
        edge = floor + (1 << bit)
        step_rows += [model.Tuple(max(floor, edge - below), 1, 1) for below in (5, 4, 3, 2, 1)]
        step_rows.append(model.Tuple(edge, 1, 1))
        floor = edge
    absent = model.Tuple(0, 0, 0, False)
    written.append(write_case("key_bit_steps", model.Config(5), [[row, absent, absent, absent] for row in step_rows], 0,
                              "N = 5 and keys in one lane that first differ from the heap's children at each bit"))

    # PRELOADED COUNTERS
    # Only the bench's own RTL build can preload ROWS and INSERTS, so these cases are not in its case list.
    # Half of the rows carry the top key, so every kept row has it and the locators order them.
    generator = random.Random(20261225)
    tied = lambda g: g.choice([0x1000, 0x2000, 0x3000, 0x3000])
    for bit in (23, 24, 33, 38):
        rows = random_rows(generator, 400, keys=tied, present=0.95)
        written.append(write_case(f"preload_bit{bit}", model.Config(100), beats_of(rows), 0,
                                  f"ROWS from 2^{bit} - 20, equal keys, locators on both sides of bit {bit}", (1 << bit) - 20))
    rows = random_rows(generator, 240, keys=tied)
    written.append(write_case("preload_bit32", model.Config(40), beats_of(rows), SPACED_GAP,
                              "ROWS from 2^32 - 30 and INSERTS from 2^32 - 20, exact INSERTS across its wrap", (1 << 32) - 30, (1 << 32) - 20))
    rows = random_rows(generator, 48, keys=lambda g: g.choice([3, 3, 4]))
    written.append(write_case("preload_wrap", model.Config(64), beats_of(rows), 0,
                              "ROWS from 2^48 - 24, equal keys and a heap that never fills, so the wrapped locators rank first", (1 << 48) - 24))
    rows = random_rows(generator, 480, present=0.9)
    written.append(write_case("preload_wrap_full", model.Config(32), beats_of(rows), 0,
                              "ROWS from 2^48 - 200 and INSERTS from 2^32 - 5, random keys and a full heap", (1 << 48) - 200, (1 << 32) - 5))

    print(f"wrote {len(written)} cases to {CASES}")


if __name__ == "__main__":
    main()
