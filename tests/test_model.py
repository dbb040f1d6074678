import os
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import channel
from model.fixed import rnd
from model.node import (USERS, Entry, beat_fields, config_slot, config_word, data_beat, gram_index, inverse,
                        join_beat, local_estimate, marker_word, slot_later, store_location)
from model.top import (DESKEW_HOLD, NORMALIZED_MAX, ChainSource, Deskew, ModelError, header_word, llr_beat,
                       normalize, subcarrier_words)

NODES = 8


def chain_sum(estimates_per_node):
    """Beats leaving the last of eight nodes, each adding its estimate to the chain."""
    words = [0] * USERS
    for estimates in estimates_per_node:
        words = [join_beat(words[u], estimates[u]) for u in range(USERS)]
    return words


def detect(seed, snr_db, code, subcarriers):
    """Transmitted bits and points, the bit-exact chain output and the floating-point detector output."""
    rng = np.random.default_rng(seed)
    results = []
    entries = [channel.channel_entry(rng, snr_db) for _ in range(NODES)]
    for _ in range(subcarriers):
        bits = [[int(b) for b in rng.integers(0, 2, 2 * code)] for _ in range(USERS)]
        points = [channel.modulate(b, code) for b in bits]
        samples = [channel.receive(e, points, rng, snr_db) for e in entries]
        words = chain_sum([local_estimate(e, y) for e, y in zip(entries, samples)])
        reference = channel.float_combined([channel.float_estimate(e, y) for e, y in zip(entries, samples)])
        results.append((bits, points, words, reference))
    return results


def normalized(word):
    i, q, wsum = beat_fields(word)
    return complex(normalize(i, wsum), normalize(q, wsum))


def llr_bits(word, code):
    return [int(((word >> (8 * k)) & 0xFF) >= 0x80) for k in range(2 * code)]


# AGAINST FLOATING POINT

def test_detector_matches_floating_point():
    worst = 0.0
    for bits, points, words, reference in detect(1, 30.0, 2, 40):
        for u in range(USERS):
            worst = max(worst, abs(normalized(words[u]) - reference[u]))
    assert worst < 16.0, "bit-exact output is %.1f from the floating-point detector" % worst


def test_detector_approximates_symbols_at_high_snr():
    errors = []
    for bits, points, words, reference in detect(2, 40.0, 1, 40):
        for u in range(USERS):
            errors.append(abs(normalized(words[u]) - complex(*points[u])) ** 2 / channel.UNIT ** 2)
    assert 10 * np.log10(np.mean(errors)) < -12.0


@pytest.mark.parametrize("code", [1, 2])
def test_llr_signs_match_bits_at_high_snr(code):
    wrong = 0
    total = 0
    for bits, points, words, reference in detect(3 + code, 40.0, code, 40):
        for u in range(USERS):
            got = llr_bits(llr_beat(words[u], code), code)
            wrong += sum(g != b for g, b in zip(got[:2], bits[u][:2]))
            total += 2
    limit = 0 if code == 1 else total // 50
    assert wrong <= limit, "%d of %d sign bits wrong" % (wrong, total)


@pytest.mark.parametrize("code", [1, 2, 3, 4])
def test_llr_signs_on_exact_points(code):
    rng = np.random.default_rng(10 + code)
    for _ in range(200):
        bits = [int(b) for b in rng.integers(0, 2, 2 * code)]
        i, q = channel.modulate(bits, code)
        wt = int(rng.integers(1, 8192))
        e_i, e_q = rnd(wt * i, 10), rnd(wt * q, 10)
        word = data_beat(NODES * e_i, NODES * e_q, NODES * wt)
        assert llr_bits(llr_beat(word, code), code) == bits


# PROPERTIES

def test_conjugate_rule_for_both_triangles():
    rng = np.random.default_rng(20)
    g = [(int(rng.integers(-4000, 4000)), int(rng.integers(-4000, 4000))) for _ in range(36)]
    full = np.zeros((USERS, USERS), dtype=complex)
    for i in range(USERS):
        for j in range(i, USERS):
            full[i, j] = complex(*g[gram_index(i, j)])
            full[j, i] = np.conj(full[i, j]) if j > i else full[i, j]
    assert any(v[1] != 0 for v in g)
    for _ in range(20):
        z = [(int(rng.integers(-8000, 8000)), int(rng.integers(-8000, 8000))) for _ in range(USERS)]
        x = inverse(g, z)
        expected = full @ np.array([complex(*v) for v in z]) / 2 ** 13
        for i in range(USERS):
            assert abs(complex(*x[i]) - expected[i]) <= 1.0


def test_weight_sum_never_saturates_over_eight_nodes():
    h = [[(2047, 0)] * USERS for _ in range(8)]
    for sign in (1, -1):
        g = [(sign * 32767, 0) if k in [gram_index(i, i) for i in range(USERS)] else (0, 0) for k in range(36)]
        entry = Entry(h, g, [65535] * USERS)
        y = [(32767, 32767)] * 8
        estimates = local_estimate(entry, y)
        assert all(abs(e[0]) >= 1048000 for e in estimates)
        words = chain_sum([estimates] * NODES)
        for u in range(USERS):
            i, q, wsum = beat_fields(words[u])
            assert wsum == NODES * 8191
            assert i == NODES * estimates[u][0] and q == NODES * estimates[u][1]
            assert abs(normalize(i, wsum)) >= NORMALIZED_MAX - 1


def test_entry_packing_and_memory_map():
    rng = np.random.default_rng(30)
    entry = channel.full_scale_entry(rng)
    assert Entry.from_words(entry.words()).h == entry.h
    assert Entry.from_words(entry.words()).g == entry.g
    rows = {store_location(136, w)[1] for w in range(44)}
    assert max(rows) <= 251
    cells = {store_location(p, w) for p in range(137) for w in range(44)}
    assert len(cells) == 137 * 44


# SLOT NUMBERS

def test_slot_number_fields_and_order():
    for slot in range(256):
        word = config_word(5, slot, 8, [1] * USERS, 3, 4)
        assert config_slot(word) == slot
        assert config_slot(marker_word(slot)) == slot
        assert marker_word(slot) & 0x7E == 0
    assert config_word(0, 0xA5, 0, [0] * USERS, 0, 0) == 5 << 55 | 0xA << 7
    assert header_word(0xA5) == (1, 0, 0xA5)
    assert slot_later(0, 255) and slot_later(127, 0) and not slot_later(128, 0)
    assert not slot_later(10, 10) and not slot_later(0, 10)


# DESKEW BUFFER AND CHAIN SOURCE

class Port:
    def __init__(self):
        self.beats = []

    def push(self, beat):
        self.beats.append(beat)

    def has_room(self):
        return True

    def at_boundary(self):
        return True


def send_slot(deskew, slot, count, first_value=0):
    deskew.write(header_word(slot))
    for k in range(count):
        for word in subcarrier_words([first_value + k] * USERS):
            deskew.write(word)


def step(source, deskew, port):
    actions = source.actions(deskew, port)
    assert len(actions) == 1
    actions[0].run()
    return actions[0].name


def test_overflow_raises_unless_the_case_expects_it():
    deskew = Deskew()
    with pytest.raises(ModelError):
        send_slot(deskew, 0, DESKEW_HOLD + 1)


def test_rejoin_only_at_a_slot_start_written_after_the_overflow():
    deskew = Deskew(overflow_allowed=True)
    source = ChainSource(False, 1)
    deskew.on_overflow = lambda: source.lose(deskew)
    port = Port()
    send_slot(deskew, 0, DESKEW_HOLD)
    assert step(source, deskew, port) == 'source rejoin' and not source.lost
    send_slot(deskew, 1, 3)
    assert deskew.overflows == 1 and source.lost and deskew.entries == []
    assert step(source, deskew, port) == 'source void'
    send_slot(deskew, 2, 2)
    assert step(source, deskew, port) == 'source rejoin'
    assert deskew.entries[0].slot == 2 and deskew.entries[0].sos


def test_first_word_before_the_fourth_flags_the_next_entry():
    deskew = Deskew()
    source = ChainSource(False, 1)
    source.lost = False
    source.node0_slot = 3
    port = Port()
    send_slot(deskew, 3, 2)
    deskew.write(subcarrier_words([7] * USERS)[0])
    for word in subcarrier_words([8] * USERS):
        deskew.write(word)
    send_slot(deskew, 4, 1, 9)
    assert [(e.sos, e.gap) for e in deskew.entries] == [(True, False), (False, False), (False, True), (True, False)]
    assert [step(source, deskew, port) for _ in range(3)] == ['source forward', 'source forward', 'source gap']
    assert source.lost
    assert step(source, deskew, port) == 'source rejoin'
    assert deskew.entries[0].slot == 4


def test_words_without_a_first_word_flag_the_next_entry():
    deskew = Deskew()
    source = ChainSource(False, 1)
    source.lost = False
    source.node0_slot = 3
    port = Port()
    send_slot(deskew, 3, 2)
    for word in subcarrier_words([7] * USERS)[1:]:
        deskew.write(word)
    for word in subcarrier_words([8] * USERS):
        deskew.write(word)
    for word in subcarrier_words([9] * USERS):
        deskew.write(word)
    send_slot(deskew, 4, 1, 10)
    assert [(e.sos, e.gap) for e in deskew.entries] == [(True, False), (False, False), (False, True), (False, False),
                                                          (True, False)]
    assert deskew.entries[2].beats[0] == 8
    assert [step(source, deskew, port) for _ in range(3)] == ['source forward', 'source forward', 'source gap']
    assert source.lost
    assert step(source, deskew, port) == 'source discard'
    assert step(source, deskew, port) == 'source rejoin'
    assert deskew.entries[0].slot == 4


def test_a_header_clears_the_flag_of_words_without_a_first_word():
    deskew = Deskew()
    send_slot(deskew, 3, 1)
    for word in subcarrier_words([7] * USERS)[1:]:
        deskew.write(word)
    send_slot(deskew, 4, 1)
    assert [(e.sos, e.slot, e.gap) for e in deskew.entries] == [(True, 3, False), (True, 4, False)]


def test_a_cut_slot_start_never_ends_the_lost_state():
    deskew = Deskew()
    source = ChainSource(False, 1)
    port = Port()
    deskew.write(header_word(0))
    deskew.write(subcarrier_words([1] * USERS)[0])
    deskew.write(subcarrier_words([1] * USERS)[1])
    for word in subcarrier_words([2] * USERS):
        deskew.write(word)
    assert [(e.sos, e.gap) for e in deskew.entries] == [(False, True)]
    assert step(source, deskew, port) == 'source discard' and source.lost
    send_slot(deskew, 1, 1)
    assert step(source, deskew, port) == 'source rejoin'


def test_header_before_the_fourth_word_abandons_without_a_flag():
    deskew = Deskew()
    deskew.write(header_word(6))
    deskew.write(subcarrier_words([1] * USERS)[0])
    send_slot(deskew, 7, 1)
    assert [(e.sos, e.slot, e.gap) for e in deskew.entries] == [(True, 7, False)]


def test_loss_count_after_the_upstream_ends():
    deskew = Deskew()
    ended = [False]
    source = ChainSource(False, 1, lambda: ended[0])
    source.lost = False
    assert source.actions(deskew, Port()) == []
    ended[0] = True
    assert step(source, deskew, Port()) == 'source loss count' and source.lost


# GENERATED CASES

@pytest.mark.parametrize("only, expected", [
    ('dr', ['node_dr4', 'top_dr5_head', 'top_dr5_tail']),
    ('one_symbol', ['top_one_symbol_head', 'top_one_symbol_tail']),
    ('top_overflow', ['top_overflow_end', 'top_overflow_rejoin']),
    ('top_slot', ['top_slot_ahead', 'top_slot_lag']),
    ('first', ['top_cut_first_slot', 'top_missing_first_word']),
    ('cut_slot', ['top_cut_slot_start']),
    ('pair_reload', ['node_pair_reload', 'top_pair_reload']),
])
def test_committed_cases_match_the_model(tmp_path, only, expected):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    subprocess.run([sys.executable, os.path.join(root, 'model', 'gen_cases.py'), '--out', str(tmp_path),
                    '--only', only], check=True, capture_output=True)
    folders = sorted(os.listdir(tmp_path))
    assert folders == expected
    for folder in folders:
        for name in sorted(os.listdir(tmp_path / folder)):
            kept = os.path.join(root, 'tests', 'cases', folder, name)
            with open(tmp_path / folder / name) as new, open(kept) as old:
                assert new.read() == old.read(), "tests/cases/%s/%s differs from the model" % (folder, name)
