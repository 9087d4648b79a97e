#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

LANES = 4
PERIOD_NS = 0.9375
BEAT_BYTES = 64
GOAL_GBPS = 68.2
WINDOW_CYCLES = 20000
WARMUP_CYCLES = 400
DEPTHS = range(2, 9)


def gbps(share):
    return share * BEAT_BYTES / PERIOD_NS


def simulate(depth, reserve, survive, windows, cycles, rng, trace=None):
    """Run independent windows side by side and return accepted beats, rows lost and pushes into a full FIFO.

    A reserve of None is the rule of the RTL, which counts the rows still in flight to each lane.
    """
    count = np.zeros((windows, LANES), dtype=np.int64)
    ingest = np.zeros((windows, LANES), dtype=bool)
    held = np.zeros(windows, dtype=bool)
    tready = np.ones(windows, dtype=bool)
    pointer = np.zeros(windows, dtype=np.int64)
    phase = np.arange(windows) % 2
    rows = np.arange(windows)
    rotate = np.arange(LANES)
    accepted = np.zeros(windows, dtype=np.int64)
    lost = np.zeros(windows, dtype=np.int64)
    full_push = np.zeros(windows, dtype=np.int64)

    for cycle in range(WARMUP_CYCLES + cycles):
        # beat accepted in this cycle, survivors decided in the lanes next cycle
        arriving = tready[:, None] & (rng.random((windows, LANES)) < survive)

        # arbiter: fullest FIFO first, round-robin among equal counts
        slot = ((cycle + phase) % 2) == 0
        fullest = count.max(axis=1)
        candidate = (count == fullest[:, None]) & (fullest[:, None] > 0)
        order = (pointer[:, None] + rotate[None, :]) % LANES
        rotated = np.take_along_axis(candidate, order, axis=1)
        lane = order[rows, rotated.argmax(axis=1)]
        popping = slot & (fullest > 0)
        pop = np.zeros((windows, LANES), dtype=np.int64)
        pop[rows[popping], lane[popping]] = 1
        pointer = np.where(popping, (lane + 1) % LANES, pointer)

        # lane writes of the beat in the ingest register
        full_push += (ingest & (count >= depth)).sum(axis=1)
        after = count + ingest - pop
        lost += np.clip(after - depth, 0, None).sum(axis=1)
        after = np.minimum(after, depth)

        # registered rows_tready from this cycle's occupancies
        # Every beat holds four tuples, so a held beat has a tuple in each lane's register.
        if reserve is None:
            in_flight = count + held[:, None] + tready[:, None] + 1
        else:
            in_flight = count + reserve
        next_tready = np.all(in_flight <= depth, axis=1)

        if trace is not None:
            trace.append((cycle, int(tready[0]), int(ingest[0].sum()), count[0].tolist(),
                          int(lane[0]) if popping[0] else None, after[0].tolist(), int(lost[0])))

        if cycle >= WARMUP_CYCLES:
            accepted += tready
        ingest = arriving
        held = tready
        count = after
        tready = next_tready

    return accepted, lost, full_push


def every_row_case(depth, reserve, cycles=200):
    trace = []
    rng = np.random.default_rng(1)
    simulate(depth, reserve, 1.0, 2, cycles, rng, trace)
    return trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=20240601)
    parser.add_argument("--out", default="build/docs/credit_model.txt")
    options = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failed = []
    goal_share = GOAL_GBPS * PERIOD_NS / BEAT_BYTES

    # RULE k + 2: DEPTH 5, EVERY ROW SURVIVES
    trace = every_row_case(5, 2)
    first = next((row for row in trace if row[6] > 0), None)
    say("Rule k + 2 <= depth, depth 5, every row surviving, slot on even cycles")
    say("cycle  tready  rows_in  counts before   pop  counts after  lost")
    if first is None:
        failed.append("rule k + 2 at depth 5 did not overflow")
        say("no overflow in %d cycles" % len(trace))
    else:
        for row in trace[max(0, first[0] - 8):first[0] + 1]:
            cycle, ready, rows_in, before, lane, after, lost_rows = row
            say("%5d  %6d  %7d  %-14s  %3s  %-12s  %4d" % (
                cycle, ready, rows_in, before, "-" if lane is None else lane, after, lost_rows))
        say("first row lost at the edge ending cycle %d" % first[0])
    say()

    # RULE OF THE RTL: EVERY ROW SURVIVES
    say("Rule k + r + t + 1 <= depth, every row surviving, both slot phases, %d cycles" % 2000)
    for depth in DEPTHS:
        rng = np.random.default_rng(options.seed)
        accepted, lost, full_push = simulate(depth, None, 1.0, 2, 2000, rng)
        say("depth %d: accepted %.2f%%, rows lost %d, pushes into a full FIFO %d" % (
            depth, 100.0 * accepted.min() / 2000, lost.sum(), full_push.sum()))
        if lost.sum() or full_push.sum():
            failed.append("the rule overflowed at depth %d with every row surviving" % depth)
        if accepted.min() == 0:
            failed.append("no beat accepted at depth %d" % depth)
    say()

    # RULE OF THE RTL: RANDOM SURVIVORS
    loads = [("one per 4 cycles", 1.0 / 16.0, True), ("one per 2.2 cycles", 1.0 / 8.8, False)]
    say("Rule k + r + t + 1 <= depth, random survivors, %d windows of %d cycles per row" % (
        options.windows, WINDOW_CYCLES))
    say("goal %.1f GB/s = %.3f%% of one beat per %.4f ns" % (GOAL_GBPS, 100.0 * goal_share, PERIOD_NS))
    say()
    say("%-20s %5s %10s %10s %11s %10s %5s" % (
        "survivors", "depth", "worst %", "mean %", "worst GB/s", "mean GB/s", "goal"))
    meets = []
    for name, survive, has_goal in loads:
        for depth in DEPTHS:
            rng = np.random.default_rng(options.seed + depth)
            accepted, lost, full_push = simulate(depth, None, survive, options.windows, WINDOW_CYCLES, rng)
            if lost.sum() or full_push.sum():
                failed.append("overflow at depth %d, %s" % (depth, name))
            worst = accepted.min() / WINDOW_CYCLES
            mean = accepted.mean() / WINDOW_CYCLES
            verdict = "-"
            if has_goal:
                verdict = "met" if gbps(worst) >= GOAL_GBPS else "miss"
                if verdict == "met":
                    meets.append(depth)
            say("%-20s %5d %10.3f %10.3f %11.2f %10.2f %5s" % (
                name, depth, 100.0 * worst, 100.0 * mean, gbps(worst), gbps(mean), verdict))
    say()
    say("depths meeting the goal in the worst window: %s" % (
        ", ".join(str(depth) for depth in meets) if meets else "none"))
    if 6 not in meets:
        failed.append("depth 6 misses the ingest goal")

    path = pathlib.Path(options.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")

    if failed:
        for text in failed:
            print("FAIL: " + text, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
