#!/usr/bin/env python3
import sys

INPUT_BANKS = 8
OUTPUT_BANKS = 4
WORDS_PER_BEAT = 8
OUTPUT_WORDS_PER_BEAT = 4
ROUNDS = 8


def input_bank(word):
    beat, position = divmod(word, WORDS_PER_BEAT)
    return (position + beat % 4) % INPUT_BANKS


def output_bank(word):
    beat, position = divmod(word, OUTPUT_WORDS_PER_BEAT)
    return (position + beat) % OUTPUT_BANKS


def input_faults():
    faults = []
    checked = 0
    for round_index in range(ROUNDS):
        for group in (0, 1):
            for count in range(32):
                words = [448 * round_index + 224 * group + 28 * slot - 4 + count for slot in range(8)]
                banks = [input_bank(word) for word in words if word >= 0]
                checked += 1
                if len(set(banks)) != len(banks):
                    faults.append(f"input round {round_index} group {group} word {count}: banks {banks}")
    for beat in range(4 * ROUNDS):
        banks = {input_bank(WORDS_PER_BEAT * beat + position) for position in range(WORDS_PER_BEAT)}
        checked += 1
        if len(banks) != INPUT_BANKS:
            faults.append(f"input write of beat {beat}: banks {sorted(banks)}")
    return faults, checked


def output_faults():
    faults = []
    checked = 0
    for round_index in range(ROUNDS):
        for group in (0, 1):
            for parity in (0, 1):
                for word in range(14):
                    slots = range(8 * group + parity, 8 * group + 8, 2)
                    banks = [output_bank(224 * round_index + 14 * slot + word) for slot in slots]
                    checked += 1
                    if len(set(banks)) != len(banks):
                        faults.append(f"output round {round_index} group {group} parity {parity} word {word}: banks {banks}")
    for beat in range(4 * ROUNDS):
        banks = {output_bank(OUTPUT_WORDS_PER_BEAT * beat + position) for position in range(OUTPUT_WORDS_PER_BEAT)}
        checked += 1
        if len(banks) != OUTPUT_BANKS:
            faults.append(f"output read of beat {beat}: banks {sorted(banks)}")
    return faults, checked


def main():
    failed = False
    for name, check in (("input", input_faults), ("output", output_faults)):
        faults, checked = check()
        for fault in faults[:10]:
            print(f"FAIL {fault}")
        if checked == 0 or faults:
            failed = True
        print(f"{name} mapping: {checked} access sets, {len(faults)} conflicts")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
