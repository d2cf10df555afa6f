#!/usr/bin/env python3
import argparse
import random
import sys

import nsq_model as model

RING_BEATS = 128
BEATS = 700
TRIALS = 300


def legal_cadence(rng, beats, style):
    times = []
    cycle = rng.randrange(12)
    run = 0
    while len(times) < beats:
        accept = run < 5 and rng.random() < {"dense": 0.97, "sparse": 0.8, "pause": 0.99}[style]
        if accept and style == "pause" and rng.random() < 0.01:
            cycle += rng.randrange(50, 200)
            run = 0
        if accept:
            times.append(cycle)
            run += 1
        else:
            run = 0
        cycle += 1
    return times


def group_start(ready, group):
    start = ready
    while start % 4 != group:
        start += 1
    return start


def slack(accepted, latency, depths):
    write_depth, feed_depth, code_depth, read_depth = depths
    writes = {}
    input_ring = None
    round_index = 0
    while 56 * round_index + 56 < len(accepted):
        for group in (0, 1):
            last = 56 * round_index + 28 * group + 27
            start = group_start(accepted[last] + write_depth + 1, group)
            for slot in range(8):
                for word in range(14):
                    output_word = 224 * round_index + 14 * (8 * group + slot) + word
                    edge = start + feed_depth + 4 * word + 11 + code_depth + group + slot % 2
                    writes.setdefault(output_word // 4, []).append(edge)
                for count in range(32):
                    input_word = 448 * round_index + 224 * group + 28 * slot - 4 + count
                    beat = input_word // 8
                    if input_word >= 0 and beat + RING_BEATS < len(accepted):
                        margin = accepted[beat + RING_BEATS] + write_depth - (start + 2 * count)
                        input_ring = margin if input_ring is None else min(input_ring, margin)
        round_index += 1

    low = high = None
    for beat, edges in writes.items():
        if len(edges) != 4 or beat + latency >= len(accepted):
            continue
        read = accepted[beat + latency] + read_depth
        low = read - max(edges) if low is None else min(low, read - max(edges))
        later = writes.get(beat + RING_BEATS, [])
        if len(later) == 4:
            high = min(later) - read if high is None else min(high, min(later) - read)
    return low, high, input_ring


def closed_form(depths):
    write_depth, feed_depth, code_depth, read_depth = depths
    target = write_depth + feed_depth + code_depth + 69 - read_depth
    beats = 0
    while beats + beats // 5 < target:
        beats += 1
    return 24 + beats, RING_BEATS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--feed", type=int, required=True, help="L_f, edges from a group start to the code of block sample 0")
    parser.add_argument("--code", type=int, required=True, help="L_c, edges from a word's last code to its output write")
    parser.add_argument("--read", type=int, required=True, help="D_r, edges from acceptance to the output read")
    parser.add_argument("--write", type=int, default=2, help="P_w, edges from acceptance to the input write")
    arguments = parser.parse_args()
    depths = (arguments.write, arguments.feed, arguments.code, arguments.read)

    low_bound, high_bound = closed_form(depths)
    rng = random.Random(1)
    probes = sorted({low_bound - 2, low_bound - 1, low_bound, low_bound + 1, model.LATENCY_BEATS,
                     high_bound - 1, high_bound, high_bound + 1, high_bound + 2})
    searched = []
    for latency in probes:
        worst = [None, None, None]
        for trial in range(TRIALS):
            accepted = legal_cadence(rng, BEATS, ("dense", "sparse", "pause")[trial % 3])
            for index, value in enumerate(slack(accepted, latency, depths)):
                if value is not None:
                    worst[index] = value if worst[index] is None else min(worst[index], value)
        if worst[0] > 0 and worst[1] > 0:
            searched.append(latency)
        if latency == model.LATENCY_BEATS:
            print(f"K = {latency}: write-to-read slack {worst[0]} cycles, ring slack {worst[1]} cycles, input ring slack {worst[2]} cycles")

    print(f"closed form {low_bound} <= K <= {high_bound}, search passes K in {searched} of {probes}")
    agree = searched == [latency for latency in probes if low_bound <= latency <= high_bound]
    inside = low_bound <= model.LATENCY_BEATS <= high_bound
    if not agree:
        print("FAIL the search does not match the closed form")
    if not inside:
        print(f"FAIL K = {model.LATENCY_BEATS} is outside the bounds")
    sys.exit(0 if agree and inside else 1)


if __name__ == "__main__":
    main()
