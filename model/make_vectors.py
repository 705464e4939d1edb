#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import credit_pacer_model as model

ROOT = Path(__file__).resolve().parent.parent
SHARE_CASES = ROOT / "tests" / "cases" / "share_cases.memh"
COMMAND = "python3 model/make_vectors.py"

HEADER_TAG = 0xCA
TRAILER_TAG = 0xCE
END_WORD = 0xFF00_0000_0000_0000
MAX_CASE_SENDERS = 64


@dataclass
class Case:
    name: str
    senders: list            # (sender, pending bytes, weight as written)
    capacity: int
    epoch_cycles: int = 8192
    slot64: bool = False

    def share_inputs(self):
        return [(s, model.demand_quanta(pending), weight) for s, pending, weight in self.senders]

    def result(self):
        return model.share(self.share_inputs(), self.capacity, self.epoch_cycles, self.slot64)


def quanta(count):
    return count * model.QUANTUM_BYTES


# HAND-WORKED CASES

def hand_cases():
    return [
        Case("three senders 10, 40, 50 at capacity 100",
             [(1, quanta(10), 1), (258, quanta(40) - 100, 1), (515, quanta(50), 1)], 100),
        Case("one sender",
             [(1023, quanta(100), 7)], 4096),
        Case("equal weights over capacity, one bank",
             [(s, quanta(200), 3) for s in range(0, 64, 4)], 1600),
        Case("weights 15 and 1, saturated demand",
             [(2, 0xFFFF_FFFF, 15), (7, quanta(4095), 1), (200, 1 << 20, 15), (301, quanta(5000), 1),
              (402, quanta(4095) + 1, 15), (503, quanta(4095), 1), (604, quanta(4095), 15),
              (1021, quanta(4095), 1)], 4096),
        Case("zero capacity",
             [(10, quanta(5), 1), (11, quanta(900), 4), (12, 1, 15), (13, quanta(4095), 0),
              (14, quanta(64), 2)], 0),
        Case("pending below one quantum",
             [(40, 0, 1), (41, 1, 1), (42, 255, 1), (43, 256, 1), (44, 257, 1), (45, 511, 1),
              (46, 512, 1), (47, 513, 1)], 10),
        Case("four passes",
             [(3, quanta(100), 1), (100, quanta(220), 1), (517, quanta(226), 1),
              (770, quanta(227), 1), (1022, quanta(500), 1)], 1000),
        Case("no sender satisfied in pass 2",
             [(64, quanta(500), 1), (129, quanta(500), 2), (194, quanta(500), 4), (259, quanta(500), 8),
              (324, quanta(500), 12), (389, quanta(500), 15)], 1000),
        Case("burst mode at 64-cycle slots",
             [(5, quanta(4095), 1), (6, quanta(4095), 2), (9, quanta(4095), 5), (900, quanta(50), 1)],
             4096, slot64=True),
    ]


# RANDOM CASES

def random_demand(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.randint(0, 255)
    if kind < 0.5:
        return rng.randint(1, quanta(40))
    if kind < 0.85:
        return rng.randint(1, quanta(400))
    return rng.randint(1, quanta(5000))


def random_case(name, seed, count, capacity_range, banks=range(model.BANKS),
                epoch_cycles=8192, slot64=False):
    rng = random.Random(seed)
    pool = [s for s in range(model.SENDERS) if s % model.BANKS in banks]
    senders = [(s, random_demand(rng), rng.randint(0, 15)) for s in sorted(rng.sample(pool, count))]
    return Case(name, senders, rng.randint(*capacity_range), epoch_cycles, slot64)


def random_cases():
    return [
        random_case("random, 64 senders over every bank", 1, 64, (1000, 4096)),
        random_case("random, 64 senders in bank 2", 2, 64, (500, 3000), banks=(2,)),
        random_case("random, 40 senders, E = 10000, 64-cycle slots", 3, 40, (1000, 3000),
                    epoch_cycles=10000, slot64=True),
        random_case("random, capacity above demand", 4, 24, (60000, 100000)),
    ]


# FRACTIONAL SHARES

def fraction_cases():
    return [
        Case("48 senders share 20 quanta",
             [(s, quanta(4095), 1 + s % 3) for s in range(100, 1024, 19)][:48], 20),
        Case("long intervals and burst at E = 65536",
             [(1, quanta(1), 1), (2, quanta(5), 1), (3, 300, 2), (515, quanta(3000), 1),
              (777, quanta(2048), 4)], 262143, epoch_cycles=65536),
    ]


def all_cases():
    return hand_cases() + random_cases() + fraction_cases()


# WORDS

def header_word(number, case):
    return (HEADER_TAG << 56 | len(case.senders) << 45 | int(case.slot64) << 44
            | case.epoch_cycles << 26 | case.capacity << 8 | number)


def sender_word(sender, pending, weight):
    return pending << 14 | weight << 10 | sender


def result_word(sender, update):
    if update is None:
        return sender
    interval, per_slot = update
    return 1 << 42 | per_slot << 30 | interval << 10 | sender


def trailer_word(result):
    return TRAILER_TAG << 56 | result.passes << 26 | result.level


def case_words(number, case):
    if not 1 <= len(case.senders) <= MAX_CASE_SENDERS:
        raise ValueError(f"case {number} has {len(case.senders)} senders")
    if len({s for s, _, _ in case.senders}) != len(case.senders):
        raise ValueError(f"case {number} lists a sender twice")
    result = case.result()
    words = [header_word(number, case)]
    words += [sender_word(*entry) for entry in case.senders]
    words += [result_word(s, result.updates.get(s)) for s, _, _ in case.senders]
    words.append(trailer_word(result))
    return words


def memh_text(cases):
    lines = [f"// Generated by {COMMAND} from model/credit_pacer_model.py, do not edit.",
             "// Format: tests/cases/README.rst"]
    for number, case in enumerate(cases):
        lines += [f"{word:016x}" for word in case_words(number, case)]
    lines.append(f"{END_WORD:016x}")
    return "\n".join(lines) + "\n"


# READ BACK

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def parse_memh(text):
    words = [int(line, 16) for line in text.splitlines() if line.strip() and not line.startswith("//")]
    cases = []
    position = 0
    while words[position] != END_WORD:
        header = words[position]
        if field(header, 56, 8) != HEADER_TAG:
            raise ValueError(f"word {position} is not a case header")
        count = field(header, 45, 11)
        senders = [(field(w, 0, 10), field(w, 14, 32), field(w, 10, 4))
                   for w in words[position + 1:position + 1 + count]]
        results = [(field(w, 0, 10), field(w, 42, 1), field(w, 10, 20), field(w, 30, 12))
                   for w in words[position + 1 + count:position + 1 + 2 * count]]
        trailer = words[position + 1 + 2 * count]
        if field(trailer, 56, 8) != TRAILER_TAG:
            raise ValueError(f"word {position + 1 + 2 * count} is not a case trailer")
        cases.append(dict(number=field(header, 0, 8), slot64=bool(field(header, 44, 1)),
                          epoch_cycles=field(header, 26, 18), capacity=field(header, 8, 18),
                          senders=senders, results=results,
                          passes=field(trailer, 26, 3), level=field(trailer, 0, 26)))
        position += 2 + 2 * count
    return cases


def summary(cases):
    rows = []
    for number, case in enumerate(cases):
        result = case.result()
        levels = ", ".join(str(level) for level in result.pass_levels)
        rows.append(f"{number:2d}  {len(case.senders):2d} senders  C {case.capacity:6d}  "
                    f"E {case.epoch_cycles:5d}  S {model.slot_cycles(case.slot64)}  "
                    f"passes {result.passes}  levels {levels}  {case.name}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Write the share engine test vectors.")
    parser.add_argument("--out", type=Path, default=SHARE_CASES)
    parser.add_argument("--check", action="store_true",
                        help="compare the file with the model instead of writing it")
    parser.add_argument("--list", action="store_true", help="print one line per case")
    args = parser.parse_args()

    cases = all_cases()
    text = memh_text(cases)
    if args.list:
        print(summary(cases))
    if args.check:
        if not args.out.exists() or args.out.read_text() != text:
            print(f"{args.out} differs from the model, run {COMMAND}", file=sys.stderr)
            return 1
        return 0
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
