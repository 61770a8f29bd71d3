#!/usr/bin/env python3
# run: python3 model/dequeue_rate.py --help (calibration: --calibrate, sizing table: --sizing)

import argparse
import random
from multiprocessing import Pool
from collections import deque

MCLK_NS = 12.0
LCLK_NS = 12.8
ROUND_TRIP = 6          # read issue to raw return, and so to the continuation
SLOTS = 4               # head-cache entries a queue
ERRORS = 8              # error-table places, one kept for the urgent read
FIFO_DEPTH = 16
FIFO_LATENCY = 4        # request FIFO write to visible on mclk
READY_LATENCY = 3       # read pointer back to the lclk side
APPEND_LATENCY = 7      # append accepted on lclk to E2
VISIBLE_LCLK = 8        # the bench requests only elements appended this long ago
SELECT_LAG = 2          # the round robin sees the rows as they were this many cycles ago
STALLS = 0.005          # free_stall with appends at the full rate, 1 to 2% of cycles in the bench
INFINITE = 1 << 30


class Design:
    def __init__(self, window=8, parked=4, per_queue=False, stale_cycles=None, stall_park=False, park_full=False):
        self.window = window
        self.park_full = park_full          # P0 parks a queue whose head cache is full and whose list has ended
        self.stall_park = stall_park        # a continuation held by free_stall waits instead of ending its list
        self.parked = parked                # table entries, ignored when per_queue
        self.per_queue = per_queue          # parked state kept per queue, no table to fill
        self.stale_cycles = stale_cycles    # a table entry parked this long is given up


class Mix:
    def __init__(self, queues, order="passes", backlogged=True, stale=0, start=2, stalls=STALLS, idle=0):
        self.queues = queues
        self.idle = idle                    # lclk cycles without requests first, as after a backlog fill
        self.order = order                  # passes: each queue once a pass; iid: independent picks
        self.backlogged = backlogged        # else appends at the full rate decide the backlogs
        self.stale = stale                  # table entries held by queues no longer requested, or "full"
        self.start = start                  # elements per queue at the start, without a backlog
        self.stalls = stalls                # free-pointer stalls begun a cycle, each two or three cycles


class Model:
    def __init__(self, design, mix, seed):
        self.d, self.m = design, mix
        self.rng = random.Random(seed)
        n = mix.queues
        self.count = [SLOTS if mix.backlogged else min(mix.start, SLOTS) for _ in range(n)]
        self.backlog = [INFINITE if mix.backlogged else 0 for _ in range(n)]
        self.fetching = [False] * n
        self.parked = [False] * n          # per-queue parking
        stale = design.parked if mix.stale == "full" else mix.stale
        self.table = [(-1, 0)] * stale      # (queue, parked cycle); -1 is a queue of an earlier mix
        self.released = deque()             # (ready cycle, queue)
        self.raw = {}                       # cycle -> queue
        self.decoded = {}                   # cycle -> (queue, outcome)
        self.issued = deque()               # issue cycles of reads not yet decoded
        self.window = []                    # dicts, oldest first
        self.sequence = 0
        self.fifo = deque()                 # (visible cycle, queue)
        self.fifo_reads = deque([0] * (READY_LATENCY + 1))
        self.fifo_writes = 0
        self.fifo_read_count = 0
        self.pass_order = []
        self.aged = [mix.start] * n if not mix.backlogged else [INFINITE] * n
        self.ageing = deque()               # (lclk cycle, queue)
        self.appends = deque()              # (mclk cycle, queue)
        self.s1 = self.pr = self.p0 = self.p1 = None
        self.p2 = deque()
        self.refetch = None
        self.refetch_new = deque()
        self.rr = 0
        self.seen = deque([[(False, 0)] * n] * SELECT_LAG)
        self.pops = 0
        self.idle_decisions = 0
        self.waiting = deque()
        self.release_wait = 0
        self.stall_left = 0
        self.lclk = 0
        self.cycle = 0

    # scheduler, one request an lclk cycle when the port is ready
    def pick(self):
        n = self.m.queues
        if self.m.order == "passes":
            for _ in range(n + 1):
                if not self.pass_order:
                    self.pass_order = list(range(n))
                    self.rng.shuffle(self.pass_order)
                q = self.pass_order.pop(0)
                if self.aged[q] > 0:
                    return q
            return None
        for _ in range(8):
            q = self.rng.randrange(n)
            if self.aged[q] > 0:
                return q
        start = self.rng.randrange(n)
        for i in range(n):
            q = (start + i) % n
            if self.aged[q] > 0:
                return q
        return None

    def lclk_edge(self):
        self.lclk += 1
        while self.ageing and self.ageing[0][0] <= self.lclk - VISIBLE_LCLK:
            self.aged[self.ageing.popleft()[1]] += 1
        if not self.m.backlogged:
            q = self.rng.randrange(self.m.queues)
            self.appends.append((self.cycle + APPEND_LATENCY, q))
            self.ageing.append((self.lclk, q))
        if self.fifo_writes - self.fifo_reads[0] >= FIFO_DEPTH or self.lclk <= self.m.idle:
            return
        q = self.pick()
        if q is None:
            return
        if not self.m.backlogged:
            self.aged[q] -= 1
        self.fifo.append((self.cycle + FIFO_LATENCY, q))
        self.fifo_writes += 1
        self.accepted += 1

    def fetchable(self, q):
        full = self.count[q] == SLOTS and not (self.d.per_queue and self.d.park_full)
        return self.backlog[q] > 0 and not self.fetching[q] and not full

    def outstanding(self):
        while self.issued and self.issued[0] + ROUND_TRIP + 1 <= self.cycle:
            self.issued.popleft()
        return len(self.issued)

    def release(self, q, c):
        if self.d.per_queue:
            if self.parked[q]:
                self.parked[q] = False
                self.released.append((c + 1, q))
            return
        for i, (owner, _) in enumerate(self.table):
            if owner == q:
                del self.table[i]
                self.released.append((c + 2, q))
                return

    def step(self):
        c = self.cycle
        w = self.window
        if self.stall_left == 0 and self.rng.random() < self.m.stalls:
            self.stall_left = self.rng.choice((2, 3))
        stall = self.stall_left > 0
        self.stall_left -= stall
        arrivals = set()
        changed = set()
        landing = None
        hold_return = False

        # appends at E2: bypass into the head cache, or onto the list in QDR
        while self.appends and self.appends[0][0] <= c:
            q = self.appends.popleft()[1]
            changed.add(q)
            if self.backlog[q] == 0 and not self.fetching[q] and self.count[q] < SLOTS:
                self.count[q] += 1
                arrivals.add(q)
            else:
                self.backlog[q] += 1

        # decoded return: the element lands, the chain continues, parks or ends
        if c in self.decoded:
            q, outcome = self.decoded.pop(c)
            room = self.count[q] <= 2
            landing = q
            arrivals.add(q)
            changed.add(q)
            if outcome == "end":
                self.fetching[q] = False
            else:
                hold_return = True
                self.backlog[q] -= 1
                if outcome == "park":
                    if self.d.per_queue:
                        self.parked[q] = True
                    else:
                        self.table.append((q, c))
                    if room:
                        self.release(q, c - 1 if not self.d.per_queue else c)

        # a table entry parked too long is given up, and its queue restarts by a refill
        if self.d.stale_cycles is not None:
            for i, (owner, since) in enumerate(self.table):
                if c - since > self.d.stale_cycles:
                    del self.table[i]
                    if owner >= 0:
                        self.fetching[owner] = False
                        self.backlog[owner] += 1
                    break

        # raw return: continue from the raw next pointer, or park
        continuation = None
        if c in self.raw:
            q = self.raw.pop(c)
            outcome = "end"
            can_wait = self.d.stall_park and len(self.waiting) < 2
            if self.backlog[q] > 0 and self.count[q] <= 2 and self.outstanding() < ERRORS - 1 \
                    and (not stall or can_wait):
                outcome = "continue"
                if stall:
                    self.waiting.append(q)
                else:
                    continuation = q
            elif self.backlog[q] > 0 and self.count[q] == 3 and (self.d.stall_park or not stall):
                if self.d.per_queue:
                    outcome = "park"
                elif not self.d.per_queue and len(self.table) < self.d.parked:
                    outcome = "park"
            self.decoded[c + 1] = (q, outcome)

        # D0 decides the entry picked two cycles ago
        oldest_blocked = next((e for e in w if not e["leaving"]), None)
        oldest_blocked = oldest_blocked["queue"] if oldest_blocked and oldest_blocked["blocked"] else None
        for e in w:
            if e["leaving"]:
                e["gone"] = True
        for i, e in enumerate(w):
            if e["stage"] == "d0":
                e["stage"] = None
                q = e["queue"]
                if any(o["queue"] == q and not o["leaving"] for o in w[:i]):
                    self.idle_decisions += 1
                    break
                if self.count[q] > 0 and stall:
                    pass
                elif self.count[q] > 0:
                    self.count[q] -= 1
                    self.pops += 1
                    e["leaving"] = True
                    self.release(q, c)
                    if not self.fetching[q] and self.backlog[q] > 0:
                        self.refetch_new.append((c + 2, q))
                elif not self.fetching[q] and self.backlog[q] == 0:
                    e["leaving"] = True
                else:
                    self.idle_decisions += 1
                    e["blocked"] = True
                    e["blocked_at"] = c
                break
        for e in w:
            if e["stage"] == "dr":
                e["stage"] = "d0"
        if landing is not None:
            self.count[landing] += 1

        # request into the window, within the window of the oldest one not done
        waiting = [e for e in w if not e.get("gone")]
        self.window = w = waiting
        incoming = None
        if self.fifo and self.fifo[0][0] <= c:
            live = [e for e in w if not e["leaving"]]
            oldest = live[0]["sequence"] if live else self.sequence
            if len(w) < self.d.window and self.sequence - oldest < self.d.window:
                incoming = {"queue": self.fifo.popleft()[1], "sequence": self.sequence, "stage": None,
                            "blocked": False, "tried": False, "leaving": False}
                self.sequence += 1
                self.fifo_read_count += 1

        # DS: the oldest entry first for its queue and not waiting for its queue to change
        for e in w:
            if e["blocked"] and e["queue"] in arrivals:
                e["blocked"] = False
            if e["queue"] in changed:
                e["tried"] = False
        picked = None
        for i, e in enumerate(w):
            if e["leaving"] or e["stage"] or e["blocked"]:
                continue
            if any(o["queue"] == e["queue"] and not o["leaving"] and not o["stage"] for o in w[:i]):
                continue
            picked = e
            break
        if incoming:
            w.append(incoming)
            if picked is None and not any(o["queue"] == incoming["queue"] and not o["leaving"] and not o["stage"]
                                          for o in w[:-1]):
                picked = incoming
        if picked:
            picked["stage"] = "dr"

        # refill: S1 takes the oldest dry request, then a refill after a pop, then the fewest cached.
        # A released parked read takes the head-state read from P0 when P0 is empty or held, or
        # after four cycles, and joins P2.
        p1, self.p1 = self.p1, None
        release = None
        if self.d.per_queue and self.released and self.released[0][0] <= c:
            if len(self.p2) + (p1 is not None) <= 3 and not stall \
                    and (self.p0 is None or hold_return or self.release_wait >= 4):
                release = self.released.popleft()[1]
                self.release_wait = 0
            else:
                self.release_wait += 1
        hold = (hold_return or release is not None) and self.p0 is not None
        while self.refetch_new and self.refetch_new[0][0] <= c:
            self.refetch = self.refetch_new.popleft()[1]
        urgent = self.p0 is not None and self.p0 == oldest_blocked
        if release is not None:
            self.p1 = release
        if not hold:
            if self.p0 is not None and self.fetchable(self.p0) and not stall \
                    and len(self.p2) + (p1 is not None) <= (3 if urgent else 2):
                self.fetching[self.p0] = True
                if self.count[self.p0] == SLOTS:
                    self.backlog[self.p0] -= 1
                    self.parked[self.p0] = True
                else:
                    self.p1 = self.p0
            self.p0 = self.pr
            self.pr = None
            if self.s1 is not None and self.s1 != self.p0:
                self.pr = self.s1
            self.s1 = None
            starving = None
            for i, e in enumerate(w):
                if e["blocked"] and e["blocked_at"] < c and not e["tried"] and not e["stage"] and not e["leaving"] \
                        and not any(o["queue"] == e["queue"] and not o["leaving"] for o in w[:i]):
                    starving = e
                    break
            if starving:
                starving["tried"] = True
            if starving and self.fetchable(starving["queue"]):
                self.s1 = starving["queue"]
            elif not starving and self.refetch is not None:
                self.s1, self.refetch = self.refetch, None
            else:
                seen = self.seen[0]
                ready = [q for q in range(self.m.queues) if seen[q][0] and q not in (self.pr, self.p0)]
                if ready:
                    fewest = min(seen[q][1] for q in ready)
                    ready = [q for q in ready if seen[q][1] == fewest]
                    self.s1 = min(ready, key=lambda q: (q - self.rr) % self.m.queues)
                    self.rr = self.s1 + 1

        # read port: continuation, waiting continuation, urgent P2 read, released parked read, P2 read
        read = continuation
        if read is None and self.waiting and not stall:
            read = self.waiting.popleft()
        if read is None:
            room = self.outstanding()
            released = sorted((x for x in self.released if x[0] <= c and not self.d.per_queue),
                              key=lambda x: x[1] != oldest_blocked)
            if oldest_blocked in self.p2 and room < ERRORS:
                self.p2.remove(oldest_blocked)
                read = oldest_blocked
            elif released and room < ERRORS - 1:
                self.released.remove(released[0])
                read = released[0][1]
            elif self.p2 and room < ERRORS - 1:
                read = self.p2.popleft()
        if read is not None:
            self.raw[c + ROUND_TRIP] = read
            self.issued.append(c)
        if p1 is not None:
            self.p2.append(p1)

        self.seen.append([(self.fetchable(q), min(self.count[q], SLOTS - 1)) for q in range(self.m.queues)])
        self.seen.popleft()
        self.fifo_reads.append(self.fifo_read_count)
        self.fifo_reads.popleft()
        self.cycle += 1

    def run(self, lclk_cycles, warm=200):
        warm += self.m.idle
        self.accepted = 0
        next_lclk = LCLK_NS
        counted = None
        while self.lclk < warm + lclk_cycles:
            self.step()
            while next_lclk <= self.cycle * MCLK_NS:
                self.lclk_edge()
                next_lclk += LCLK_NS
                if self.lclk == warm:
                    counted = (self.pops, self.idle_decisions, self.cycle)
        pops, idle, cycles = counted
        return (self.pops - pops) / lclk_cycles, (self.idle_decisions - idle) / (self.cycle - cycles)


# bench figures of the RTL with a window of 8 and four parked entries (test=workload on seeds 1 to 4, and
# the same mixes of backlogged queues from a fresh start over three windows of 1,000 cycles), with the
# free_stall cycles seen in those runs (2.5 cycles a stall)
MEASURED = [
    ("hot8", Mix(8, order="iid", backlogged=False, stalls=0.0036), 1000, "0.902 0.859 0.883 0.913"),
    ("six after backlog64", Mix(6, stale=4, stalls=0.0064), 600, "0.955 0.975 0.963"),
    ("6 passes", Mix(6, stalls=0.0), 1000, "1.000 1.000 1.000"),
    ("8 passes", Mix(8, stalls=0.0), 1000, "1.000 0.998 1.000"),
    ("12 passes", Mix(12, stalls=0.0024), 1000, "0.947 0.969 0.954"),
    ("16 passes", Mix(16, stalls=0.0024), 1000, "0.946 0.967 0.984"),
]

SIZED = [
    ("6 passes after backlog64", Mix(6, stale="full", stalls=0.0064, idle=200)),
    ("8 passes", Mix(8, idle=200)),
    ("16 passes", Mix(16, idle=200)),
    ("256 passes (backlog64)", Mix(256, stalls=0.0, idle=600)),
    ("hot8", Mix(8, order="iid", backlogged=False, stalls=0.0036)),
]

CANDIDATES = [
    ("8", "table of 4", "pop", Design(8, 4)),
    ("8", "table of 16", "pop", Design(8, 16)),
    ("8", "table of 16", "pop, or given up after 200 cycles", Design(8, 16, stale_cycles=200)),
    ("8", "per queue", "pop", Design(8, per_queue=True)),
    ("8", "per queue, stalled continuations wait", "pop", Design(8, per_queue=True, stall_park=True)),
    ("8", "per queue, stalled continuations wait, full caches parked by P0", "pop",
     Design(8, per_queue=True, stall_park=True, park_full=True)),
    ("16", "per queue, stalled continuations wait, full caches parked by P0", "pop",
     Design(16, per_queue=True, stall_park=True, park_full=True)),
    ("32", "per queue, stalled continuations wait, full caches parked by P0", "pop",
     Design(32, per_queue=True, stall_park=True, park_full=True)),
]


def rate(design, mix, seeds, cycles):
    return [Model(design, mix, seed).run(cycles) for seed in seeds]


def job(arguments):
    design, mix, cycles, seeds = arguments
    results = [r[0] for r in rate(design, mix, seeds, cycles)]
    return sum(results) / len(results), min(results)


def main():
    parser = argparse.ArgumentParser(description="dequeue rate of the window, the head caches and parked reads")
    parser.add_argument("--calibrate", action="store_true", help="the RTL's measured mixes against the model")
    parser.add_argument("--sizing", action="store_true", help="window, parking and release rule against rate")
    parser.add_argument("--queues", type=int, default=8)
    parser.add_argument("--order", choices=["passes", "iid"], default="passes")
    parser.add_argument("--appends", action="store_true", help="backlogs from appends at the full rate")
    parser.add_argument("--stale", type=int, default=0)
    parser.add_argument("--window", type=int, default=8)
    parser.add_argument("--parked", type=int, default=4)
    parser.add_argument("--per-queue", action="store_true")
    parser.add_argument("--stall-park", action="store_true", help="with --per-queue")
    parser.add_argument("--park-full", action="store_true", help="with --per-queue")
    parser.add_argument("--stale-cycles", type=int)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    seeds = range(1, args.seeds + 1)
    with Pool(args.threads) as pool:
        if args.calibrate:
            rows = pool.map(job, [(Design(), mix, cycles, seeds) for _, mix, cycles, _ in MEASURED])
            print(f"{'mix':22s} {'RTL':24s} model mean, lowest over {args.seeds} seeds")
            for (name, _, _, measured), (mean, low) in zip(MEASURED, rows):
                print(f"{name:22s} {measured:24s} {mean:.3f} {low:.3f}")
        if args.sizing:
            rows = pool.map(job, [(design, mix, args.cycles, seeds) for *_, design in CANDIDATES for _, mix in SIZED])
            print("window | parked | release | " + " | ".join(name for name, _ in SIZED) + " (mean, lowest)")
            for index, (window, parked, rule, _) in enumerate(CANDIDATES):
                cells = rows[index * len(SIZED):(index + 1) * len(SIZED)]
                print(f"{window} | {parked} | {rule} | " + " | ".join(f"{m:.4f} {l:.4f}" for m, l in cells))
        if not args.calibrate and not args.sizing:
            design = Design(args.window, args.parked, args.per_queue, args.stale_cycles, args.stall_park, args.park_full)
            mix = Mix(args.queues, args.order, not args.appends, args.stale)
            results = rate(design, mix, seeds, args.cycles)
            print(f"rate mean {sum(r[0] for r in results) / len(results):.4f} lowest {min(r[0] for r in results):.4f}, "
                  f"D0 decisions without a pop or an empty return in "
                  f"{sum(r[1] for r in results) / len(results):.3f} of mclk cycles")


if __name__ == "__main__":
    main()
