#!/usr/bin/env python3
import argparse
import itertools
import random
import sys

POSITIONS = 2048
BANKS = 4
BANK_SHIFT = 9
WINDOW = 4
CLASS_PHASES = {"L": (0, 1), "U": (2, 3)}
CHOICES = {
    "spec": {True: (("L", "U"), ("U", "L")), False: (("L",), ("U",))},
    "upper-first": {True: (("L", "U"), ("U", "L")), False: (("U",), ("L",))},
}


# REQUEST FOOTPRINT

def footprint(seed, half_width, offset=0):
    low = (seed + offset - half_width) % POSITIONS
    lower = low >> BANK_SHIFT
    top = ((low + 2 * half_width) % POSITIONS) >> BANK_SHIFT
    return lower, top != lower


def banks_read(region):
    lower, two_bank = region
    return (lower, (lower + 1) % BANKS) if two_bank else (lower,)


def example_request(region):
    lower, two_bank = region
    if two_bank:
        return ((lower + 1) * 512 % POSITIONS, 100, 0)
    return (lower * 512 + 256, 100, 0)


# SPREAD DEFINITIONS

def group_spread(group):
    reads = [0] * BANKS
    for region in group:
        for bank in banks_read(region):
            reads[bank] += 1
    lowers = [lower for lower, two_bank in group if two_bank]
    return max(reads) <= 2 and len(set(lowers)) == len(lowers)


def group_distinct_lower(group):
    lowers = [lower for lower, _ in group]
    return len(set(lowers)) == len(lowers)


DEFINITIONS = {"interface": group_distinct_lower, "two-reads": group_spread}


def is_spread(regions, definition="interface", periodic=False):
    test = DEFINITIONS[definition]
    count = len(regions)
    if periodic:
        ring = regions * (WINDOW // count + 2)
        return all(test(ring[i:i + WINDOW]) for i in range(count))
    if count < WINDOW:
        return test(regions)
    return all(test(regions[i:i + WINDOW]) for i in range(count - WINDOW + 1))


# SCHEDULER

def phase(cycle):
    # The class of address cycle c is the phase counter value during the
    # cycle that ends at edge c. The counter is 0 after reset and counts every
    # edge, so that value is (c - 1) mod 4.
    return (cycle - 1) % 4


def class_cycles(edge, name):
    return [c for c in range(edge + 1, edge + WINDOW + 1)
            if phase(c) in CLASS_PHASES[name]]


def simulate(regions, engines=4, start=0, rule="spec", stop_at_wait=False):
    engine_end = [None] * engines
    engine = 0
    reserved = {}
    dispatch_edges = []
    waits = []
    head = 0
    edge = start
    while head < len(regions):
        if head + start > edge:
            edge += 1
            continue
        previous_end = engine_end[engine]
        if previous_end is not None and previous_end > edge:
            waits.append((edge, head, "engine"))
            edge += 1
            continue

        banks = banks_read(regions[head])
        taken = None
        for choice in CHOICES[rule][regions[head][1]]:
            cells = [(bank, c) for bank, name in zip(banks, choice)
                     for c in class_cycles(edge, name)]
            if not any(reserved.get(cell) for cell in cells):
                taken = cells
                break
        if taken is None:
            waits.append((edge, head, "bank"))
            if stop_at_wait:
                break
            edge += 1
            continue

        for cell in taken:
            reserved[cell] = head + 1
        engine_end[engine] = edge + WINDOW
        engine = (engine + 1) % engines
        dispatch_edges.append(edge)
        head += 1
        edge += 1
        if edge % 64 == 0:
            reserved = {cell: owner for cell, owner in reserved.items()
                        if cell[1] > edge}
    return dispatch_edges, waits


def rate(dispatch_edges):
    span = dispatch_edges[-1] - dispatch_edges[0]
    return (len(dispatch_edges) - 1) / span if span else 1.0


def worst_rate(regions, engines, rule):
    return min(rate(simulate(regions, engines, start, rule)[0])
               for start in range(WINDOW))


# STREAMS

def rotating_two_bank(count, rng):
    return [(bank * 512 + 400, 200, 0) for bank in
            (i % BANKS for i in range(count))]


def repeated(seeds, half_width):
    def make(count, rng):
        return [(seeds[i % len(seeds)], half_width, 0) for i in range(count)]
    return make


def random_in_sector(count, rng):
    return [((i % BANKS) * 512 + rng.randrange(512), rng.randrange(256), 0)
            for i in range(count)]


def random_spread(definition):
    def make(count, rng):
        requests = []
        regions = []
        while len(requests) < count:
            request = (rng.randrange(POSITIONS), rng.randrange(256), 0)
            region = footprint(*request)
            if DEFINITIONS[definition](regions[-(WINDOW - 1):] + [region]):
                requests.append(request)
                regions.append(region)
        return requests
    return make


def fully_random(count, rng):
    return [(rng.randrange(POSITIONS), rng.randrange(256), 0)
            for _ in range(count)]


# COUNTEREXAMPLE SEARCH

REGION_TYPES = [(bank, two_bank) for two_bank in (False, True)
                for bank in range(BANKS)]


def shortest_wait(definition, rule, engines, longest):
    frontier = [[]]
    for length in range(1, longest + 1):
        grown = []
        for prefix in frontier:
            for region in REGION_TYPES:
                regions = prefix + [region]
                if not is_spread(regions, definition):
                    continue
                for start in range(WINDOW):
                    _, waits = simulate(regions, engines, start, rule,
                                        stop_at_wait=True)
                    if waits:
                        return regions, start, waits[0]
                grown.append(regions)
        frontier = grown
    return None


def shortest_periodic(definition, rule, engines, longest, repeats):
    for period in range(1, longest + 1):
        worst = None
        for pattern in itertools.product(REGION_TYPES, repeat=period):
            pattern = list(pattern)
            if not is_spread(pattern, definition, periodic=True):
                continue
            regions = pattern * repeats
            pattern_rate = min(rate(simulate(regions, engines, start, rule)[0]
                                    [len(regions) // 2:])
                               for start in range(WINDOW))
            if pattern_rate < 1.0 and (worst is None or pattern_rate < worst[1]):
                worst = (pattern, pattern_rate)
        if worst is not None:
            return worst
    return None


def describe(regions):
    return " ".join(f"{lower}{'+' + str((lower + 1) % BANKS) if two else ''}"
                    for lower, two in regions)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--requests", type=int, default=2000)
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--rule", choices=sorted(CHOICES), default="spec")
    parser.add_argument("--definition", choices=sorted(DEFINITIONS),
                        default="interface")
    parser.add_argument("--search-length", type=int, default=8)
    parser.add_argument("--period-length", type=int, default=5)
    args = parser.parse_args()

    streams = [
        ("a", "rotating lower bank, two banks", rotating_two_bank, 1),
        ("b", "seeds 100 768 1280 1792, hw 255",
         repeated([100, 768, 1280, 1792], 255), 1),
        ("c", "seeds 400 612 1124 1636, hw 200",
         repeated([400, 612, 1124, 1636], 200), 1),
        ("d", "random seed in rotating sector", random_in_sector, args.trials),
        ("e", f"random, spread ({args.definition})",
         random_spread(args.definition), args.trials),
        ("f", "fully random", fully_random, args.trials),
    ]
    rows = [(key, args.engines) for key in "abcdef"]
    rows += [(key, engines) for key in "ab" for engines in (3, 5, 6)
             if engines != args.engines]

    print(f"rule {args.rule}, spread definition {args.definition}, "
          f"{args.requests} requests, worst of 4 phase alignments")
    print(f"{'stream':<36} {'engines':>7} {'trials':>6} {'spread':>7} "
          f"{'worst':>6} {'mean':>6}  check")
    failures = []
    worst_spread = None
    for key, engines in rows:
        _, label, make, trials = next(s for s in streams if s[0] == key)
        rng = random.Random(args.seed)
        rates = []
        spread_count = 0
        for _ in range(trials):
            requests = make(args.requests, rng)
            regions = [footprint(*request) for request in requests]
            spread = is_spread(regions, args.definition)
            spread_count += spread
            stream_rate = worst_rate(regions, engines, args.rule)
            rates.append(stream_rate)
            # stream (b) is required by the interface note as well
            required = spread or key == "b"
            if required and engines >= 4 and stream_rate < 1.0:
                failures.append((key, engines, stream_rate))
                if worst_spread is None or stream_rate < worst_spread[0]:
                    worst_spread = (stream_rate, key, engines, requests)
        if engines < 4:
            check = "cap 0.75"
        elif spread_count == 0 and key != "b":
            check = "-"
        elif any(f[:2] == (key, engines) for f in failures):
            check = "FAIL"
        else:
            check = "ok"
        print(f"({key}) {label:<32} {engines:>7} {trials:>6} "
              f"{spread_count:>3}/{trials:<3} {min(rates):>6.3f} "
              f"{sum(rates) / len(rates):>6.3f}  {check}")

    print()
    found = shortest_wait(args.definition, args.rule, args.engines,
                          args.search_length)
    if found is None:
        print(f"no wait in any spread stream of up to {args.search_length} "
              f"requests, any phase alignment")
    else:
        regions, start, (edge, index, reason) = found
        print(f"shortest spread stream with a wait ({len(regions)} requests, "
              f"first request at edge {start}, one a cycle):")
        for number, region in enumerate(regions):
            seed, half_width, offset = example_request(region)
            print(f"  {number}: seed {seed:4d} hw {half_width:3d} offset "
                  f"{offset}  banks {describe([region])}")
        print(f"  request {index} finds no free choice at dispatch edge {edge} "
              f"({reason}), window phases "
              f"{[phase(c) for c in range(edge + 1, edge + WINDOW + 1)]}")

    periodic = shortest_periodic(args.definition, args.rule, args.engines,
                                 args.period_length, 64)
    if periodic is None:
        print(f"no repeated spread pattern of up to {args.period_length} "
              f"requests falls below one region a cycle")
    else:
        pattern, worst = periodic
        print(f"shortest repeated spread pattern below one region a cycle: "
              f"{describe(pattern)} ({worst:.3f} in steady state, worst of "
              f"its length)")

    if failures:
        rate_value, key, engines, _ = worst_spread
        print(f"FAIL {len(failures)} spread streams below one region a cycle, "
              f"worst {rate_value:.3f} in ({key}) with {engines} engines")
        return 1
    print("PASS every spread stream reaches one region a cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
