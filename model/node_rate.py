#!/usr/bin/env python3
"""Node rate of the block on the reference workloads"""

import argparse
import multiprocessing
import random
import sys
import time

import cycle
import lookup

TRIE_ROOT = 0x000100
HASH_BASE = 0x040000


class Workload:
    def __init__(self, kind, seed, prefixes=6000, shortest=24, longest=64):
        rng = random.Random(seed)
        self.memory = lookup.VaultMemory()
        self.pool = []
        if kind == "trie":
            self.descriptor = lookup.Descriptor("trie")
            builder = lookup.TrieBuilder(root=TRIE_ROOT, seed=seed)
            installed = []
            for number in range(prefixes):
                length = rng.randint(shortest, longest)
                prefix = rng.getrandbits(length) << (128 - length)
                installed.append((prefix, length))
                builder.add(prefix, length, number)
            builder.build(self.memory)
            for prefix, length in installed:
                for _ in range(3):
                    key = prefix | (rng.getrandbits(128 - length))
                    self._keep(key, TRIE_ROOT)
        else:
            self.descriptor = lookup.Descriptor("hash", base=HASH_BASE, log2_buckets=16,
                                                seed=rng.getrandbits(32))
            builder = lookup.HashBuilder(self.descriptor)
            used = set()
            keys = []
            while len(keys) < prefixes:
                key = rng.getrandbits(128)
                bucket = lookup.first_access(self.descriptor, key, 0)
                if bucket in used:
                    continue
                used.add(bucket)
                keys.append(key)
                builder.add(key, len(keys))
            builder.build(self.memory)
            for key in keys:
                self._keep(key, 0)
        self.mean_accesses = sum(p[3] for p in self.pool) / len(self.pool)
        self.by_vault = [[] for _ in range(16)]
        for entry in self.pool:
            vault, _ = lookup.first_access(self.descriptor, entry[0], entry[1])
            self.by_vault[vault].append(entry)

    def _keep(self, key, root):
        status, value, _, path = lookup.lookup(self.memory, self.descriptor, key, root)
        self.pool.append((key, root, (status, value), len(path)))

    def next_key(self, rng, vault=None):
        pool = self.pool if vault is None else self.by_vault[vault]
        key, root, expected, _ = pool[rng.randrange(len(pool))]
        return key, root, expected


REVISED = {
    "fill": "bank",
    "fill_guard": 16,
    "initial": "flops",
    "admission": "park",
    "fifo_reserve": 4,
}

VARIANTS = {
    "plan": {},
    "unblocked": {"input_depth": None},
    "park": {"admission": "park", "fifo_reserve": 8},
    "direct": {"supply": "direct"},
    "uniform": {"destinations": "uniform"},
    "revised": dict(REVISED, destinations="uniform"),
    "revised_table": dict(REVISED),
    "bank_fill": {"destinations": "uniform", "fill": "bank", "fill_guard": 16},
    "park_admission": {"destinations": "uniform", "admission": "park", "fifo_reserve": 4},
    "initial_flops": {"destinations": "uniform", "initial": "flops"},
}

VARIANT_NAMES = {
    "plan": "plan's rules",
    "unblocked": "input buffers without limit (no lane blocking)",
    "park": "admit with a tag, park when the FIFO is full, 8 FIFO entries kept for follow-ons",
    "direct": "vault engines fed directly, without ports and networks",
    "uniform": "plan's rules, destinations drawn uniformly",
    "revised": "revised engine, destinations drawn uniformly",
    "revised_table": "revised engine, destinations as the table spreads them",
    "bank_fill": "bank-aware queue fill alone, destinations drawn uniformly",
    "park_admission": "admission by tag with parking alone, destinations drawn uniformly",
    "initial_flops": "first-node context in flops alone, destinations drawn uniformly",
}


def run_one(task):
    kind, depth, variant, seed, cycles, warmup = task
    started = time.time()
    workload = Workload(kind, seed)
    config = cycle.Config(queue_depth=depth, seed=seed, cycles=cycles, warmup=warmup,
                          **VARIANTS[variant])
    result = cycle.Block(config, workload).run()
    result["mean_accesses"] = workload.mean_accesses
    result["seconds"] = time.time() - started
    return task, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--plan-only", action="store_true", help="skip the diagnostic variants")
    parser.add_argument("--variant", choices=sorted(VARIANTS),
                        help="run only this variant of the trie workload at 12, 28 and 40 entries")
    parser.add_argument("--causes", action="store_true",
                        help="print what each vault did in the cycles of every run")
    parser.add_argument("--warmup", type=int, default=4000)
    arguments = parser.parse_args()

    # check the lookup semantics first
    print("lookup self-test: %d trie keys checked" % lookup.self_test(), flush=True)

    runs = [("trie", 28, "plan"), ("trie", 12, "plan"), ("hash", 28, "plan")]
    if arguments.variant:
        runs = [("trie", depth, arguments.variant) for depth in (12, 28, 40)]
    elif not arguments.plan_only:
        runs += [("trie", 28, "direct"), ("trie", 12, "direct"), ("hash", 28, "direct"),
                 ("trie", 28, "unblocked"), ("trie", 12, "unblocked"),
                 ("trie", 28, "park"), ("trie", 12, "park")]
    tasks = [run + (seed, arguments.cycles, arguments.warmup)
             for run in runs for seed in range(1, arguments.seeds + 1)]

    # run every case, two at a time
    figures = {}
    failed = False
    with multiprocessing.Pool(arguments.threads) as pool:
        for task, result in pool.imap_unordered(run_one, tasks):
            kind, depth, variant, seed, _, _ = task
            print("%s depth %d %s seed %d: node_rate_pct %.1f, %.2f accesses per lookup, "
                  "queue mean %.1f, SRAM slots %.1f%% busy, follow-ons parked %d, "
                  "lookups parked %d, results parked %d, mismatches %d (%.0f s)"
                  % (kind, depth, variant, seed, result["node_rate_pct"],
                     result["mean_accesses"], result["queue_mean"], result["slot_busy_pct"],
                     result["parked"], result["admit_parks"], result["result_parks"],
                     result["mismatches"], result["seconds"]), flush=True)
            if arguments.causes:
                print("  ports held by the allowance %.1f%% of port cycles, lane heads refused "
                      "%.2f a cycle" % (result["ports_blocked_pct"], result["lane_refusals"]))
                for cause, count in sorted(result["causes"].items(), key=lambda item: -item[1]):
                    print("  %5.1f%%  %s" % (100.0 * count / result["vault_cycles"], cause))
            figures.setdefault((kind, depth, variant), []).append(result["node_rate_pct"])
            if result["mismatches"] or not result["results"]:
                print("  results differ from the reference lookups")
                failed = True

    # summary against the specification's throughput targets
    targets = {("trie", 28): 90.0, ("trie", 12): 75.0}
    print()
    for run in runs:
        kind, depth, variant = run
        values = figures[run]
        low, high = min(values), max(values)
        mean = sum(values) / len(values)
        target = targets.get((kind, depth))
        verdict = ""
        if target is not None:
            verdict = ", target %.0f %s" % (target, "met" if low >= target else "missed")
            if variant == (arguments.variant or "plan"):
                failed |= low < target
        print("node_rate_pct %.1f  %s QUEUE_DEPTH %d, %s (%.1f to %.1f over %d seeds)%s"
              % (mean, kind, depth, VARIANT_NAMES[variant], low, high, len(values), verdict))
    if arguments.variant:
        print("node rate of the %s variant: %s" % (arguments.variant, "pass" if not failed else "FAIL"))
    else:
        print("node rate with the plan's rules: %s" % ("pass" if not failed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
