#!/usr/bin/env python3
"""Cycle model of the wheel's queues under the workload mix and at a level-0 wrap."""

import argparse
import random

BANKS = 8
LEVELS = 4
ROW_BANKS = 4
CROSSING = 1           # crossing flops each way between the band's halves
READ_IN_ROW = 3
READ_ACROSS = 5
SLOT_READ = 2
SWEEP_CYCLES = 4       # per order of a sweep, reading the next element ahead
BANK_QUEUE = 4         # wheel requests that a bank holds before req_ready falls
REINSERT_DELAY = 6     # cascade completion to re-insert, through the bank


def row_of_bank(bank):
    return bank // ROW_BANKS


def row_of_level(level):
    return 0 if level < 2 else 1


def read_cycles(rng, level):
    bank = rng.randrange(BANKS)
    return READ_IN_ROW if row_of_bank(bank) == row_of_level(level) else READ_ACROSS


def service_cycles(rng, operation):
    kind, level, occupied = operation[:3]
    if kind == "insert":
        # slot read, then the old tail's read with the element's write in its shadow
        if not occupied:
            return SLOT_READ + 1
        return SLOT_READ + 1 + read_cycles(rng, level)
    # unlink: both neighbour reads in flight at once, the element's own write in
    # their shadow, then the two neighbour writes
    first = read_cycles(rng, level)
    second = read_cycles(rng, level)
    return 1 + max(first, second) + 2


class Engine:
    def __init__(self, level, entries):
        self.level = level
        self.entries = entries
        self.queue = [[], []]
        self.busy = 0
        self.credits = [entries, entries]
        self.credit_returns = []
        self.done = 0
        self.turn = 0

    def step(self, rng, now):
        for due, row in list(self.credit_returns):
            if due <= now:
                self.credits[row] += 1
                self.credit_returns.remove((due, row))
        if self.busy > 0:
            self.busy -= 1
            return None
        for pick in (self.turn, 1 - self.turn):
            if self.queue[pick]:
                operation = self.queue[pick].pop(0)
                self.turn = 1 - pick
                self.busy = service_cycles(rng, operation) - 1
                self.credit_returns.append((now + 1 + CROSSING, pick))
                self.done += 1
                return operation
        return None


def run(mode, cycles, wrap_orders, seed, entries=2):
    rng = random.Random(seed)
    engines = [Engine(level, entries) for level in range(LEVELS)]
    bank_queue = [[] for _ in range(BANKS)]
    reinsert = [[] for _ in range(BANKS)]
    in_flight = [[], []]               # transfers crossing to the dispatcher
    offered = 0
    refused = 0
    sweep_left = wrap_orders
    sweep_busy = 0
    cascaded = 0
    wrap_done_at = None
    other_done_start = None
    turn = [0, 0]
    occupancy = [0.5] * LEVELS
    stall_cycles = 0

    for now in range(cycles):
        # workload mix: one request a cycle, to the banks in turn
        bank = now % BANKS
        if now % 2 == 0:
            wanted = rng.random() < 0.5
            operation = ("insert", rng.randrange(LEVELS), rng.random() < occupancy[0])
        else:
            wanted = rng.random() < 0.5
            operation = ("unlink", rng.randrange(LEVELS), True)
        if wanted:
            offered += 1
            if len(bank_queue[bank]) >= BANK_QUEUE:
                refused += 1
            else:
                bank_queue[bank].append(operation)

        # level-1 sweep of a full slot into level 0
        if sweep_left > 0 and now >= 100:
            if sweep_busy == 0:
                if engines[1].busy == 0 and not engines[1].queue[0] and not engines[1].queue[1]:
                    sweep_left -= 1
                    sweep_busy = SWEEP_CYCLES
                    engines[1].busy = SWEEP_CYCLES
                    target = rng.randrange(BANKS)
                    reinsert[target].append((now + REINSERT_DELAY, ("insert", 0, True, "cascade")))
            else:
                sweep_busy -= 1
        if wrap_orders and other_done_start is None and now == 100:
            other_done_start = [e.done for e in engines]
            refused_start = refused
            offered_start = offered

        # row stages: one transfer a cycle each, re-inserts ahead of requests
        for row in (0, 1):
            candidates = []
            for index in range(ROW_BANKS):
                source = row * ROW_BANKS + (index + turn[row]) % ROW_BANKS
                if reinsert[source] and reinsert[source][0][0] <= now:
                    candidates.append(("reinsert", source, reinsert[source][0][1]))
            for index in range(ROW_BANKS):
                source = row * ROW_BANKS + (index + turn[row]) % ROW_BANKS
                if bank_queue[source]:
                    candidates.append(("front", source, bank_queue[source][0]))
            chosen = None
            for candidate in candidates:
                level = candidate[2][1]
                if engines[level].credits[row] > 0:
                    chosen = candidate
                    break
                if mode == "in-order":
                    break
            if candidates and chosen is None:
                stall_cycles += 1
            if chosen is None:
                continue
            kind, source, operation = chosen
            if kind == "reinsert":
                reinsert[source].pop(0)
            else:
                bank_queue[source].pop(0)
            engines[operation[1]].credits[row] -= 1
            in_flight[row].append((now + CROSSING + 2, operation))
            turn[row] = (source - row * ROW_BANKS + 1) % ROW_BANKS

        # dispatcher: two stages, then the engine's input queue of that row
        for row in (0, 1):
            for due, operation in list(in_flight[row]):
                if due <= now:
                    engines[operation[1]].queue[row].append(operation)
                    in_flight[row].remove((due, operation))

        for engine in engines:
            operation = engine.step(rng, now)
            if operation is not None and len(operation) > 3:
                cascaded += 1
                if cascaded == wrap_orders and wrap_done_at is None:
                    wrap_done_at = now
                    wrap_done = [e.done for e in engines]
                    wrap_refused = refused - refused_start
                    wrap_offered = offered - offered_start

    result = {
        "mode": mode,
        "offered_per_cycle": offered / cycles,
        "done_per_cycle": sum(e.done for e in engines) / cycles,
        "refused_share": refused / max(offered, 1),
        "stall_share": stall_cycles / (2 * cycles),
    }
    if wrap_orders:
        window = (wrap_done_at or cycles) - 100
        others = sum(wrap_done[level] - other_done_start[level] for level in (2, 3))
        result["wrap_cycles"] = window
        result["wrap_refused_share"] = wrap_refused / max(wrap_offered, 1)
        result["wrap_bound"] = 64 + 24 * wrap_orders
        result["levels_2_3_per_cycle"] = others / max(window, 1)
    return result


def mean_service(samples, seed):
    rng = random.Random(seed)
    total = {"insert": 0, "unlink": 0}
    for _ in range(samples):
        total["insert"] += service_cycles(rng, ("insert", rng.randrange(LEVELS), rng.random() < 0.5))
        total["unlink"] += service_cycles(rng, ("unlink", rng.randrange(LEVELS), True))
    return {kind: value / samples for kind, value in total.items()}


def main():
    global BANK_QUEUE
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bank-queue", type=int, default=4)
    arguments = parser.parse_args()
    BANK_QUEUE = arguments.bank_queue

    service = mean_service(100000, arguments.seed)
    print(f"MEAN insert {service['insert']:.2f} unlink {service['unlink']:.2f} "
          f"operation {(service['insert'] + service['unlink']) / 2:.2f} cycles")
    for mode in ("in-order", "credits"):
        mix = run(mode, arguments.cycles, 0, arguments.seed)
        print(f"MIX {mode}: offered {mix['offered_per_cycle']:.3f} done {mix['done_per_cycle']:.3f} "
              f"refused {mix['refused_share']:.4f} row stage stalled {mix['stall_share']:.3f}")
    for mode in ("in-order", "credits"):
        wrap = run(mode, 60000, 2040, arguments.seed)
        print(f"WRAP {mode}: 2040 orders cascaded in {wrap['wrap_cycles']} cycles "
              f"(bound {wrap['wrap_bound']}), levels 2 and 3 {wrap['levels_2_3_per_cycle']:.3f} "
              f"per cycle against 0.250, refused {wrap['wrap_refused_share']:.4f} in the window")


if __name__ == "__main__":
    main()
