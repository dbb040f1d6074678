#!/usr/bin/env python3
import argparse
import copy
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.harness import NodeBench, TopBench
from model.node import (ENTRY_WORDS, SLOT_NUMBERS, USERS, ChainUnit, ModelError, config_slot, config_word,
                        data_beat, join_beat, symbol_pair)
from model.scenario import (Scenario, SlotPlan, beat_payload, cached_estimate, chain_lines, config_unit,
                            gated, llr_payload, marker_unit, rx_payload, write_file)
from model.sim import Line, Policy
from model.top import STATUS_CFG_DROPPED, header_word, subcarrier_words

RANDOM_RUNS = 10
PACED_SLOT_TAIL = 38       # paced lines at the end of an overflowing slot, some 600 core cycles
LAG_SLOTS = 10             # local slots that leave ahead of the upstream in top_slot_lag
LAG_FILLER = 32            # paced words without a subcarrier ahead of that upstream
RESERVED_TYPE2 = 2 << 62 | 0x123456789A
RESERVED_TYPE3 = 3 << 62 | 0x0FEDCBA987654


class NodeCase:
    def __init__(self, name, node_id, plans, fft, coef, chain_in, workload=False):
        self.name = name
        self.node_id = node_id
        self.plans = plans
        self.fft = fft
        self.coef = coef
        self.chain_in = chain_in
        self.workload = workload
        self.steady = None


class TopCase:
    def __init__(self, name, chip_index, chain_head, chain_tail, plans, fft, coef, serdes_rx=(), workload=False):
        self.name = name
        self.chip_index = chip_index
        self.chain_head = chain_head
        self.chain_tail = chain_tail
        self.plans = plans
        self.fft = fft
        self.coef = coef
        self.serdes_rx = list(serdes_rx)
        self.workload = workload
        self.overflow = False          # the deskew buffer may overflow
        self.upstream_ends = False     # the loss count runs out once the upstream has sent its last word


# SHORT SYMBOLS
# A symbol may stop once it has reached its last pair. The scenario is drawn with whole symbols and then cut
# to the given lengths, so the other slots of a case keep their draws.

class ShortPlan(SlotPlan):
    def __init__(self, slot, first, last, lengths, **options):
        super().__init__(slot, first, last, len(lengths), **options)
        if min(lengths) < 24 * (last - first) + 1:
            raise ModelError("slot %d: a symbol of %d subcarriers does not reach pair %d" % (slot, min(lengths), last))
        self.lengths = list(lengths)

    def total(self):
        return sum(self.lengths)


class ShortScenario(Scenario):
    def __init__(self, seed, clusters, plans):
        super().__init__(seed, clusters, plans)
        for data in self.slots:
            lengths = getattr(data.plan, 'lengths', None)
            if lengths is None:
                continue
            for symbol, length in enumerate(lengths):
                for cluster in self.clusters:
                    data.samples[cluster][symbol] = extend(data.samples[cluster][symbol], length)

    def partial_sums(self, clusters, index):
        data = self.slots[index]
        plan = data.plan
        units = []
        for symbol, row in enumerate(data.samples[clusters[0]] if clusters else []):
            for k in range(len(row)):
                pair = symbol_pair(plan.first, plan.last, k)
                words = [0] * USERS
                for cluster in clusters:
                    estimates = cached_estimate(data.entries[cluster][pair], data.samples[cluster][symbol][k])
                    words = [join_beat(words[u], estimates[u]) for u in range(USERS)]
                units.append(ChainUnit('data', words, symbol == 0 and k == 0))
        return units


def extend(row, length):
    """The row cut to length, or repeated past the range's end on the last pair."""
    return [row[min(k, len(row) - 1)] for k in range(length)] if length > len(row) else row[:length]


# MATCHED-FILTER SATURATION
# Every antenna sample at full scale with the signs of one user's coefficients drives that user's matched
# filter output past its 18 bits. Subcarrier n of the list saturates user n mod 8, in turn I up, I down,
# Q up and Q down.

def saturate_matched_filter(scenario, index, subcarriers):
    data = scenario.slots[index]
    plan = data.plan
    for n, k in enumerate(subcarriers):
        user = n % USERS
        kind = n // USERS % 4
        pair = symbol_pair(plan.first, plan.last, k)
        for cluster in scenario.clusters:
            y = []
            for h in data.entries[cluster][pair].h:
                real = 1 if h[user][0] >= 0 else -1
                imag = 1 if h[user][1] >= 0 else -1
                sample = (real, imag) if kind < 2 else (-imag, real)
                sign = -1 if kind % 2 else 1
                y.append((sign * sample[0] * 32767, sign * sample[1] * 32767))
            data.samples[cluster][0][k] = y


# STRUCTURAL COUNTS (every local subcarrier leaves exactly once, a slot start behind its marker)

def data_lines_before(plans, j):
    return sum(p.total() * USERS + 1 for p in plans[:j])


def after_marker(plans, j):
    return data_lines_before(plans, j) + 1


def end_of_slot(plans, j):
    return data_lines_before(plans, j + 1)


def fft_first_line(plans, j):
    return sum(p.total() * 4 for p in plans[:j])


def llr_before(plans, j):
    return sum(p.total() * p.users for p in plans[:j])


def tx_before(plans, j):
    return sum(p.total() * 4 + 1 for p in plans[:j])


def gate_line(lines, index, source, count):
    lines[index].source = source
    lines[index].count = count


# NODE CASES

def node_coef_lines(scenario, cluster):
    lines = []
    for index in range(len(scenario.slots)):
        for tlast, word in scenario.coef_words(cluster, index):
            lines.append(Line((0, tlast, word)))
    return lines


def slot_configs(scenario, index, chip, extra=()):
    units = [config_unit(scenario.config(index, chip << 2 | position)) for position in (3, 2, 1, 0)]
    return units + [config_unit(word) for word in extra]


def gated_units(units, source, count):
    return [(unit, source, count) if n == 0 else (unit, 0, 0) for n, unit in enumerate(units)]


def lines_from_items(items):
    lines = []
    for unit, source, count in items:
        lines += chain_lines([unit], source, count)
    return lines


def standard_chain(scenario, plans, upstream, chip, extras=None):
    """Configuration for slot j+1 inside slot j's chain data, once slot j's marker has left the node."""
    extras = extras or {}
    items = gated_units(slot_configs(scenario, 0, chip, extras.get(0, ())), 0, 0)
    for j in range(len(plans)):
        data = scenario.partial_sums(upstream, j)
        split = len(data) // 3
        items.append((marker_unit(plans[j].slot), 0, 0))
        items += [(u, 0, 0) for u in data[:split]]
        if j + 1 < len(plans):
            configs = slot_configs(scenario, j + 1, chip, extras.get(j + 1, ()))
            items += gated_units(configs, 4, after_marker(plans, j))
        items += [(u, 0, 0) for u in data[split:]]
    return lines_from_items(items)


def node_basic():
    plans = [SlotPlan(3, 10, 11, 3), SlotPlan(4, 20, 21, 2, modulation=[4, 4, 3, 3, 2, 2, 1, 1])]
    scenario = Scenario(101, [0, 1], plans)
    extras = {0: [RESERVED_TYPE2, scenario.config(0, 5)], 1: [RESERVED_TYPE3]}
    chain = standard_chain(scenario, plans, [0], 0, extras)
    return NodeCase('node_basic', 1, plans, scenario.fft_lines(1), node_coef_lines(scenario, 1), chain)


def node_dr4():
    plans = [SlotPlan(9, 0, 1, 2, mode='full_scale')]
    scenario = Scenario(102, [4, 5, 6], plans)
    saturate_matched_filter(scenario, 0, range(32))
    chain = standard_chain(scenario, plans, [4, 5], 1)
    return NodeCase('node_dr4', 6, plans, scenario.fft_lines(6), node_coef_lines(scenario, 6), chain)


def node_range_grow():
    plans = [SlotPlan(254, 134, 136, 2), SlotPlan(255, 3, 5, 2), SlotPlan(0, 0, 5, 1)]
    scenario = Scenario(103, [0, 1, 2], plans)
    chain = standard_chain(scenario, plans, [0, 1], 0)
    return NodeCase('node_range_grow', 2, plans, scenario.fft_lines(2), node_coef_lines(scenario, 2), chain)


def node_range_move():
    plans = [SlotPlan(5, 0, 2, 2), SlotPlan(6, 4, 6, 2), SlotPlan(7, 2, 4, 1)]
    scenario = Scenario(104, [0, 1, 2, 3], plans)
    chain = standard_chain(scenario, plans, [0, 1, 2], 0)
    return NodeCase('node_range_move', 3, plans, scenario.fft_lines(3), node_coef_lines(scenario, 3), chain)


def node_config():
    """Head position: configuration and void beats only. Slot 1 to 2 pauses the FFT stream until slot 1 has
    left, slot 2 to 3 sends the configuration at the latest time, slot 3 to 4 sends a second packet that must
    be dropped."""
    plans = [SlotPlan(1, 30, 31, 1), SlotPlan(2, 30, 31, 1), SlotPlan(3, 32, 33, 1), SlotPlan(4, 31, 32, 1)]
    scenario = Scenario(105, [0], plans)
    void = ChainUnit('void', [0])
    duplicate = scenario.config(3, 0, first=40, last=41)
    items = gated_units(slot_configs(scenario, 0, 0, [RESERVED_TYPE2]), 0, 0)
    items += [(void, 0, 0)] * 3
    items += gated_units(slot_configs(scenario, 1, 0), 4, after_marker(plans, 0))
    items += gated_units(slot_configs(scenario, 2, 0), 4, after_marker(plans, 1))
    items += [(void, 0, 0)] * 2
    items += gated_units(slot_configs(scenario, 3, 0, [duplicate]), 4, end_of_slot(plans, 2))
    chain = lines_from_items(items)
    fft = scenario.fft_lines(0)
    gate_line(fft, fft_first_line(plans, 2), 4, end_of_slot(plans, 1))
    configs_out = sum(1 for _, line in enumerate(chain) if line.payload[0] == 2)
    gate_line(fft, fft_first_line(plans, 3), 5, configs_out)
    return NodeCase('node_config', 0, plans, fft, node_coef_lines(scenario, 0), chain)


def node_join():
    """Chain alignment: data before any marker, voids only, chain later (held), stale chain data (earlier),
    a slot start missing on the chain, and a repeated chain slot start (late). Every discard takes a waiting
    local subcarrier with it, so a slot that loses its alignment goes out alone."""
    plans = [SlotPlan(s, 50, 50, 1) for s in range(6)]
    scenario = Scenario(106, [0, 1], plans)
    up = [scenario.partial_sums([0], j) for j in range(6)]
    stale = [ChainUnit('data', unit.words, False) for unit in scenario.partial_sums([0], 3)[5:7]]
    void = ChainUnit('void', [0])
    items = [(u, 0, 0) for u in up[1][3:5]]
    items += gated_units(slot_configs(scenario, 0, 0), 0, 0)
    items += [(void, 0, 0)] * 4
    items += gated_units(slot_configs(scenario, 1, 0), 4, after_marker(plans, 0))
    items += gated_units(slot_configs(scenario, 2, 0), 4, after_marker(plans, 1))
    items += [(marker_unit(2), 0, 0)] + [(u, 0, 0) for u in up[2][:3]]
    items += gated_units(slot_configs(scenario, 3, 0), 4, after_marker(plans, 2))
    items += [(u, 0, 0) for u in up[2][3:] + stale]
    items += [(marker_unit(3), 0, 0)] + [(u, 0, 0) for u in up[3]]
    items += gated_units(slot_configs(scenario, 4, 0), 4, after_marker(plans, 3))
    items += [(marker_unit(4), 0, 0)] + [(u, 0, 0) for u in up[4][1:]]
    items += gated_units(slot_configs(scenario, 5, 0), 4, after_marker(plans, 4))
    items += [(marker_unit(5), 0, 0)] + [(u, 0, 0) for u in up[5][:3]]
    items += [(marker_unit(5), 0, 0)] + [(u, 0, 0) for u in up[5][:6]]
    return NodeCase('node_join', 1, plans, scenario.fft_lines(1), node_coef_lines(scenario, 1),
                    lines_from_items(items))


def node_finished():
    """Slot 7 leaves alone against voids. Marker 7 and the start of chain slot 7 then arrive while the FFT
    stream waits at the slot 8 start, whose configuration packet is behind them: the join must discard
    that chain data rather than wait for a local subcarrier of slot 7. Slot 8 is added again."""
    plans = [SlotPlan(7, 80, 80, 1), SlotPlan(8, 80, 80, 1, modulation=[2] * 8)]
    scenario = Scenario(110, [0, 1], plans)
    up = [scenario.partial_sums([0], j) for j in range(2)]
    items = gated_units(slot_configs(scenario, 0, 0), 0, 0)
    items += [(marker_unit(7), 4, end_of_slot(plans, 0))] + [(u, 0, 0) for u in up[0][:3]]
    items += gated_units(slot_configs(scenario, 1, 0), 0, 0)
    items += [(marker_unit(8), 0, 0)] + [(u, 0, 0) for u in up[1]]
    return NodeCase('node_finished', 1, plans, scenario.fft_lines(1), node_coef_lines(scenario, 1),
                    lines_from_items(items))


def node_rejoin():
    """Chain slot 9 falls out of step in mid-slot and comes back. Two repeated slot starts and one stale
    subcarrier of slot 8, each behind its own marker, are discarded in turn, and each takes a waiting local
    subcarrier out alone. A fresh marker of slot 9 then clears the drop, and the chain subcarriers from the
    eighth on are added to their own local ones."""
    plans = [SlotPlan(9, 50, 50, 1)]
    scenario = Scenario(113, [0, 1], plans)
    up = scenario.partial_sums([0], 0)
    stale = ChainUnit('data', up[5].words, False)
    items = gated_units(slot_configs(scenario, 0, 0), 0, 0)
    items += [(marker_unit(9), 0, 0)] + [(u, 0, 0) for u in up[:4]]
    items += [(marker_unit(9), 0, 0), (up[0], 0, 0)]
    items += [(marker_unit(8), 0, 0), (stale, 0, 0)]
    items += [(marker_unit(9), 0, 0), (up[0], 0, 0)]
    items += [(marker_unit(9), 0, 0)] + [(u, 0, 0) for u in up[7:]]
    return NodeCase('node_rejoin', 1, plans, scenario.fft_lines(1), node_coef_lines(scenario, 1),
                    lines_from_items(items))


def node_workload():
    """Three slots of two 72-subcarrier symbols at a mid-chain node. The last three chain subcarriers are held
    without voids until everything ahead has left, for the hop figure."""
    plans = [SlotPlan(13, 60, 62, 2), SlotPlan(14, 60, 62, 2, modulation=[4] * 8), SlotPlan(15, 60, 62, 2)]
    scenario = Scenario(107, [0, 1, 2, 3], plans)
    extras = {0: [scenario.config(0, 6), RESERVED_TYPE2], 1: [RESERVED_TYPE3], 2: [scenario.config(2, 5)]}
    chain = standard_chain(scenario, plans, [0, 1, 2], 0, extras)
    total = sum(p.total() for p in plans)
    starts = [n for n, line in enumerate(chain)
              if line.payload[0] in (0, 1) and (n == 0 or chain[n - 1].payload[1])]
    for n in starts[-3:]:
        subcarrier = starts.index(n)
        gate_line(chain, n, 6, subcarrier * USERS + len(plans))
    assert len(starts) == total
    case = NodeCase('node_workload', 3, plans, scenario.fft_lines(3), node_coef_lines(scenario, 3), chain,
                    workload=True)
    case.steady = (plans[0].total() + 8, plans[0].total() + plans[1].subcarriers() - 9)
    return case


def node_far_pairs():
    """Pairs 0..1 and 70..71 share the rows of each macro but for the top address bit, and the second range's
    words are written before the first range's loads. Pairs 116..117 follow."""
    plans = [SlotPlan(12, 0, 1, 2), SlotPlan(13, 70, 71, 1), SlotPlan(14, 116, 117, 2)]
    scenario = Scenario(111, [0, 1], plans)
    chain = standard_chain(scenario, plans, [0], 0)
    coef = node_coef_lines(scenario, 1)
    fft = scenario.fft_lines(1)
    gate_line(fft, 0, 3, 2 * (1 + 2 * ENTRY_WORDS))
    return NodeCase('node_far_pairs', 1, plans, fft, coef, chain)


def node_short_symbols():
    """Head position. Symbols of one to three subcarriers, so that a symbol start waits for the bank of an
    earlier symbol, then a symbol longer than its range. The packets of slot 12 come at the earliest legal
    time, once the first beat of slot 11 is taken, while slot 11's first symbol still waits for its bank."""
    plans = [ShortPlan(10, 90, 90, [1, 2, 1, 3, 1, 1, 2]), ShortPlan(11, 90, 90, [3, 1, 3, 2]),
             ShortPlan(12, 88, 89, [25, 50])]
    scenario = ShortScenario(112, [0, 1, 2], plans)
    items = gated_units(slot_configs(scenario, 0, 0), 0, 0)
    items += gated_units(slot_configs(scenario, 1, 0), 4, after_marker(plans, 0))
    items += gated_units(slot_configs(scenario, 2, 0), 1, fft_first_line(plans, 1) + 1)
    chain = lines_from_items(items)
    return NodeCase('node_short_symbols', 2, plans, scenario.fft_lines(2), node_coef_lines(scenario, 2), chain)


def node_short_last_pairs():
    """Head position. Symbols on three pairs whose last pair holds one to three subcarriers, so that the next
    symbol's first pair goes into the bank of the pair before the last while that pair's inverses still read
    it, and symbol starts wait for that bank. The second slot loads the same pairs after the first slot's
    last data symbol has released them."""
    plans = [ShortPlan(20, 40, 42, [49, 50, 51, 49]), ShortPlan(21, 40, 42, [51, 49, 50])]
    scenario = ShortScenario(114, [0, 1, 2], plans)
    items = gated_units(slot_configs(scenario, 0, 0), 0, 0)
    items += gated_units(slot_configs(scenario, 1, 0), 4, after_marker(plans, 0))
    chain = lines_from_items(items)
    return NodeCase('node_short_last_pairs', 2, plans, scenario.fft_lines(2), node_coef_lines(scenario, 2), chain)


def reload_plans(count):
    """Slots of one data symbol on one pair, two slots to a pair, one or two subcarriers."""
    return [ShortPlan(s, 20 + 5 * (s // 2), 20 + 5 * (s // 2), [1 + s // 2 % 2], modulation=[1 + s % 4] * 8)
            for s in range(count)]


def node_pair_reload():
    """Mid-chain position. Each pair serves two slots in turn, and each slot's packets come at the earliest
    legal time, ahead of the slot before on the chain. The FFT stream waits for the coefficient words, so
    the second slot's load of a pair is requested in the cycle in which the first slot's load releases it,
    and must wait for the second slot's own words."""
    plans = reload_plans(22)
    scenario = ShortScenario(115, [0, 1, 2], plans)
    items = gated_units(slot_configs(scenario, 0, 0), 0, 0)
    for j in range(len(plans)):
        if j + 1 < len(plans):
            items += gated_units(slot_configs(scenario, j + 1, 0), 1, fft_first_line(plans, j) + 1)
        items.append((marker_unit(plans[j].slot), 0, 0))
        items += [(u, 0, 0) for u in scenario.partial_sums([0, 1], j)]
    chain = lines_from_items(items)
    return NodeCase('node_pair_reload', 2, plans, scenario.fft_lines(2), node_coef_lines(scenario, 2), chain)


def node_short(name, seed):
    plans = [SlotPlan(seed % 16, 90, 90, 2)]
    scenario = Scenario(seed, [0, 1, 2], plans)
    chain = standard_chain(scenario, plans, [0, 1], 0)
    return NodeCase(name, 2, plans, scenario.fft_lines(2), node_coef_lines(scenario, 2), chain)


def node_short_a():
    return node_short('node_short_a', 108)


def node_short_b():
    return node_short('node_short_b', 109)


# TOP CASES

def top_coef_lines(scenario, chip, plans, tail, latest=(), duplicates=None):
    """Configuration words (nodes 3 to 0), then headers and pair-major entries, slot after slot."""
    duplicates = duplicates or {}
    lines = []
    for j, plan in enumerate(plans):
        configs = [scenario.config(j, chip << 2 | position) for position in (3, 2, 1, 0)]
        configs += duplicates.get(j, [])
        if j == 0:
            source, count = 0, 0
        elif tail:
            source = 4
            count = llr_before(plans, j) if j in latest else llr_before(plans, j - 1) + 1
        else:
            source = 5
            count = tx_before(plans, j) if j in latest else tx_before(plans, j - 1) + 1
        for n, word in enumerate(configs):
            lines.append(Line((4, 0, word), source if n == 0 else 0, count if n == 0 else 0))
        clusters = [chip * 4 + k for k in range(4)]
        streams = [scenario.coef_words(c, j) for c in clusters]
        for k in range(4):
            tlast, word = streams[k][0]
            lines.append(Line((k, tlast, word)))
        pairs = plan.last - plan.first + 1
        for p in range(pairs):
            for k in range(4):
                for tlast, word in streams[k][1 + 44 * p: 1 + 44 * (p + 1)]:
                    lines.append(Line((k, tlast, word)))
    return lines


def top_case(name, scenario, chip, head, tail, latest=(), duplicates=None, workload=False):
    plans = scenario.plans
    fft = [scenario.fft_lines(chip * 4 + k) for k in range(4)]
    coef = top_coef_lines(scenario, chip, plans, tail, latest, duplicates)
    for j in (duplicates or {}):
        for stream in fft:
            gate_line(stream, fft_first_line(plans, j), 6, STATUS_CFG_DROPPED)
    return TopCase(name, chip, head, tail, plans, fft, coef, workload=workload)


def attach_upstream(case, tx_words, ahead=32):
    """Tail side: each upstream subcarrier at most the given number of subcarriers ahead of the local FFT
    streams."""
    lines = []
    subcarrier = 0
    opened = False
    for sos, sop, data in tx_words:
        source, count = 0, 0
        if not opened and (sos or sop):
            if subcarrier >= ahead:
                source, count = 1, 4 * (subcarrier - ahead)
            opened = True
        if sop:
            subcarrier += 1
            opened = False
        lines.append(Line((sos, sop, data), source, count))
    case.serdes_rx = lines
    for stream in case.fft:
        gate_line(stream, 0, 2, 5)


def top_pair():
    plans = [SlotPlan(0, 20, 21, 2),
             SlotPlan(1, 20, 22, 2, modulation=[2, 2, 2, 2, 4, 4, 4, 4]),
             SlotPlan(2, 21, 22, 2, modulation=[3, 1, 3, 1, 3, 1, 3, 1])]
    scenario = Scenario(201, list(range(8)), plans)
    head = top_case('top_pair_head', scenario, 0, True, False, latest={2})
    tail = top_case('top_pair_tail', scenario, 1, False, True, latest={2})
    return head, tail


def top_dr5():
    """Slot 12 as the plan's DR-5, on two pairs. In slot 13 the matched filters saturate, user 7 has no weight
    on either chip, the tail's upstream gives user 7 sums far beyond 128 times a weight sum of one, and the
    symbol runs 12 subcarriers past its range."""
    plans = [SlotPlan(12, 59, 60, 2, modulation=[4, 4, 4, 4, 3, 2, 1, 4], mode='coherent'),
             ShortPlan(13, 61, 62, [60], mode='full_scale', zero_weight_users=[7])]
    scenario = ShortScenario(202, list(range(8)), plans)
    saturate_matched_filter(scenario, 1, range(32))
    head = top_case('top_dr5_head', scenario, 0, True, False)
    tail = top_case('top_dr5_tail', scenario, 1, False, True)
    tail.upstream_edit = lambda words: large_upstream_sums(words, 1, 7)
    return head, tail


def large_upstream_sums(words, slot, user):
    """Every third subcarrier of the given slot (counted by header words) carries I and Q of 8,000,000, with
    the signs taking turns, and a weight sum of one for the user."""
    edited = []
    headers = -1
    subcarrier = -1
    word_index = 0
    for sos, sop, data in words:
        if sos:
            headers += 1
        elif sop:
            word_index = 0
            subcarrier += int(headers == slot)
        else:
            word_index += 1
        if headers == slot and not sos and word_index == user // 2 and subcarrier % 3 == 0:
            sign = 1 if subcarrier // 3 % 2 == 0 else -1
            shift = 64 * (user % 2)
            beat = data_beat(sign * 8000000, -sign * 8000000, 1)
            data = data & ~((2 ** 64 - 1) << shift) | beat << shift
        edited.append((sos, sop, data))
    return edited


def top_short():
    plans = [SlotPlan(0, 40, 40, 2), SlotPlan(1, 40, 40, 2, modulation=[1] * 8), SlotPlan(2, 41, 41, 2)]
    scenario = Scenario(203, list(range(8)), plans)
    return top_case('top_short_head', scenario, 0, True, False), top_case('top_short_tail', scenario, 1, False, True)


def earliest_packets(case, plans, slots):
    """The packets of each given slot at the earliest legal time, once every node has taken the first beat of
    the slot before."""
    for j in slots:
        first = next(n for n, line in enumerate(case.coef)
                     if line.payload[0] == 4 and config_slot(line.payload[2]) == plans[j].slot)
        gate_line(case.coef, first, 1, fft_first_line(plans, j - 1) + 1)


def top_alone():
    """One chip as head and tail: a user with weight sum zero, a user-count change and a dropped packet. Then
    thirty one-subcarrier symbols, so that the next slot's first symbol waits for a bank, and the packets of
    slots 11 and 12 at the earliest legal time, once every node has taken the first beat of the slot before."""
    plans = [SlotPlan(7, 5, 6, 1, zero_weight_users=[6]),
             SlotPlan(8, 0, 2, 1, users=5, modulation=[4, 3, 2, 1, 4, 0, 0, 0]),
             SlotPlan(9, 134, 136, 1, modulation=[2, 4, 2, 4, 2, 4, 2, 4]),
             ShortPlan(10, 40, 40, [1] * 30),
             SlotPlan(11, 41, 41, 1),
             SlotPlan(12, 44, 45, 1)]
    scenario = ShortScenario(204, [0, 1, 2, 3], plans)
    duplicate = scenario.config(2, 2, first=100, last=101)
    case = top_case('top_alone', scenario, 0, True, True, duplicates={2: [duplicate]})
    earliest_packets(case, plans, (4, 5))
    return case


def top_one_symbol():
    """Slots of one data symbol whose neighbours differ in user count and modulation, each slot's packets at
    the earliest legal time, so that the chain sink holds the next slot's configuration before the slot
    start reaches it. On the tail chip the upstream start of slot 11 waits until the coefficient stream has
    taken every word ahead of slot 13's packets, so node 3's packet for slot 13 meets a full queue at the
    sink and waits in the chain source. Slot 14 carries a second packet for node 3, with eight users, which
    node 3 drops and the sink must not use. The upstream start of slot 14 waits for that drop as the FFT
    streams do, since upstream data at node 0 would hold the packet back. Slot numbers stay below 16 because
    the head chip's header words are judged to have nothing above bit 3."""
    plans = [ShortPlan(10, 30, 30, [5], modulation=[4, 3, 2, 1, 4, 3, 2, 1]),
             ShortPlan(11, 31, 31, [3], users=3, modulation=[1, 4, 2, 0, 0, 0, 0, 0]),
             ShortPlan(12, 32, 32, [4], users=6, modulation=[3, 3, 1, 1, 4, 2, 0, 0]),
             ShortPlan(13, 33, 33, [2], modulation=[2] * 8),
             ShortPlan(14, 34, 34, [6], users=1, modulation=[4, 0, 0, 0, 0, 0, 0, 0]),
             ShortPlan(15, 35, 35, [24], users=5, modulation=[1, 2, 3, 4, 1, 0, 0, 0])]
    scenario = ShortScenario(206, list(range(8)), plans)
    cases = []
    for chip, head, tail, name in ((0, True, False, 'top_one_symbol_head'), (1, False, True, 'top_one_symbol_tail')):
        duplicate = config_word(chip << 2 | 3, plans[4].slot, USERS, [1] * USERS, plans[4].first, plans[4].last)
        case = top_case(name, scenario, chip, head, tail, duplicates={4: [duplicate]})
        earliest_packets(case, plans, range(1, len(plans)))
        cases.append(case)
    tail = cases[1]
    packet = next(n for n, line in enumerate(tail.coef)
                  if line.payload[0] == 4 and line.payload[2] >> 59 & 7 == (1 << 2 | 3)
                  and config_slot(line.payload[2]) == plans[3].slot)
    tail.upstream_gates = [(plans[1].slot, 3, packet), (plans[4].slot, 6, STATUS_CFG_DROPPED)]
    return tuple(cases)


def gate_upstream_header(case, slot, source, count):
    header = next(n for n, line in enumerate(case.serdes_rx)
                  if line.payload[0] == 1 and line.payload[2] % SLOT_NUMBERS == slot)
    gate_line(case.serdes_rx, header, source, count)


def top_workload():
    plans = [SlotPlan(3, 70, 74, 2)]
    scenario = Scenario(205, [0, 1, 2, 3], plans)
    return top_case('top_workload', scenario, 0, True, True, workload=True)


def top_upstream():
    """Ten short slots on two chained chips, long enough to show losses and realignment at later slots."""
    modulations = [[1, 2, 3, 4, 1, 2, 3, 4], [4] * 8, [2, 2, 1, 1, 3, 3, 4, 4], [3] * 8, [1] * 8]
    plans = [SlotPlan(s, 40 + (s % 2), 40 + (s % 2), 2, modulation=modulations[s % 5]) for s in range(10)]
    scenario = Scenario(301, list(range(8)), plans)
    return (top_case('top_upstream_head', scenario, 0, True, False),
            top_case('top_upstream_tail', scenario, 1, False, True))


def top_workload_pair():
    """The workload on a tail chip whose upstream is the head chip of the same scenario."""
    plans = [SlotPlan(3, 70, 74, 2), SlotPlan(4, 70, 74, 1)]
    scenario = Scenario(305, list(range(8)), plans)
    return (top_case('top_workload_head', scenario, 0, True, False, workload=True),
            top_case('top_workload_tail', scenario, 1, False, True, workload=True))


# UPSTREAM LOSS, CUT SUBCARRIERS, SLOT DISTANCE AND SYMBOL RATE

def upstream_words(scenario, clusters):
    """SerDes words of the partial sums that an upstream chip with the given clusters sends, slot by slot."""
    words = []
    for j, plan in enumerate(scenario.plans):
        words.append(header_word(plan.slot))
        for unit in scenario.partial_sums(clusters, j):
            words += subcarrier_words(unit.words)
    return words


def slot_subset(scenario, first, last):
    """The same draw restricted to the slots first..last (indices) of its plans."""
    subset = copy.copy(scenario)
    subset.plans = scenario.plans[first:last + 1]
    subset.slots = scenario.slots[first:last + 1]
    return subset


def header_lines(lines):
    return [n for n, line in enumerate(lines) if line.payload[0] == 1]


def hold_local_streams(case, source, count):
    for stream in case.fft:
        gate_line(stream, 0, source, count)
    gate_line(case.coef, 0, source, count)


def top_overflow_rejoin():
    """Tail chip. Before any FFT or coefficient word, the upstream sends slot 0 and slot 1 back to back, and
    slot 1 overflows the deskew buffer, which then holds slot 0 and the start of slot 1. The last words of
    slot 1 are paced, so that slots 2 and 3 arrive some 600 cycles after the overflow. Slots 0 and 1 must
    leave alone and slots 2 and 3 with their upstream sums."""
    plans = [ShortPlan(0, 10, 13, [73]), ShortPlan(1, 14, 17, [73]), SlotPlan(2, 20, 21, 1),
             SlotPlan(3, 22, 23, 1, modulation=[2] * 8)]
    scenario = ShortScenario(401, list(range(8)), plans)
    case = top_case('top_overflow_rejoin', scenario, 1, False, True)
    case.overflow = True
    lines = [Line(word) for word in upstream_words(scenario, [0, 1, 2, 3])]
    for line in lines[header_lines(lines)[2] - PACED_SLOT_TAIL:header_lines(lines)[2]]:
        line.paced = True
    case.serdes_rx = lines
    hold_local_streams(case, 2, len(lines))
    return case


def top_overflow_end():
    """Tail chip. The upstream sends two slots of 65 subcarriers before any FFT or coefficient word and
    nothing after them. The first word of the 130th subcarrier overflows the deskew buffer, so every local
    subcarrier must leave alone."""
    plans = [ShortPlan(4, 30, 32, [65]), ShortPlan(5, 33, 35, [65], modulation=[4] * 8)]
    scenario = ShortScenario(402, list(range(8)), plans)
    case = top_case('top_overflow_end', scenario, 1, False, True)
    case.overflow = True
    case.serdes_rx = [Line(word) for word in upstream_words(scenario, [0, 1, 2, 3])]
    hold_local_streams(case, 2, len(case.serdes_rx))
    return case


def top_cut_subcarrier():
    """Tail chip in step with its upstream, slots of two pairs and one symbol. In slot 3 the upstream sends
    only the first word of subcarrier 8 and goes on with subcarrier 9. Subcarriers 8 to 47 of slot 3 must
    leave alone, and slot 4 is summed again."""
    plans = [SlotPlan(s, 50 + 2 * s, 51 + 2 * s, 1, modulation=[1 + s % 4] * 8) for s in range(6)]
    scenario = Scenario(403, list(range(8)), plans)
    case = top_case('top_cut_subcarrier', scenario, 1, False, True)
    words = upstream_words(scenario, [0, 1, 2, 3])
    cut = header_lines([Line(word) for word in words])[3] + 1 + 4 * 8
    attach_upstream(case, words[:cut + 1] + words[cut + 4:], ahead=10)
    # The upstream runs ahead, so slot 4's start is back at the chain source before slot 4 starts locally.
    for stream in case.fft:
        gate_line(stream, fft_first_line(plans, 4), 2, header_lines(case.serdes_rx)[4] + 5)
    return case


def top_missing_first_word():
    """Tail chip in step with its upstream, slots of two pairs and one symbol. In slot 3 the upstream sends
    subcarrier 8 without its first word and then subcarrier 9 whole. The three words arrive outside a
    subcarrier and flag subcarrier 9's entry, so subcarriers 8 to 47 of slot 3 must leave alone, and slot 4
    is summed again."""
    plans = [SlotPlan(s, 60 + 2 * s, 61 + 2 * s, 1, modulation=[4 - s % 4] * 8) for s in range(5)]
    scenario = Scenario(407, list(range(8)), plans)
    case = top_case('top_missing_first_word', scenario, 1, False, True)
    words = upstream_words(scenario, [0, 1, 2, 3])
    first = header_lines([Line(word) for word in words])[3] + 1 + 4 * 8
    attach_upstream(case, words[:first] + words[first + 1:], ahead=10)
    for stream in case.fft:
        gate_line(stream, fft_first_line(plans, 4), 2, header_lines(case.serdes_rx)[4] + 5)
    return case


def cut_slot_start(scenario, index):
    """Upstream words with the first subcarrier of the given slot cut after two words by the first word of
    the next one."""
    words = upstream_words(scenario, [0, 1, 2, 3])
    header = header_lines([Line(word) for word in words])[index]
    return words[:header + 3] + words[header + 5:]


def top_cut_slot_start():
    """Tail chip in step with its upstream, slots of two pairs and one symbol. The first subcarrier of slot 3
    is cut after two words by the first word of subcarrier 1, whose entry is flagged and does not start the
    slot. Every local subcarrier of slot 3 must leave alone, subcarrier 0 as a slot start against a void,
    and slot 4 is summed again."""
    plans = [SlotPlan(s, 70 + 2 * s, 71 + 2 * s, 1, modulation=[1 + (s + 1) % 4] * 8) for s in range(5)]
    scenario = Scenario(408, list(range(8)), plans)
    case = top_case('top_cut_slot_start', scenario, 1, False, True)
    attach_upstream(case, cut_slot_start(scenario, 3), ahead=10)
    for stream in case.fft:
        gate_line(stream, fft_first_line(plans, 4), 2, header_lines(case.serdes_rx)[4] + 5)
    return case


def top_cut_first_slot():
    """The same cut in the upstream's first slot, which reaches a chain source still lost from reset. The
    flagged entry must not end the lost state, so slot 0 leaves alone, and slots 1 to 3 are summed."""
    plans = [SlotPlan(s, 80 + 2 * s, 81 + 2 * s, 1, modulation=[1 + (s + 2) % 4] * 8) for s in range(4)]
    scenario = Scenario(409, list(range(8)), plans)
    case = top_case('top_cut_first_slot', scenario, 1, False, True)
    attach_upstream(case, cut_slot_start(scenario, 0), ahead=10)
    for stream in case.fft:
        gate_line(stream, fft_first_line(plans, 1), 2, header_lines(case.serdes_rx)[1] + 5)
    return case


def top_slot_lag():
    """Tail chip, 22 slots of one subcarrier, each slot's packets at the earliest legal time. The upstream
    starts once slots 0 to 9 have left alone, ten slots behind, and then keeps one slot behind fft0. Slots 0
    to 9 of the upstream are earlier than node 0's packet when they reach it and must be discarded, and
    slots 10 on summed with their own upstream slots."""
    plans = [ShortPlan(s, 40 + s, 40 + s, [1], modulation=[1 + s % 4] * 8) for s in range(22)]
    scenario = ShortScenario(404, list(range(8)), plans)
    case = top_case('top_slot_lag', scenario, 1, False, True)
    earliest_packets(case, plans, range(1, len(plans)))
    # Words that carry no subcarrier go ahead of the upstream, paced, so that a stall of the FFT streams
    # lets one of them out rather than slot 0's header.
    filler = [Line((0, 0, n), paced=True) for n in range(LAG_FILLER)]
    lines = [Line(word) for word in upstream_words(scenario, [0, 1, 2, 3])]
    headers = header_lines(lines)
    gate_line(lines, 0, 4, llr_before(plans, LAG_SLOTS))
    for s in range(LAG_SLOTS, len(plans)):
        count = fft_first_line(plans, s + 1) + 1 if s + 1 < len(plans) else len(case.fft[0])
        gate_line(lines, headers[s], 1, count)
    case.serdes_rx = filler + lines
    for stream in case.fft:
        gate_line(stream, fft_first_line(plans, LAG_SLOTS), 2, LAG_FILLER + 5)
    return case


def top_slot_ahead():
    """Tail chip. The upstream's slots begin ten before the local chip's first slot, slots of one or two
    subcarriers, and all of them are in the deskew buffer before the local streams start. Upstream slots 0
    to 9 are earlier than every local slot and must be discarded, local slots 10 to 21 are summed with their
    own upstream slots, and the local slots after the upstream's last one leave alone once the loss count
    has run out."""
    plans = [ShortPlan(s, 40 + s, 40 + s, [1 + s % 2], modulation=[4 - s % 4] * 8) for s in range(32)]
    scenario = ShortScenario(405, list(range(8)), plans)
    local = slot_subset(scenario, 10, 31)
    case = top_case('top_slot_ahead', local, 1, False, True)
    case.upstream_ends = True
    case.serdes_rx = [Line(word) for word in upstream_words(slot_subset(scenario, 0, 21), [0, 1, 2, 3])]
    hold_local_streams(case, 2, len(case.serdes_rx))
    for stream in case.fft:
        gate_line(stream, fft_first_line(local.plans, 12), 4, llr_before(local.plans, 12))
    return case


def top_pair_reload():
    """Tail chip, the slots of node_pair_reload with each slot's packets at the earliest legal time. The
    upstream sends slot s once the coefficient stream has taken the packets of slot s + 1, so that those
    packets never wait behind upstream subcarriers at a join. Node 3 then holds the packet of an odd slot
    before the even slot's pair turns FULL, and requests the pair again in the cycle of its release."""
    plans = reload_plans(22)
    scenario = ShortScenario(410, list(range(8)), plans)
    case = top_case('top_pair_reload', scenario, 1, False, True)
    earliest_packets(case, plans, range(1, len(plans)))
    words = upstream_words(scenario, [0, 1, 2, 3])
    attach_upstream(case, words, ahead=len(words))
    packets = [n for n, line in enumerate(case.coef) if line.payload[0] == 4]
    headers = header_lines(case.serdes_rx)
    for s in range(1, len(plans) - 1):
        gate_line(case.serdes_rx, headers[s], 3, packets[4 * (s + 1)] + 4)
    return case


def top_symbol_rate():
    """Head and tail chip, one slot of five symbols of 73 subcarriers on four pairs, so that the last pair of
    every symbol holds one subcarrier. The workload figure spans four symbol starts."""
    plans = [ShortPlan(6, 60, 63, [73] * 5)]
    scenario = ShortScenario(406, [0, 1, 2, 3], plans)
    return top_case('top_symbol_rate', scenario, 0, True, True, workload=True)


# RUNS

def policies():
    return [Policy('eager'), Policy('lazy')] + [Policy('random', seed) for seed in range(RANDOM_RUNS)]


def run_node(case):
    results = []
    for policy in policies():
        results.append(NodeBench(case).run(policy))
    for other in results[1:]:
        if other != results[0]:
            raise ModelError("%s: the expected output depends on timing" % case.name)
    return results[0]


def run_top(case, alone=False):
    results = []
    for policy in policies():
        results.append(TopBench(case, alone).run(policy))
    for other in results[1:]:
        if other != results[0]:
            raise ModelError("%s: the expected output depends on timing" % case.name)
    return results[0]


# FILES

def header_rows(words):
    return ["%08x" % w for w in words]


def steady(count):
    margin = min(16, count // 4)
    return margin, count - 1 - margin


def write_node(root, case, data_out, config_out):
    folder = os.path.join(root, case.name)
    os.makedirs(folder)
    subcarriers = sum(p.total() for p in case.plans)
    first, last = case.steady or steady(subcarriers)
    header = [1, case.node_id, len(case.fft), len(case.coef), len(case.chain_in), len(data_out), len(config_out),
              int(case.workload), subcarriers, first, last]
    write_file(folder, 'header.hex', header_rows(header), 8)
    write_file(folder, 'fft.hex', gated(case.fft, 17, beat_payload), 24)
    write_file(folder, 'coef.hex', gated(case.coef, 17, beat_payload), 24)
    write_file(folder, 'chain_in.hex', gated(case.chain_in, 17, beat_payload), 24)
    write_file(folder, 'expect_data.hex', ["%017x" % beat_payload(b) for b in data_out], 17)
    write_file(folder, 'expect_config.hex', ["%017x" % beat_payload(b) for b in config_out], 17)


def write_top(root, case, llr, tx, status, llr_alone):
    folder = os.path.join(root, case.name)
    os.makedirs(folder)
    straps = int(case.chain_head) | int(case.chain_tail) << 1 | case.chip_index << 2
    subcarriers = sum(p.total() for p in case.plans)
    first, last = steady(subcarriers)
    header = [2, straps] + [len(s) for s in case.fft] + [len(case.coef), len(case.serdes_rx), len(llr), len(tx),
                                                        status, 0x1F, int(case.workload), subcarriers, first, last,
                                                        len(llr_alone)]
    write_file(folder, 'header.hex', header_rows(header), 8)
    for k in range(4):
        write_file(folder, 'fft%d.hex' % k, gated(case.fft[k], 17, beat_payload), 24)
    write_file(folder, 'coef.hex', gated(case.coef, 17, beat_payload), 24)
    write_file(folder, 'serdes_rx.hex', gated(case.serdes_rx, 33, rx_payload), 40)
    write_file(folder, 'expect_llr.hex', ["%017x" % llr_payload(b) for b in llr], 17)
    write_file(folder, 'expect_llr_alone.hex', ["%017x" % llr_payload(b) for b in llr_alone], 17)
    write_file(folder, 'expect_serdes_tx.hex', ["%033x" % rx_payload(w) for w in tx], 33)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                      'tests', 'cases'))
    parser.add_argument('--only', default=None, help='generate only the cases whose names contain this text')
    args = parser.parse_args()

    node_cases = [node_basic, node_dr4, node_range_grow, node_range_move, node_config, node_join, node_finished,
                  node_rejoin, node_workload, node_short_a, node_short_b, node_far_pairs, node_short_symbols,
                  node_short_last_pairs, node_pair_reload]
    top_builders = [top_pair, top_dr5, top_short, top_alone, top_one_symbol, top_workload, top_upstream,
                    top_workload_pair, top_overflow_rejoin, top_overflow_end, top_cut_subcarrier, top_slot_lag,
                    top_slot_ahead, top_symbol_rate, top_missing_first_word, top_cut_slot_start, top_cut_first_slot,
                    top_pair_reload]

    if args.only is None and os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out, exist_ok=True)

    for build in node_cases:
        if args.only and args.only not in build.__name__:
            continue
        case = build()
        data_out, config_out = run_node(case)
        write_node(args.out, case, data_out, config_out)
        print("%-18s %5d data lines, %3d configuration lines" % (case.name, len(data_out), len(config_out)))

    for build in top_builders:
        if args.only and args.only not in build.__name__:
            continue
        built = build()
        cases = built if isinstance(built, tuple) else (built,)
        upstream = None
        for case in cases:
            if not case.chain_head and not case.serdes_rx:
                edit = getattr(case, 'upstream_edit', None)
                attach_upstream(case, edit(upstream) if edit else upstream)
                for gate in getattr(case, 'upstream_gates', ()):
                    gate_upstream_header(case, *gate)
            llr, tx, status = run_top(case)
            llr_alone = [] if case.chain_head else run_top(case, alone=True)[0]
            upstream = tx
            write_top(args.out, case, llr, tx, status, llr_alone)
            print("%-18s %5d LLR lines, %4d SerDes words, status %02x" % (case.name, len(llr), len(tx), status))


if __name__ == '__main__':
    main()
