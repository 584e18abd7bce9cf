#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout

DEPTH = 4
LOOP_LIMIT = 20
READ_TO_ISSUE = 2
TWIDDLE_TO_ISSUE = 3
STAGE_DRAIN = 20
KERNEL_OVERHEAD = 100
FFT_LOG2N = 11
SIZES = range(4, 12)
RADIX4_LOOPS = range(18, 27)
RADIX2_LOOPS = range(12, 21)
SPREAD_LOOPS = range(19, 25)
ADDR_GEN = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "addr_gen.v")
LINEAR_CONSTANTS = ("MULTIPLY_WRITE_DELAY", "FILTER_WRITE_START", "FILTER_GROUP_END")
MAX_TAPS = 2048
ENUMERATE_LIMIT = 32768

# kernel, step from one output to the next, step of the sample per tap
FILTERS = (("FIR", -1, -1), ("CORR", 1, 1))


def x(j, part, neg=False):
    return ("x", j, part, neg)


def w(j, part, neg=False):
    return ("w", j, part, neg)


def op(name, neg=False):
    return ("op", name, neg)


ONE = ("const", "one")
NEG_ZERO = ("const", "neg_zero")


class Butterfly:
    def __init__(self, radix, ops, inverse_swap):
        self.radix = radix
        self.ops = ops
        self.names = [name for name, _, _, _ in ops]
        self.index = {name: i for i, name in enumerate(self.names)}
        self.inverse_swap = inverse_swap
        self.outputs = {k: ("y%dre" % k, "y%dim" % k) for k in range(radix)}
        self.twiddle_inputs = list(range(1, radix))

    def address(self, output, inverse):
        return self.inverse_swap.get(output, output) if inverse else output

    def sources(self, i):
        return self.ops[i][1:]


def complex_product_ops(j):
    return [
        ("p%d" % j, x(j, "im"), w(j, "im"), NEG_ZERO),
        ("q%d" % j, x(j, "im"), w(j, "re"), NEG_ZERO),
    ], [
        ("a%dre" % j, x(j, "re"), w(j, "re"), op("p%d" % j, True)),
        ("a%dim" % j, x(j, "re"), w(j, "im"), op("q%d" % j)),
    ]


def radix4_butterfly():
    products = []
    completions = []
    for j in (1, 2, 3):
        first, second = complex_product_ops(j)
        products += first
        completions += second

    first_sums = [
        ("t0re", x(0, "re"), ONE, op("a2re")),
        ("t0im", x(0, "im"), ONE, op("a2im")),
        ("t1re", x(0, "re"), ONE, op("a2re", True)),
        ("t1im", x(0, "im"), ONE, op("a2im", True)),
        ("t2re", op("a1re"), ONE, op("a3re")),
        ("t2im", op("a1im"), ONE, op("a3im")),
        ("t3re", op("a1re"), ONE, op("a3re", True)),
        ("t3im", op("a1im"), ONE, op("a3im", True)),
    ]
    second_sums = [
        ("y0re", op("t0re"), ONE, op("t2re")),
        ("y0im", op("t0im"), ONE, op("t2im")),
        ("y2re", op("t0re"), ONE, op("t2re", True)),
        ("y2im", op("t0im"), ONE, op("t2im", True)),
        ("y1re", op("t1re"), ONE, op("t3im")),
        ("y1im", op("t1im"), ONE, op("t3re", True)),
        ("y3re", op("t1re"), ONE, op("t3im", True)),
        ("y3im", op("t1im"), ONE, op("t3re")),
    ]
    return Butterfly(4, products + completions + first_sums + second_sums, {1: 3, 3: 1})


def radix2_butterfly():
    products, completions = complex_product_ops(1)
    sums = [
        ("y0re", x(0, "re"), ONE, op("a1re")),
        ("y0im", x(0, "im"), ONE, op("a1im")),
        ("y1re", x(0, "re"), ONE, op("a1re", True)),
        ("y1im", x(0, "im"), ONE, op("a1im", True)),
    ]
    return Butterfly(2, products + completions + sums, {})


class Frame:
    """Issue period with one or more butterfly starts inside it."""

    def __init__(self, elements, period, offsets):
        self.elements = elements
        self.period = period
        self.offsets = tuple(offsets)

    @property
    def per_period(self):
        return len(self.offsets)

    def start(self, butterfly_number):
        periods, slot = divmod(butterfly_number, self.per_period)
        return periods * self.period + self.offsets[slot]

    def label(self):
        if self.per_period == 1:
            return "II %d" % self.period
        return "%d per %d cycles, at %s" % (self.per_period, self.period, ",".join(str(o) for o in self.offsets))


def owners_ok(period, accesses, owners=None):
    # a slot class may carry several accesses only if they are one edge of one butterfly
    owners = {} if owners is None else owners
    for slot, edge in accesses:
        if owners.setdefault(edge % period, (slot, edge)) != (slot, edge):
            return False
    return True


def frame_accesses(frame, edges):
    return [(slot, edge + offset) for slot, offset in enumerate(frame.offsets) for edge in edges]


def sample_classes_ok(frame, edges):
    return owners_ok(frame.period, frame_accesses(frame, edges))


class Search:
    def __init__(self, butterfly, frame, loop, node_budget, first_only=False):
        self.bf = butterfly
        self.frame = frame
        self.loop = loop
        self.node_budget = node_budget
        self.first_only = first_only
        self.nodes = 0
        self.best = None
        self.best_cost = math.inf
        self.exhausted = True

        count = len(butterfly.ops)
        self.op_preds = []
        self.x_uses = []
        self.w_uses = []
        for i in range(count):
            preds = []
            xs = []
            ws = []
            for source in butterfly.sources(i):
                if source[0] == "op":
                    preds.append(butterfly.index[source[1]])
                elif source[0] == "x":
                    xs.append(source[1])
                elif source[0] == "w":
                    ws.append(source[1])
            self.op_preds.append(preds)
            self.x_uses.append(xs)
            self.w_uses.append(ws)
        self.consumers = [[] for _ in range(count)]
        for i, preds in enumerate(self.op_preds):
            for p in preds:
                self.consumers[p].append(i)
        self.output_of = {}
        for k, (re_name, im_name) in butterfly.outputs.items():
            self.output_of[butterfly.index[re_name]] = k
            self.output_of[butterfly.index[im_name]] = k

    def write_deadlines(self, reads):
        deadline = {}
        for k in self.bf.outputs:
            addresses = {self.bf.address(k, False), self.bf.address(k, True)}
            deadline[k] = min(reads[a] for a in addresses) + self.loop
        return deadline

    def windows(self, reads):
        count = len(self.bf.ops)
        asap = [0] * count
        for i in range(count):
            earliest = max((reads[j] + READ_TO_ISSUE for j in self.x_uses[i]), default=-math.inf)
            for p in self.op_preds[i]:
                earliest = max(earliest, asap[p] + DEPTH)
            asap[i] = earliest

        deadline = self.write_deadlines(reads)
        alap = [math.inf] * count
        for i in reversed(range(count)):
            latest = math.inf
            if i in self.output_of:
                latest = deadline[self.output_of[i]] - DEPTH
            for c in self.consumers[i]:
                latest = min(latest, alap[c] - DEPTH)
            alap[i] = latest
        return asap, alap, deadline

    def run(self, reads):
        if not sample_classes_ok(self.frame, sorted(set(reads.values()))):
            return
        asap, alap, deadline = self.windows(reads)
        if any(a > b for a, b in zip(asap, alap)):
            return
        self.reads = reads
        self.asap = asap
        self.alap = alap
        self.deadline = deadline
        self.issue = [None] * len(self.bf.ops)
        self.usage = [0] * self.frame.period
        self.place(0, 0)

    def place(self, i, cost):
        if self.nodes > self.node_budget:
            self.exhausted = False
            return
        if self.first_only and self.best is not None:
            return
        self.nodes += 1
        if cost >= self.best_cost:
            return
        if i == len(self.bf.ops):
            self.finish(cost)
            return

        earliest = self.asap[i]
        for p in self.op_preds[i]:
            earliest = max(earliest, self.issue[p] + DEPTH)
        period = self.frame.period
        for edge in range(earliest, self.alap[i] + 1):
            slots = [(edge + o) % period for o in self.frame.offsets]
            for s in slots:
                self.usage[s] += 1
            if all(self.usage[s] <= self.frame.elements for s in slots):
                wait = sum(edge - self.reads[j] - READ_TO_ISSUE for j in self.x_uses[i])
                wait += sum(edge - self.issue[p] - DEPTH for p in self.op_preds[i])
                self.issue[i] = edge
                self.place(i + 1, cost + wait)
                self.issue[i] = None
            for s in slots:
                self.usage[s] -= 1

    def finish(self, cost):
        bf = self.bf
        ready = {}
        for k, (re_name, im_name) in bf.outputs.items():
            ready[k] = max(self.issue[bf.index[re_name]], self.issue[bf.index[im_name]]) + DEPTH
        read_edges = sorted(set(self.reads.values()))
        outputs = sorted(bf.outputs)
        ranges = [range(ready[k], self.deadline[k] + 1) for k in outputs]

        best_writes = None
        best_wait = math.inf
        for combo in itertools.product(*ranges):
            writes = dict(zip(outputs, combo))
            wait = 0
            for k in outputs:
                re_name, im_name = bf.outputs[k]
                wait += 2 * writes[k] - self.issue[bf.index[re_name]] - self.issue[bf.index[im_name]] - 2 * DEPTH
            if cost + wait >= min(best_wait, self.best_cost):
                continue
            if not sample_classes_ok(self.frame, read_edges + sorted(set(combo))):
                continue
            best_writes = writes
            best_wait = cost + wait
        if best_writes is None:
            return

        twiddles, twiddle_wait = self.place_twiddles()
        total = best_wait + twiddle_wait
        if total < self.best_cost:
            self.best_cost = total
            self.best = {
                "reads": dict(self.reads),
                "twiddles": twiddles,
                "issue": {name: self.issue[i] for i, name in enumerate(bf.names)},
                "writes": best_writes,
                "cost": total,
            }

    def place_twiddles(self):
        latest = {}
        for j in self.bf.twiddle_inputs:
            uses = [self.issue[i] for i in range(len(self.bf.ops)) if j in self.w_uses[i]]
            latest[j] = min(uses) - TWIDDLE_TO_ISSUE
        taken = set()
        twiddles = {}
        wait = 0
        period = self.frame.period
        for j in sorted(latest, key=lambda j: -latest[j]):
            edge = latest[j]
            while True:
                slots = {(edge + o) % period for o in self.frame.offsets}
                if len(slots) == self.frame.per_period and not slots & taken:
                    break
                edge -= 1
            taken |= slots
            twiddles[j] = edge
            for i in range(len(self.bf.ops)):
                if j in self.w_uses[i]:
                    wait += self.issue[i] - edge - TWIDDLE_TO_ISSUE
        return twiddles, wait


def read_candidates(butterfly, loop):
    # every write needs every input, so no read can come later than the loop allows
    chain = {0: READ_TO_ISSUE + (2 if butterfly.radix == 4 else 1) * DEPTH}
    for j in butterfly.twiddle_inputs:
        chain[j] = READ_TO_ISSUE + (4 if butterfly.radix == 4 else 3) * DEPTH
    ranges = [range(max(loop - chain[j] + 1, 0)) for j in range(butterfly.radix)]
    result = []
    for combo in itertools.product(*ranges):
        if min(combo) == 0:
            result.append(dict(enumerate(combo)))
    return result


def best_schedule(butterfly, frame, loop_range, node_budget, first_only=False):
    """Least loop first, then least operand waiting. Returns None if no loop in range works."""
    excluded = []
    for loop in loop_range:
        search = Search(butterfly, frame, loop, node_budget, first_only)
        for reads in read_candidates(butterfly, loop):
            search.run(reads)
        if search.best is not None:
            sched = normalize(dict(search.best))
            sched["loop"] = measured_loop(butterfly, sched)
            sched["excluded_below"] = all(excluded)
            sched["proven_impossible"] = [l for l, done in zip(loop_range, excluded) if done]
            return sched
        excluded.append(search.exhausted)
    return None


def measured_loop(butterfly, sched):
    worst = 0
    for inverse in (False, True):
        for k, edge in sched["writes"].items():
            address = butterfly.address(k, inverse)
            worst = max(worst, edge - sched["reads"][address])
    return worst


def normalize(sched):
    first = min(list(sched["reads"].values()) + list(sched["twiddles"].values()))
    for key in ("reads", "twiddles", "issue", "writes"):
        sched[key] = {name: edge - first for name, edge in sched[key].items()}
    return sched


def spread_schedule(butterfly, frame, loop, node_budget, bank_rule=True):
    """Several butterflies, each with its own schedule, sharing one read pattern in one period."""
    patterns = read_candidates(butterfly, loop)
    # staggered reads spread the load of the first levels, so try them first
    patterns.sort(key=lambda reads: (min(reads[j] for j in butterfly.twiddle_inputs)
                                     - max(reads[j] for j in butterfly.twiddle_inputs), reads[0]))
    for reads in patterns:
        owners = {}
        accesses = [(slot, offset + edge) for slot, offset in enumerate(frame.offsets) for edge in reads.values()]
        if bank_rule and not owners_ok(frame.period, accesses, owners):
            continue
        search = SpreadSearch(butterfly, frame, loop, reads, owners if bank_rule else None, node_budget)
        scheds = search.run()
        if scheds is not None:
            return scheds
    return None


class SpreadSearch:
    """Edge-by-edge search: at each edge choose which ready ops issue, filling every slot class."""

    def __init__(self, butterfly, frame, loop, reads, owners, node_budget):
        self.bf = butterfly
        self.frame = frame
        self.reads = reads
        self.owners = owners
        self.node_budget = node_budget
        self.nodes = 0
        self.helper = Search(butterfly, Frame(frame.elements, frame.period, [0]), loop, 0)
        asap, alap, deadline = self.helper.windows(reads)
        self.feasible = all(a <= b for a, b in zip(asap, alap))
        self.plans = [(reads, asap, alap, deadline)] * frame.per_period
        self.earliest = {}
        self.latest = {}
        for slot, offset in enumerate(frame.offsets):
            for i in range(len(butterfly.ops)):
                self.earliest[(slot, i)] = asap[i] + offset
                self.latest[(slot, i)] = alap[i] + offset
        self.preds = {(slot, i): [(slot, p) for p in self.helper.op_preds[i]] for slot, i in self.earliest}
        self.issue = {}
        self.usage = [0] * frame.period
        self.writes = None

    def run(self):
        if not self.feasible:
            return None
        self.last_edge = max(self.latest.values())
        if not self.place(min(self.earliest.values()), sorted(self.earliest)):
            return None

        offsets = self.frame.offsets
        twiddles = place_spread_twiddles(self.bf, self.helper, offsets, self.issue, self.frame.period)
        scheds = []
        for slot, offset in enumerate(offsets):
            sched = {
                "reads": dict(self.reads),
                "twiddles": {j: twiddles[(slot, j)] - offset for j in self.bf.twiddle_inputs},
                "issue": {name: self.issue[(slot, i)] - offset for i, name in enumerate(self.bf.names)},
                "writes": {k: self.writes[(slot, k)] - offset for k in self.bf.outputs},
            }
            sched["loop"] = measured_loop(self.bf, sched)
            scheds.append(sched)
        return scheds

    def place(self, edge, pending):
        self.nodes += 1
        if self.nodes > self.node_budget:
            return False
        if not pending:
            if self.owners is None:
                self.writes = earliest_writes(self.bf, self.frame.offsets, self.issue)
            else:
                self.writes = place_writes(self.bf, self.helper, self.plans, self.frame.offsets, self.issue,
                                           self.frame.period, dict(self.owners))
            return self.writes is not None

        ready = []
        for item in pending:
            if self.latest[item] < edge:
                return False
            if self.earliest[item] <= edge and all(
                    p in self.issue and self.issue[p] + DEPTH <= edge for p in self.preds[item]):
                ready.append(item)
            elif self.latest[item] == edge:
                return False
        room = self.frame.elements - self.usage[edge % self.frame.period]
        forced = [item for item in ready if self.latest[item] == edge]
        optional = sorted((item for item in ready if self.latest[item] > edge), key=lambda item: self.latest[item])
        if len(forced) > room:
            return False

        # the last visit of a slot class must fill it, because every slot is needed
        if edge + self.frame.period > self.last_edge:
            counts = [room - len(forced)]
        else:
            counts = range(min(room - len(forced), len(optional)), -1, -1)
        for count in counts:
            if count > len(optional):
                return False
            for extra in itertools.combinations(optional, count):
                chosen = forced + list(extra)
                for item in chosen:
                    self.issue[item] = edge
                self.usage[edge % self.frame.period] += len(chosen)
                if self.place(edge + 1, [item for item in pending if item not in self.issue]):
                    return True
                self.usage[edge % self.frame.period] -= len(chosen)
                for item in chosen:
                    del self.issue[item]
                if self.nodes > self.node_budget:
                    return False
        return False


def spread_frames(elements, period, count):
    # start patterns up to rotation, gaps as even as the period allows
    base, extra = divmod(period, count)
    frames = []
    seen = set()
    for gaps in sorted(set(itertools.permutations([base + 1] * extra + [base] * (count - extra)))):
        canonical = min(gaps[i:] + gaps[:i] for i in range(count))
        if canonical in seen:
            continue
        seen.add(canonical)
        offsets = [sum(canonical[:slot]) for slot in range(count)]
        frames.append(Frame(elements, period, offsets))
    return frames


def earliest_writes(butterfly, offsets, issue):
    writes = {}
    for slot in range(len(offsets)):
        for k, (re_name, im_name) in butterfly.outputs.items():
            ready = max(issue[(slot, butterfly.index[re_name])], issue[(slot, butterfly.index[im_name])])
            writes[(slot, k)] = ready + DEPTH
    return writes


def place_writes(butterfly, helper, plans, offsets, issue, period, owners):
    items = []
    for slot, (reads, asap, alap, deadline) in enumerate(plans):
        for k, (re_name, im_name) in butterfly.outputs.items():
            ready = max(issue[(slot, butterfly.index[re_name])], issue[(slot, butterfly.index[im_name])]) + DEPTH
            items.append((deadline[k] + offsets[slot], ready, slot, k))
    items.sort()
    chosen = {}

    def place(position, owners):
        if position == len(items):
            return True
        last, ready, slot, k = items[position]
        for edge in range(ready, last + 1):
            trial = dict(owners)
            if owners_ok(period, [(slot, edge)], trial):
                chosen[(slot, k)] = edge
                if place(position + 1, trial):
                    return True
        return False

    return chosen if place(0, owners) else None


def place_spread_twiddles(butterfly, helper, offsets, issue, period):
    latest = {}
    for slot in range(len(offsets)):
        for j in butterfly.twiddle_inputs:
            uses = [issue[(slot, i)] for i in range(len(butterfly.ops)) if j in helper.w_uses[i]]
            latest[(slot, j)] = min(uses) - TWIDDLE_TO_ISSUE
    taken = set()
    twiddles = {}
    for item in sorted(latest, key=lambda item: -latest[item]):
        edge = latest[item]
        while edge % period in taken:
            edge -= 1
        taken.add(edge % period)
        twiddles[item] = edge
    return twiddles


def assign_elements(butterfly, frame, sched):
    # group ops with like operands on one element to keep the operand multiplexers small
    period = frame.period
    by_slot = {}
    for name, edge in sched["issue"].items():
        by_slot.setdefault(edge % period, []).append(name)
    for names in by_slot.values():
        names.extend([None] * (frame.elements - len(names)))

    def mapping(order):
        element_of = {}
        for names in order.values():
            for element, name in enumerate(names):
                if name is not None:
                    element_of[name] = element
        return element_of

    def cost(element_of):
        ports = {}
        for i, name in enumerate(butterfly.names):
            for port, source in enumerate(butterfly.sources(i)):
                kind = ("op", element_of[source[1]]) if source[0] == "op" else source[:3]
                ports.setdefault((element_of[name], port), set()).add(kind)
        return sum(len(kinds) for kinds in ports.values())

    order = {slot: list(names) for slot, names in by_slot.items()}
    current = cost(mapping(order))
    improved = True
    while improved:
        improved = False
        for slot in sorted(order):
            for perm in itertools.permutations(order[slot]):
                trial = dict(order)
                trial[slot] = list(perm)
                value = cost(mapping(trial))
                if value < current:
                    order = trial
                    current = value
                    improved = True
    return mapping(order), current


def check_schedule(butterfly, frame, scheds, element_of=None):
    errors = []
    usage = {}
    elements_seen = {}
    for slot, (offset, sched) in enumerate(zip(frame.offsets, scheds)):
        issue = sched["issue"]
        for i, name in enumerate(butterfly.names):
            for source in butterfly.sources(i):
                if source[0] == "x":
                    ready = sched["reads"][source[1]] + READ_TO_ISSUE
                elif source[0] == "w":
                    ready = sched["twiddles"][source[1]] + TWIDDLE_TO_ISSUE
                elif source[0] == "op":
                    ready = issue[source[1]] + DEPTH
                else:
                    continue
                if issue[name] < ready:
                    errors.append("%s issued at %d before its operand is ready at %d" % (name, issue[name], ready))
            cls = (issue[name] + offset) % frame.period
            usage[cls] = usage.get(cls, 0) + 1
            if element_of is not None:
                key = (cls, element_of[name])
                if key in elements_seen:
                    errors.append("element %d takes %s and %s in slot %d" % (
                        element_of[name], elements_seen[key], name, cls))
                elements_seen[key] = name
        for k, (re_name, im_name) in butterfly.outputs.items():
            ready = max(issue[re_name], issue[im_name]) + DEPTH
            if sched["writes"][k] < ready:
                errors.append("output %d written at %d before edge %d" % (k, sched["writes"][k], ready))
        loop = measured_loop(butterfly, sched)
        if loop > LOOP_LIMIT:
            errors.append("read-to-write loop %d exceeds %d" % (loop, LOOP_LIMIT))
    for cls, used in sorted(usage.items()):
        if used > frame.elements:
            errors.append("slot %d holds %d ops for %d elements" % (cls, used, frame.elements))
    return errors


def prove(butterfly, frame, scheds, sizes=SIZES):
    """Simulate every stage of this radix in both orders and both directions, counting bank hits per edge."""
    stats = {"sizes": set(), "stages": 0, "butterflies": 0, "accesses": 0, "conflicts": 0, "examples": []}
    for log2n in sizes:
        radix_list = layout.radices(log2n)
        places = layout.place_values(log2n)
        for transposed in (False, True):
            for inverse in (False, True):
                for stage in layout.stage_sequence(log2n, transposed):
                    if radix_list[stage] != butterfly.radix:
                        continue
                    stats["sizes"].add(1 << log2n)
                    stats["stages"] += 1
                    place = places[stage]
                    hits = {}

                    def hit(key, what):
                        stats["accesses"] += 1
                        if key not in hits:
                            hits[key] = what
                            return
                        stats["conflicts"] += 1
                        if len(stats["examples"]) < 4:
                            stats["examples"].append("N=%d stage %d %s%s, %s bank %d at edge %d: %s and %s" % (
                                1 << log2n, stage, "transposed" if transposed else "forward",
                                " inverse" if inverse else "", key[0], key[2], key[1], hits[key], what))

                    for number, base in enumerate(layout.butterfly_bases(log2n, stage)):
                        sched = scheds[number % frame.per_period]
                        start = frame.start(number)
                        stats["butterflies"] += 1
                        for j, edge in sched["reads"].items():
                            bank = layout.bank_map(base + j * place, log2n)[0]
                            hit(("sample", start + edge, bank), "read of x%d at base %d" % (j, base))
                        for k, edge in sched["writes"].items():
                            address = butterfly.address(k, inverse)
                            bank = layout.bank_map(base + address * place, log2n)[0]
                            hit(("sample", start + edge, bank), "write of y%d at base %d" % (k, base))
                        for j, edge in sched["twiddles"].items():
                            exponent = layout.twiddle_exponent(log2n, stage, base, j, transposed)
                            hit(("twiddle", start + edge, layout.twiddle_bank(exponent)),
                                "read of w%d at base %d" % (j, base))
    return stats


def stage_cycles(butterflies, frame):
    return -(-butterflies * frame.period // frame.per_period)


def fft_cycles(frame4, frame2, log2n=FFT_LOG2N):
    total = KERNEL_OVERHEAD
    for radix in layout.radices(log2n):
        frame = frame4 if radix == 4 else frame2
        total += stage_cycles((1 << log2n) // radix, frame) + STAGE_DRAIN
    return total


def source_json(source):
    if source[0] == "x":
        return {"x": source[1], "part": source[2], "neg": source[3]}
    if source[0] == "w":
        return {"w": source[1], "part": source[2], "neg": source[3]}
    if source[0] == "op":
        return {"op": source[1], "neg": source[2]}
    return {"const": source[1]}


def schedule_json(butterfly, frame, sched, element_of):
    ops = []
    for i, name in enumerate(butterfly.names):
        a, b, c = butterfly.sources(i)
        ops.append({"name": name, "element": element_of[name], "edge": sched["issue"][name],
                    "a": source_json(a), "b": source_json(b), "c": source_json(c)})
    ops.sort(key=lambda entry: (entry["edge"], entry["element"]))
    return {
        "note": "generated by model/schedule.py, do not edit",
        "ii": frame.period,
        "depth": DEPTH,
        "elements": frame.elements,
        "loop": sched["loop"],
        "reads": [{"input": j, "edge": e} for j, e in sorted(sched["reads"].items())],
        "twiddle_reads": [{"input": j, "edge": e} for j, e in sorted(sched["twiddles"].items())],
        "ops": ops,
        "writes": [{"output": k, "edge": e, "re": butterfly.outputs[k][0], "im": butterfly.outputs[k][1]}
                   for k, e in sorted(sched["writes"].items())],
    }


def dump_json(data):
    # one list entry per line keeps the tables readable and the diffs short
    lines = ["{"]
    items = list(data.items())
    for position, (key, value) in enumerate(items):
        tail = "," if position < len(items) - 1 else ""
        if isinstance(value, list):
            lines.append(" %s: [" % json.dumps(key))
            for index, entry in enumerate(value):
                lines.append("  %s%s" % (json.dumps(entry), "," if index < len(value) - 1 else ""))
            lines.append(" ]" + tail)
        else:
            lines.append(" %s: %s%s" % (json.dumps(key), json.dumps(value), tail))
    lines.append("}")
    return "\n".join(lines) + "\n"


def slot_table(butterfly, frame, sched, element_of):
    grid = {}
    for name, edge in sched["issue"].items():
        grid[(edge % frame.period, element_of[name])] = "%s@%d" % (name, edge)
    lines = [("slot  " + "".join("element %-8d" % e for e in range(frame.elements))).rstrip()]
    for slot in range(frame.period):
        cells = "".join("%-16s" % grid.get((slot, e), "-") for e in range(frame.elements))
        lines.append(("%4d  " % slot + cells).rstrip())
    return lines


def force_bad_write(butterfly, frame, sched):
    # move write 0 to the next edge whose slot class holds a read
    bad = dict(sched)
    bad["writes"] = dict(sched["writes"])
    read_classes = {edge % frame.period for edge in sched["reads"].values()}
    edge = sched["writes"][0] + 1
    while edge % frame.period not in read_classes:
        edge += 1
    bad["writes"][0] = edge
    return bad


def describe_loops(loops):
    if not loops:
        return "-"
    return "%d..%d" % (min(loops), max(loops)) if len(loops) > 1 else str(loops[0])


def proof_line(stats):
    return ("sizes %s, %d stages in both stage orders and both directions, %d butterflies, "
            "%d bank accesses, %d conflicts" % (
                ",".join(str(n) for n in sorted(stats["sizes"])), stats["stages"],
                stats["butterflies"], stats["accesses"], stats["conflicts"]))


# linear kernels: complex multiply, FIR and correlation

def linear_slots(path=ADDR_GEN):
    with open(path) as handle:
        text = handle.read()
    slots = {}
    for name in LINEAR_CONSTANTS:
        found = re.findall(r"^\s*localparam\s+(?:\[[^\]]*\]\s*)?%s\s*=\s*([^;]*);" % name, text, re.MULTILINE)
        if len(found) != 1 or not re.fullmatch(r"\s*\d+\s*", found[0]):
            raise ValueError("%s: expected exactly one 'localparam %s = <decimal>;', found %s" % (
                path, name, "; ".join(value.strip() for value in found) if found else "none"))
        slots[name] = int(found[0])
    return slots


def linear_stats():
    return {"cases": 0, "groups": 0, "accesses": 0, "conflicts": 0, "faults": 0, "examples": []}


def record(stats, key, text, count=1):
    stats[key] += count
    if len(stats["examples"]) < 4:
        stats["examples"].append(text)


def bank_table(log2n):
    return np.array([layout.bank_map(position, log2n)[0] for position in range(2048)])


def multiply_requests(log2n, kernel, slots):
    """(cycle, kind, position or coefficient index) of CMUL or the PULSE multiply, as addr_gen issues them."""
    size = 1 << log2n
    delay = slots["MULTIPLY_WRITE_DELAY"]
    requests = []
    for cycle in range(2 * (size - 1) + delay + 1):
        sample = (cycle >> 1) & 0x7FF
        if cycle % 2 == 0 and cycle >> 1 <= size - 1:
            coefficient = layout.digit_reverse(sample, log2n) if kernel == "PULSE" else sample
            requests.append((cycle, "read", sample))
            requests.append((cycle, "coefficient", coefficient))
        if cycle % 2 == 1 and cycle >= delay:
            requests.append((cycle, "write", ((cycle - delay) >> 1) & 0x7FF))
    return requests


def prove_multiply(slots, sizes=SIZES):
    """Every edge of CMUL and the PULSE multiply at every size."""
    stats = linear_stats()
    stats["loop"] = 0
    for log2n in sizes:
        size = 1 << log2n
        banks = bank_table(log2n)
        for kernel in ("CMUL", "PULSE"):
            stats["cases"] += 1
            label = "%s N=%d" % (kernel, size)
            hits = {}
            edges = {"read": {}, "write": {}}
            coefficients = {}
            sample = None
            for cycle, kind, value in multiply_requests(log2n, kernel, slots):
                stats["accesses"] += 1
                if kind == "coefficient":
                    key = ("coefficient", cycle, value >> 9)
                    coefficients.setdefault(value, []).append(sample)
                else:
                    key = ("sample", cycle, banks[value])
                    edges[kind].setdefault(value, []).append(cycle)
                if kind == "read":
                    sample = value
                if key in hits:
                    record(stats, "conflicts", "%s: %s bank %d at edge %d: %s and %s of %d" % (
                        label, key[0], key[2], cycle, hits[key], kind, value))
                hits.setdefault(key, "%s of %d" % (kind, value))

            for position in range(size):
                reads = edges["read"].get(position, [])
                writes = edges["write"].get(position, [])
                if len(reads) != 1 or len(writes) != 1:
                    record(stats, "faults", "%s: position %d read %d and written %d times" % (
                        label, position, len(reads), len(writes)))
                    continue
                loop = writes[0] - reads[0]
                stats["loop"] = max(stats["loop"], loop)
                if loop <= 0 or loop > LOOP_LIMIT:
                    record(stats, "faults", "%s: position %d read at edge %d and written at %d" % (
                        label, position, reads[0], writes[0]))
            stray = sorted(set(edges["write"]) - set(range(size)))
            if stray:
                record(stats, "faults", "%s: writes outside the frame, at %s" % (label, stray[:4]))
            expected = {(layout.digit_reverse(n, log2n) if kernel == "PULSE" else n): [n] for n in range(size)}
            if coefficients != expected:
                record(stats, "faults", "%s: coefficients not read once each with their samples" % label)
    return stats


def filter_group(taps, slots):
    """Request cycles of one filter group: reads, final sums, writes as {cycle: output} and the last cycle."""
    span = 4 * taps
    last = span + slots["FILTER_GROUP_END"]
    reads = range(0, min(span, last + 1))
    finals = range(span, min(span + 4, last + 1))
    writes = {cycle: (cycle + 2) % 4 for cycle in range(max(span + slots["FILTER_WRITE_START"], 0), last + 1)}
    return reads, finals, writes, last


def prove_filter_slots(slots, taps=range(1, MAX_TAPS + 1)):
    """Slot windows of one group for every tap count."""
    stats = linear_stats()
    spans = []
    for count in taps:
        stats["cases"] += 1
        reads, finals, writes, last = filter_group(count, slots)
        label = "T=%d" % count

        # a read and a write in one cycle share the address and so the bank
        for cycle in writes:
            if cycle in reads:
                record(stats, "conflicts", "%s: a read and a write share cycle %d of the group" % (label, cycle))

        if len(reads) != 4 * count or len(finals) != 4:
            record(stats, "faults", "%s: the group ends at cycle %d, before its final sums" % (label, last))
        if sorted(writes.values()) != [0, 1, 2, 3]:
            record(stats, "faults", "%s: the group writes outputs %s" % (
                label, ",".join(str(output) for output in writes.values())))
        if writes and reads and min(writes) <= max(reads):
            record(stats, "faults", "%s: write at cycle %d before the last read at %d" % (
                label, min(writes), max(reads)))
        for cycle, output in writes.items():
            if cycle <= 4 * count + output:
                record(stats, "faults", "%s: output %d written at cycle %d, before its final sum" % (
                    label, output, cycle))
            spans.append(cycle - output)
    stats["spans"] = (min(spans), max(spans)) if spans else (0, 0)
    return stats


def filter_origins(size, output_step):
    groups = np.arange(size // 4)
    return size - 1 - 4 * groups if output_step < 0 else 4 * groups


def describe_counts(counts):
    if len(counts) > 1 and counts[-1] - counts[0] == len(counts) - 1:
        return "%d..%d" % (counts[0], counts[-1])
    return ",".join(str(count) for count in counts)


def prove_filter_ranges(slots, sizes=SIZES, taps=range(1, MAX_TAPS + 1), filters=FILTERS):
    """Per group, the positions it reads and writes, for every size, tap count and group."""
    stats = linear_stats()
    by_outputs = {}
    for count in taps:
        outputs = tuple(filter_group(count, slots)[2].values())
        by_outputs.setdefault(outputs, []).append(count)

    for log2n in sizes:
        size = 1 << log2n
        for name, output_step, tap_sign in filters:
            origin = filter_origins(size, output_step)
            low = np.minimum(origin, origin + 3 * output_step)
            high = np.maximum(origin, origin + 3 * output_step)
            for outputs, counts in by_outputs.items():
                label = "%s N=%d" % (name, size)
                counts = np.array(counts)
                stats["cases"] += len(counts)
                stats["groups"] += len(counts) * len(origin)
                in_frame = np.minimum(counts[:, None], np.arange(1, size + 1)[None, :]).sum(axis=1)
                stats["accesses"] += int(in_frame.sum()) + len(origin) * int(counts.sum()) + len(counts) * size

                # the positions written by a group do not depend on the tap count
                written = np.array([[first + output_step * output for output in outputs] for first in origin])
                written = written.reshape(len(origin), len(outputs))
                outside = (written < 0) | (written >= size)
                if outside.any():
                    group, column = np.argwhere(outside)[0]
                    record(stats, "faults", "%s T=%s: group %d writes position %d, outside the frame" % (
                        label, describe_counts(counts), group, written[group, column]), len(counts))
                if np.sort(written, axis=None).tolist() != list(range(size)):
                    record(stats, "faults", "%s T=%s: the groups do not write every position once" % (
                        label, describe_counts(counts)), len(counts))

                # read range of each group, clipped to the frame
                reach = tap_sign * (counts[:, None] - 1)
                first = low[None, :] + np.minimum(reach, 0)
                last = high[None, :] + np.maximum(reach, 0)
                empty = (last < 0) | (first > size - 1)
                first = np.where(empty, size, np.clip(first, 0, size - 1))
                last = np.where(empty, -1, np.clip(last, 0, size - 1))

                # The hull of the reads of all later groups is exact here, because the ranges of
                # neighbouring groups meet. Where they did not, it would err towards a fault.
                later_first = np.minimum.accumulate(first[:, ::-1], axis=1)[:, ::-1]
                later_last = np.maximum.accumulate(last[:, ::-1], axis=1)[:, ::-1]
                later_first = np.concatenate([later_first[:, 1:], np.full((len(counts), 1), size)], axis=1)
                later_last = np.concatenate([later_last[:, 1:], np.full((len(counts), 1), -1)], axis=1)
                reread = (written[None, :, :] >= later_first[:, :, None]) \
                    & (written[None, :, :] <= later_last[:, :, None])
                found = np.argwhere(reread)
                for row, group, column in found[:4]:
                    record(stats, "faults", "%s T=%d: position %d written by group %d, read by a later one" % (
                        label, counts[row], written[group, column], group))
                stats["faults"] += max(0, len(found) - 4)
    return stats


def filter_requests(log2n, taps, slots, output_step, tap_sign):
    """Every request of one FIR or CORR run as arrays over group and cycle, following addr_gen."""
    size = 1 << log2n
    origin = filter_origins(size, output_step)
    span = 4 * taps
    length = span + slots["FILTER_GROUP_END"] + 1
    cycle = np.arange(length)
    shape = (len(origin), length)
    read = np.broadcast_to(cycle < span, shape)
    write = np.broadcast_to(cycle >= span + slots["FILTER_WRITE_START"], shape)

    # the step to the next output, or back to output 0 of the next tap, is registered a cycle ahead
    step = np.full(length, output_step)
    step[1:][cycle[:-1] % 4 == 2] = tap_sign - 3 * output_step
    index = origin[:, None] + np.concatenate([[0], np.cumsum(step)[:-1]])[None, :]
    index_bits = index & 0x3FFF
    destination = (origin[:, None] + output_step * ((cycle + 2) % 4)[None, :]) & 0x7FF
    return {
        "edge": np.arange(len(origin))[:, None] * length + cycle[None, :],
        "read": read,
        "zero": (index_bits >> 13 == 1) | ((index_bits & 0x1FFF & ~(size - 1)) != 0),
        "write": write,
        "position": np.where(write, destination, index_bits & 0x7FF),
        "coefficient": read & (cycle % 4 == 0),
        "coefficient_index": np.broadcast_to((cycle // 4) & 0x7FF, shape),
        "index": index,
        "expected": origin[:, None] + output_step * (cycle % 4)[None, :] + tap_sign * (cycle // 4)[None, :],
    }


def check_filter_edges(log2n, requests, banks, stats, label):
    size = 1 << log2n
    edge = requests["edge"]
    position = requests["position"]
    read = requests["read"]
    write = requests["write"]
    touched = read & ~requests["zero"]

    wrong = read & (requests["index"] != requests["expected"])
    if wrong.any():
        record(stats, "faults", "%s: %d reads of the wrong sample" % (label, int(wrong.sum())))

    sample_edges = np.concatenate([edge[touched], edge[write]])
    sample_banks = banks[np.concatenate([position[touched], position[write]])]
    coefficient = requests["coefficient"]
    coefficient_banks = requests["coefficient_index"][coefficient] >> 9
    stats["cases"] += 1
    stats["groups"] += edge.shape[0]
    stats["accesses"] += len(sample_edges) + int(coefficient.sum())
    for kind, keys, count in (("sample", sample_edges * 8 + sample_banks, 8),
                              ("coefficient", edge[coefficient] * 4 + coefficient_banks, 4)):
        values, hits = np.unique(keys, return_counts=True)
        shared = values[hits > 1]
        for key in shared[:4]:
            record(stats, "conflicts", "%s: %s bank %d gets two accesses at edge %d" % (
                label, kind, key % count, key // count))
        stats["conflicts"] += max(0, len(shared) - 4)

    written = position[write]
    times = np.bincount(written, minlength=2048)
    wrong_times = np.flatnonzero(np.where(np.arange(2048) < size, times != 1, times != 0))
    if len(wrong_times):
        record(stats, "faults", "%s: positions written other than once: %s" % (label, wrong_times[:4].tolist()))
    first_write = np.full(2048, np.iinfo(np.int64).max)
    np.minimum.at(first_write, written, edge[write])
    late = edge[touched] > first_write[position[touched]]
    if late.any():
        record(stats, "faults", "%s: %d reads of positions already written, the first of position %d" % (
            label, int(late.sum()), position[touched][late][0]))


def prove_filter_edges(slots, sizes=SIZES, taps=range(1, MAX_TAPS + 1), limit=ENUMERATE_LIMIT, filters=FILTERS):
    stats = linear_stats()
    for log2n in sizes:
        banks = bank_table(log2n)
        for count in taps:
            if (1 << log2n) * count > limit:
                continue
            for name, output_step, tap_sign in filters:
                requests = filter_requests(log2n, count, slots, output_step, tap_sign)
                check_filter_edges(log2n, requests, banks, stats, "%s N=%d T=%d" % (name, 1 << log2n, count))
    return stats


def prove_linear(slots, sizes=SIZES, taps=range(1, MAX_TAPS + 1), limit=ENUMERATE_LIMIT, filters=FILTERS):
    return {
        "multiply": prove_multiply(slots, sizes),
        "slots": prove_filter_slots(slots, taps),
        "ranges": prove_filter_ranges(slots, sizes, taps, filters),
        "edges": prove_filter_edges(slots, sizes, taps, limit, filters),
    }


def linear_failures(result):
    failures = []
    for part in ("multiply", "slots", "ranges", "edges"):
        stats = result[part]
        if stats["conflicts"] or stats["faults"]:
            failures.append("linear %s: %d conflicts, %d order faults" % (
                part, stats["conflicts"], stats["faults"]))
            failures += ["linear %s: %s" % (part, line) for line in stats["examples"]]
    return failures

def linear_report(slots, result):
    delay = slots["MULTIPLY_WRITE_DELAY"]
    write_start = slots["FILTER_WRITE_START"]
    group_end = slots["FILTER_GROUP_END"]
    multiply = result["multiply"]
    windows = result["slots"]
    ranges = result["ranges"]
    edges = result["edges"]
    sizes = "%d..%d" % (1 << SIZES[0], 1 << SIZES[-1])
    return [
        "Linear kernels",
        "",
        "Slot constants of rtl/addr_gen.v: %s." % ", ".join(
            "%s %d" % (name, slots[name]) for name in LINEAR_CONSTANTS),
        "The linear engine has one sample address and one coefficient index, and its reads, writes and",
        "coefficient reads pass the same registers on the way to the banks, so its request cycles are",
        "counted as edges. Two accesses to one bank on one edge can come only from a read and a write",
        "issued in the same cycle. A read outside the frame returns zero and touches no bank. An order",
        "fault is a read of a position after its write, a position not written exactly once, or a write",
        "before the final sum of its output.",
        "",
        "CMUL and the PULSE multiply read sample n and its coefficient at edge 2n and write the product",
        "at edge 2n + %d. Every edge of both kernels is simulated at every size." % delay,
        "",
        "FIR and CORR work in groups of four outputs, FIR from n = N - 1 down and CORR from n = 0 up. With",
        "T taps, cycles 0 to 4T - 1 of a group read output t mod 4 at tap t / 4, with the coefficient on",
        "output 0, cycles 4T to 4T + 3 form the final sums and cycles 4T + %d to 4T + %d write outputs 0 to" % (
            write_start, group_end),
        "3. The next group reads from the following cycle. The slot proof checks these windows for every",
        "tap count. The range proof takes the positions that every group reads and writes, for every",
        "size, tap count and group, and checks that every position is written once and that no group",
        "reads a position that an earlier group wrote. Every edge is also simulated for N x T up to %d," % (
            ENUMERATE_LIMIT),
        "which takes every tap count at 16 points and 1 to %d taps at 2048, as a check of the two" % (
            ENUMERATE_LIMIT // 2048),
        "structural proofs.",
        "",
        "Multiply proof: sizes %s, CMUL and PULSE, %d cases, %d bank accesses, %d conflicts," % (
            sizes, multiply["cases"], multiply["accesses"], multiply["conflicts"]),
        "%d order faults, read-to-write loop %d cycles (limit %d)." % (
            multiply["faults"], multiply["loop"], LOOP_LIMIT),
        "Filter slot proof: tap counts 1..%d, %d conflicts, %d order faults." % (
            MAX_TAPS, windows["conflicts"], windows["faults"]),
        "Filter range proof: sizes %s, tap counts 1..%d, FIR and CORR, %d cases, %d groups," % (
            sizes, MAX_TAPS, ranges["cases"], ranges["groups"]),
        "%d bank accesses, %d order faults." % (ranges["accesses"], ranges["faults"]),
        "Filter edge check: %d cases, %d groups, %d bank accesses, %d conflicts, %d order faults." % (
            edges["cases"], edges["groups"], edges["accesses"], edges["conflicts"], edges["faults"]),
        "",
        "A filter writes each output 4T + %d cycles after it reads the same position as tap 0, from %d" % (
            write_start, windows["spans"][0]),
        "cycles at T = 1 to %d at T = %d. The writes wait for the 4T reads of their group, and the next" % (
            windows["spans"][1], MAX_TAPS),
        "group starts only after them, so the 20-cycle loop of the FFT stages does not govern these spans.",
        "",
    ]

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output-dir", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--bad-write-class", action="store_true",
                        help="move a radix-4 write into a read slot class, run the proof and write nothing")
    parser.add_argument("--node-budget", type=int, default=400000)
    parser.add_argument("--count-budget", type=int, default=3500000)
    parser.add_argument("--spread-budget", type=int, default=400,
                        help="search nodes per read pattern for five butterflies in 28 cycles")
    args = parser.parse_args()
    started = time.time()
    slots = linear_slots()

    radix4 = radix4_butterfly()
    radix2 = radix2_butterfly()
    frame4 = Frame(4, 7, [0])
    frame2 = Frame(4, 2, [0])
    sched4 = best_schedule(radix4, frame4, RADIX4_LOOPS, args.node_budget)
    sched2 = best_schedule(radix2, frame2, RADIX2_LOOPS, args.node_budget)
    if sched4 is None or sched2 is None:
        print("no schedule found for 4 elements")
        return 1

    if args.bad_write_class:
        bad = force_bad_write(radix4, frame4, sched4)
        errors = check_schedule(radix4, frame4, [bad])
        stats = prove(radix4, frame4, [bad])
        print("radix-4 write 0 moved from edge %d to %d, reads at edges %s, II %d, loop %d" % (
            sched4["writes"][0], bad["writes"][0], ",".join(str(e) for e in sorted(bad["reads"].values())),
            frame4.period, measured_loop(radix4, bad)))
        for line in errors:
            print("schedule error: " + line)
        print("bank proof: " + proof_line(stats))
        for line in stats["examples"]:
            print("  " + line)
        return 1 if errors or stats["conflicts"] else 0

    failures = []
    report = []
    for butterfly, frame, sched, filename in (
            (radix4, frame4, sched4, "schedule_r4.json"),
            (radix2, frame2, sched2, "schedule_r2.json")):
        element_of, mux_inputs = assign_elements(butterfly, frame, sched)
        errors = check_schedule(butterfly, frame, [sched], element_of)
        stats = prove(butterfly, frame, [sched])
        failures += ["radix-%d: %s" % (butterfly.radix, line) for line in errors + stats["examples"]]
        with open(os.path.join(args.output_dir, filename), "w") as handle:
            handle.write(dump_json(schedule_json(butterfly, frame, sched, element_of)))

        report.append("Radix-%d butterfly, %d elements, depth %d, II %d" % (
            butterfly.radix, frame.elements, DEPTH, frame.period))
        report.append("")
        report.append("Read-to-write loop %d cycles over both output mappings (limit %d)%s." % (
            sched["loop"], LOOP_LIMIT,
            ", no shorter loop exists under these rules" if sched["excluded_below"] else ""))
        report.append("Operand multiplexer inputs over all element ports: %d." % mux_inputs)
        report.append("")
        report.append("reads      " + " ".join("x%d@%d" % item for item in sorted(sched["reads"].items())))
        report.append("twiddles   " + " ".join("w%d@%d" % item for item in sorted(sched["twiddles"].items())))
        report.append("writes     " + " ".join("y%d@%d" % item for item in sorted(sched["writes"].items())))
        report.append("")
        report += slot_table(butterfly, frame, sched, element_of)
        report.append("")
        report.append("Schedule check: %d errors." % len(errors))
        report.append("Bank proof: " + proof_line(stats) + ".")
        report.append("")

    report.append("Stage drain")
    report.append("")
    report.append("A stage may start its first read one edge after the previous stage's last write. Counted")
    report.append("from the edge where the previous stage would have started its next butterfly, the drain is")
    report.append("the previous stage's last write edge + 1 - the next stage's first read edge - its period.")
    report.append("")
    report.append("from     to       drain (limit %d)" % STAGE_DRAIN)
    for (name_a, f_a, s_a), (name_b, f_b, s_b) in (
            (("radix-4", frame4, sched4), ("radix-4", frame4, sched4)),
            (("radix-4", frame4, sched4), ("radix-2", frame2, sched2)),
            (("radix-2", frame2, sched2), ("radix-4", frame4, sched4))):
        drain = max(s_a["writes"].values()) + 1 - min(s_b["reads"].values()) - f_a.period
        report.append("%-8s %-8s %d" % (name_a, name_b, drain))
        if drain > STAGE_DRAIN:
            failures.append("drain from %s to %s is %d cycles" % (name_a, name_b, drain))
    report.append("")

    report.append("Element count")
    report.append("")
    report.append("FFT cycles (2048 points) = sum over stages of ceil(butterflies x period / butterflies per")
    report.append("period) + %d per stage for the drain + %d for start and completion. A count qualifies if" % (
        STAGE_DRAIN, KERNEL_OVERHEAD))
    report.append("its loop is at most %d, the bank proof finds no conflict and the cycles are at most" % LOOP_LIMIT)
    report.append("84000 / E. The bank rule used by every schedule here lets a slot class carry sample")
    report.append("accesses of one edge of one butterfly only, and twiddle reads of one butterfly input only,")
    report.append("so the proof holds for any butterfly order. Loops named impossible were ruled out by an")
    report.append("exhaustive search under that rule. A single schedule repeated at five starts cannot fill a")
    report.append("28-cycle period evenly, so in that frame each butterfly has its own schedule, all with one")
    report.append("read pattern, found by an edge-by-edge search with a node budget whose failures prove")
    report.append("nothing.")
    report.append("")
    report.append("%-2s %-28s %-8s %-5s %-5s %-7s %-6s %-15s %s" % (
        "E", "radix-4 issue", "radix-2", "loop4", "loop2", "cycles", "limit", "loop impossible", "result"))

    for elements, spread in ((3, False), (4, False), (5, False), (5, True)):
        impossible = ""
        if elements == 4:
            f4, s4, f2, s2 = frame4, [sched4], frame2, [sched2]
            impossible = describe_loops(sched4["proven_impossible"])
        else:
            f2 = Frame(elements, math.ceil(len(radix2.ops) / elements), [0])
            found2 = best_schedule(radix2, f2, RADIX2_LOOPS, args.node_budget, first_only=True)
            s2 = [found2] if found2 else None
            if spread:
                # the bank rule only narrows the search, so look for a loop without it first
                f4, s4, relaxed_loop = None, None, None
                for loop in SPREAD_LOOPS:
                    for frame in spread_frames(elements, 28, 5):
                        relaxed = spread_schedule(radix4, frame, loop, args.spread_budget, bank_rule=False)
                        if relaxed:
                            f4, relaxed_loop = frame, max(s["loop"] for s in relaxed)
                            break
                    if relaxed_loop:
                        break
                if relaxed_loop is not None and relaxed_loop <= LOOP_LIMIT:
                    for loop in range(SPREAD_LOOPS[0], LOOP_LIMIT + 1):
                        for frame in spread_frames(elements, 28, 5):
                            s4 = spread_schedule(radix4, frame, loop, args.spread_budget)
                            if s4:
                                f4 = frame
                                break
                        if s4:
                            break
                if f4 is None:
                    f4 = spread_frames(elements, 28, 5)[0]
                if s4 is None:
                    note = "none up to %d" % SPREAD_LOOPS[-1] if relaxed_loop is None else \
                        "%d without the bank rule" % relaxed_loop
                    report.append("%-2d %-28s %-8s %-5s %-5s %-7d %-6d %-15s excluded (no schedule within the "
                                  "loop found, %s)" % (elements, "5 per 28 cycles", f2.label(), "-", "-",
                                                       fft_cycles(f4, f2), 84000 // elements, "-", note))
                    continue
                impossible = "-"
            else:
                f4 = Frame(elements, math.ceil(len(radix4.ops) / elements), [0])
                found4 = best_schedule(radix4, f4, RADIX4_LOOPS, args.count_budget, first_only=True)
                s4 = [found4] if found4 else None
                impossible = describe_loops(found4["proven_impossible"]) if found4 else ""
        label4 = f4.label()
        cycles = fft_cycles(f4, f2)
        limit = 84000 // elements
        if s4 is None or s2 is None:
            report.append("%-2d %-28s %-8s %-5s %-5s %-7d %-6d %-15s excluded: none found up to loop %d" % (
                elements, label4, f2.label(), "-", "-", cycles, limit, impossible, max(RADIX4_LOOPS)))
            continue
        conflicts = prove(radix4, f4, s4)["conflicts"] + prove(radix2, f2, s2)["conflicts"]
        errors = [e for e in check_schedule(radix4, f4, s4) + check_schedule(radix2, f2, s2) if "loop" not in e]
        loop4 = max(s["loop"] for s in s4)
        loop2 = max(s["loop"] for s in s2)
        verdict = []
        if max(loop4, loop2) > LOOP_LIMIT:
            verdict.append("loop")
        if conflicts:
            verdict.append("%d bank conflicts" % conflicts)
        if errors:
            verdict.append("%d schedule errors" % len(errors))
        if cycles > limit:
            verdict.append("cycles")
        if elements == 4:
            failures += ["E=4 fails on " + v for v in verdict]
        report.append("%-2d %-28s %-8s %-5d %-5d %-7d %-6d %-15s %s" % (
            elements, label4, f2.label(), loop4, loop2, cycles, limit, impossible,
            "qualifies" if not verdict else "excluded (%s)" % ", ".join(verdict)))
    report.append("")

    linear_started = time.time()
    linear = prove_linear(slots)
    linear_seconds = time.time() - linear_started
    report += linear_report(slots, linear)
    failures += linear_failures(linear)

    report.append("Proof result: %s" % ("FAIL" if failures else "PASS"))
    report += ["  " + line for line in failures]

    with open(os.path.join(args.output_dir, "schedule_report.txt"), "w") as handle:
        handle.write("generated by model/schedule.py, do not edit\n\n")
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("linear proof took %.0f s" % linear_seconds)
    print("search and proof took %.0f s" % (time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
