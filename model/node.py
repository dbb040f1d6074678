from model.fixed import cmul, conj, field, rnd, sat, unsigned, wrap

USERS = 8
ANTENNAS = 8
PAIRS = 137
PAIR_SUBCARRIERS = 24
LAST_PAIR_SUBCARRIERS = 12
ENTRY_WORDS = 44
STORE_MACROS = 24
STORE_ROWS = 256
LOCAL_DEPTH = 4

KIND_DATA = 0
KIND_SOS = 1
KIND_CONFIG = 2
KIND_VOID = 3

CFG_NODE = 0
CFG_MARKER = 1
SLOT_NUMBERS = 256

H_BASE = 0
G_BASE = 1536
W_BASE = 2688



# Decoded entries and estimates, shared by repeated runs of one case.
DECODED = {}
ESTIMATES = {}


class ModelError(Exception):
    pass


# COEFFICIENT ENTRY

def gram_index(i, j):
    return i * USERS - i * (i - 1) // 2 + (j - i)


class Entry:
    def __init__(self, h, g, w):
        self.h = h          # h[t][s] = (I, Q), 12-bit
        self.g = g          # g[k] = (I, Q), 16-bit, upper triangle in row-major order
        self.w = w          # w[s], 16-bit unsigned

    def words(self):
        vector = 0
        for t in range(ANTENNAS):
            for s in range(USERS):
                e = 8 * t + s
                i, q = self.h[t][s]
                vector |= (unsigned(i, 12) | unsigned(q, 12) << 12) << (H_BASE + 24 * e)
        for k in range(36):
            i, q = self.g[k]
            vector |= (unsigned(i, 16) | unsigned(q, 16) << 16) << (G_BASE + 32 * k)
        for s in range(USERS):
            vector |= unsigned(self.w[s], 16) << (W_BASE + 16 * s)
        return [(vector >> (64 * w)) & (2 ** 64 - 1) for w in range(ENTRY_WORDS)]

    @classmethod
    def from_words(cls, words):
        vector = 0
        for w, word in enumerate(words):
            vector |= word << (64 * w)
        h = [[(field(vector, H_BASE + 24 * (8 * t + s), 12, True),
               field(vector, H_BASE + 24 * (8 * t + s) + 12, 12, True))
              for s in range(USERS)] for t in range(ANTENNAS)]
        g = [(field(vector, G_BASE + 32 * k, 16, True), field(vector, G_BASE + 32 * k + 16, 16, True))
             for k in range(36)]
        w = [field(vector, W_BASE + 16 * s, 16) for s in range(USERS)]
        return cls(h, g, w)


def store_location(pair, word):
    g = ENTRY_WORDS * pair + word
    return g % STORE_MACROS, g // STORE_MACROS


# DATAPATH

def matched_filter(h, y):
    z = []
    for s in range(USERS):
        acc_i = 0
        acc_q = 0
        for t in range(ANTENNAS):
            p = cmul(conj(h[t][s]), y[t])
            acc_i += p[0]
            acc_q += p[1]
        z.append((sat(rnd(acc_i, 11), 18), sat(rnd(acc_q, 11), 18)))
    return z


def gram_coefficient(g, i, j):
    if j >= i:
        return g[gram_index(i, j)]
    return conj(g[gram_index(j, i)])


def inverse(g, z):
    x = []
    for i in range(USERS):
        acc_i = 0
        acc_q = 0
        for j in range(USERS):
            p = cmul(gram_coefficient(g, i, j), z[j])
            acc_i += p[0]
            acc_q += p[1]
        x.append((sat(rnd(acc_i, 13), 18), sat(rnd(acc_q, 13), 18)))
    return x


def weighting(w, x):
    estimates = []
    for s in range(USERS):
        wt = w[s] >> 3
        estimates.append((rnd(wt * x[s][0], 10), rnd(wt * x[s][1], 10), wt))
    return estimates


def local_estimate(entry, y):
    z = matched_filter(entry.h, y)
    x = inverse(entry.g, z)
    return weighting(entry.w, x)


# BEATS

def data_beat(i, q, wsum):
    return unsigned(i, 24) << 40 | unsigned(q, 24) << 16 | unsigned(wsum, 16)


def beat_fields(word):
    return field(word, 40, 24, True), field(word, 16, 24, True), field(word, 0, 16)


def join_beat(chain_word, estimate):
    i, q, wsum = beat_fields(chain_word)
    return data_beat(wrap(i + estimate[0], 24), wrap(q + estimate[1], 24), (wsum + estimate[2]) & 0xFFFF)


def fft_words(y):
    words = []
    for b in range(4):
        a0 = y[2 * b]
        a1 = y[2 * b + 1]
        words.append(unsigned(a0[0], 16) | unsigned(a0[1], 16) << 16
                     | unsigned(a1[0], 16) << 32 | unsigned(a1[1], 16) << 48)
    return words


def fft_antennas(words):
    y = []
    for word in words:
        y.append((field(word, 0, 16, True), field(word, 16, 16, True)))
        y.append((field(word, 32, 16, True), field(word, 48, 16, True)))
    return y


# CONFIGURATION PACKETS

def config_word(node_id, slot, users, modulation, first, last, dropped=0):
    word = CFG_NODE << 62 | (node_id & 7) << 59 | slot_field(slot) | (users & 15) << 51
    for u in range(USERS):
        word |= (modulation[u] & 7) << (27 + 3 * u)
    return word | (first & 255) << 19 | (last & 255) << 11 | (dropped & 1)


def slot_field(slot):
    """Slot number bits 3:0 at [58:55] and bits 7:4 at [10:7]."""
    return (slot & 15) << 55 | (slot >> 4 & 15) << 7


def marker_word(slot):
    return CFG_MARKER << 62 | slot_field(slot)


def config_type(word):
    return word >> 62


def config_node(word):
    return (word >> 59) & 7


def config_slot(word):
    return (word >> 55) & 15 | ((word >> 7) & 15) << 4


def config_users(word):
    return (word >> 51) & 15


def config_modulation(word):
    return [(word >> (27 + 3 * u)) & 7 for u in range(USERS)]


def config_range(word):
    return (word >> 19) & 255, (word >> 11) & 255


def slot_later(a, b):
    return 1 <= (a - b) % SLOT_NUMBERS < SLOT_NUMBERS // 2


class NodeConfig:
    def __init__(self, node_id):
        self.node_id = node_id
        self.pending = None
        self.active = None

    def receive(self, word):
        if config_type(word) != CFG_NODE or config_node(word) != self.node_id:
            return False
        if self.pending is not None:
            return True
        self.pending = word
        return False

    def activate(self):
        if self.pending is None:
            raise ModelError("slot start without a pending configuration")
        self.active = self.pending
        self.pending = None


# COEFFICIENT STORE

class CoefStore:
    """Write packer, memory map and the per-pair write hold, in order terms."""

    def __init__(self):
        self.memory = [[0] * STORE_ROWS for _ in range(STORE_MACROS)]
        self.full = [False] * PAIRS
        self.expect_header = True
        self.first = 0
        self.count = 0
        self.released = set()
        self.last_data_symbol = False

    def target(self):
        pair = self.first + self.count // ENTRY_WORDS
        if pair >= PAIRS:
            raise ModelError("coefficient word beyond pair 136")
        return pair, self.count % ENTRY_WORDS

    def can_accept(self):
        if self.expect_header:
            return True
        pair, _ = self.target()
        return not self.full[pair]

    def write(self, word, last):
        if self.expect_header:
            self.first = word & 255
            self.count = 0
            self.expect_header = bool(last)
            return
        pair, index = self.target()
        if self.full[pair]:
            raise ModelError("write to a full pair")
        macro, row = store_location(pair, index)
        self.memory[macro][row] = word
        self.count += 1
        if index == ENTRY_WORDS - 1:
            self.full[pair] = True
        if last:
            self.expect_header = True

    def begin_symbol(self, last_data_symbol):
        self.released = set()
        self.last_data_symbol = last_data_symbol

    def can_load(self, pair):
        return self.full[pair]

    def load(self, pair):
        if not self.full[pair]:
            raise ModelError("load of an empty pair")
        words = []
        for w in range(ENTRY_WORDS):
            macro, row = store_location(pair, w)
            words.append(self.memory[macro][row])
        key = tuple(words)
        if key not in DECODED:
            DECODED[key] = Entry.from_words(words)
        if self.last_data_symbol and pair not in self.released:
            self.released.add(pair)
            self.full[pair] = False
        return DECODED[key]


# FFT INGRESS

def symbol_pair(first, last, k):
    return min(first + k // PAIR_SUBCARRIERS, last)


class LocalUnit:
    def __init__(self, estimates, sos, slot, index, end=False):
        self.estimates = estimates
        self.sos = sos
        self.slot = slot
        self.index = index
        self.end = end             # last subcarrier of the slot's last data symbol


class Ingress:
    """FFT ingress and datapath of one node, in order terms."""

    def __init__(self, config, store):
        self.config = config
        self.store = store
        self.beat = 0              # beat within the subcarrier
        self.in_symbol = False
        self.tuser = 0
        self.k = 0                 # subcarrier within the symbol
        self.pair = None
        self.entry = None
        self.words = []
        self.waiting = []          # complete y vectors not yet estimated
        self.started = 0           # subcarriers whose first beat was taken
        self.produced = 0


    def symbol_start_needs_config(self, tuser):
        return not self.in_symbol and tuser & 1

    def can_accept(self, tuser):
        if self.symbol_start_needs_config(tuser) and self.config.pending is None:
            return False
        if self.beat == 0:
            active = self.config.pending if self.symbol_start_needs_config(tuser) else self.config.active
            if active is None:
                raise ModelError("FFT data before the first configuration")
            first, last = config_range(active)
            k = self.k if self.in_symbol else 0
            pair = symbol_pair(first, last, k)
            if (not self.in_symbol or pair != self.pair) and not self.store.can_load(pair):
                return False
        return True

    def accept(self, tuser, tlast, word):
        if not self.in_symbol:
            if tuser & 1:
                self.config.activate()
            self.in_symbol = True
            self.tuser = tuser
            self.k = 0
            self.pair = None
            self.store.begin_symbol(bool(tuser & 2))
        elif tuser != self.tuser:
            raise ModelError("fft_tuser changed inside a symbol")
        if self.beat == 0:
            first, last = config_range(self.config.active)
            pair = symbol_pair(first, last, self.k)
            if pair != self.pair:
                self.entry = self.store.load(pair)
                self.pair = pair
            self.started += 1
        self.words.append(word)
        self.beat += 1
        if self.beat == 4:
            sos = bool(self.tuser & 1) and self.k == 0
            end = bool(self.tuser & 2) and bool(tlast)
            self.waiting.append((fft_antennas(self.words), self.entry, sos, end, config_slot(self.config.active)))
            self.words = []
            self.beat = 0
            self.k += 1
        if tlast:
            if self.beat != 0:
                raise ModelError("fft_tlast inside a subcarrier")
            self.in_symbol = False

    def compute(self):
        y, entry, sos, end, slot = self.waiting.pop(0)
        key = (id(entry), tuple(y))
        if key not in ESTIMATES:
            ESTIMATES[key] = local_estimate(entry, y)
        unit = LocalUnit(ESTIMATES[key], sos, slot, self.produced, end)
        self.produced += 1
        return unit


# CHAIN JOIN

class ChainUnit:
    """A configuration beat, a void beat, or the eight beats of a data subcarrier."""

    def __init__(self, kind, words, sos=False):
        self.kind = kind           # 'config', 'void' or 'data'
        self.words = words
        self.sos = sos

    def beats(self):
        if self.kind == 'config':
            return [(KIND_CONFIG, 1, self.words[0])]
        if self.kind == 'void':
            return [(KIND_VOID, 1, 0)]
        kind = KIND_SOS if self.sos else KIND_DATA
        return [(kind, int(u == USERS - 1), word) for u, word in enumerate(self.words)]


class ChainJoin:
    def __init__(self, config):
        self.config = config
        self.chain_known = False
        self.chain_drop = False
        self.chain_slot = 0
        self.finished = None       # slot of the last local subcarrier that left with the end flag
        self.events = {}

    def count(self, event):
        self.events[event] = self.events.get(event, 0) + 1

    def output_local(self, local, chain):
        if local.end:
            self.finished = local.slot
        units = []
        if local.sos:
            units.append(ChainUnit('config', [marker_word(local.slot)]))
        if chain is None:
            words = [data_beat(e[0], e[1], e[2]) for e in local.estimates]
        else:
            words = [join_beat(chain.words[u], local.estimates[u]) for u in range(USERS)]
        units.append(ChainUnit('data', words, local.sos))
        return units

    def step(self, chain_queue, local_queue):
        """Processes the head chain unit if it can; returns (progress, output units)."""
        if not chain_queue:
            return False, []
        head = chain_queue[0]
        local = local_queue[0] if local_queue else None

        if head.kind == 'config':
            chain_queue.pop(0)
            word = head.words[0]
            if config_type(word) == CFG_MARKER:
                self.chain_slot = config_slot(word)
                self.chain_known = True
                self.chain_drop = False
                self.count('marker')
                return True, []
            if self.config.receive(word):
                word |= 1
                self.count('packet dropped')
            return True, [ChainUnit('config', [word])]

        if head.kind == 'void':
            chain_queue.pop(0)
            if local is None:
                self.count('void discarded')
                return True, []
            local_queue.pop(0)
            self.count('alone against void')
            return True, self.output_local(local, None)

        # A discarded chain subcarrier counts as a void: a complete local subcarrier leaves with it,
        # unless that one starts a slot, which waits for the marker of its own slot so that the chain
        # realigns there.
        if not self.chain_known or self.chain_drop:
            chain_queue.pop(0)
            self.count('chain discarded, dropping' if self.chain_known else 'chain discarded, slot unknown')
            if local is None or local.sos:
                return True, []
            local_queue.pop(0)
            self.count('alone against discard')
            return True, self.output_local(local, None)
        if local is None:
            if not self.finished_chain():
                return False, []
            chain_queue.pop(0)
            self.chain_drop = True
            self.count('chain of a finished slot, dropped')
            return True, []
        if slot_later(self.chain_slot, local.slot):
            local_queue.pop(0)
            self.count('alone, chain held')
            return True, self.output_local(local, None)
        if self.chain_slot != local.slot or head.sos != local.sos:
            if self.chain_slot != local.slot:
                self.count('chain earlier, dropped')
            elif head.sos:
                self.count('chain slot start late, dropped')
            else:
                self.count('chain slot start missing, dropped')
            chain_queue.pop(0)
            self.chain_drop = True
            if local.sos:
                return True, []
            local_queue.pop(0)
            self.count('alone against discard')
            return True, self.output_local(local, None)
        chain_queue.pop(0)
        local_queue.pop(0)
        self.count('added')
        return True, self.output_local(local, head)

    def finished_chain(self):
        """The chain slot is one whose local subcarriers have all left, so chain data of it can never be added."""
        return self.finished is not None and not slot_later(self.chain_slot, self.finished)

    def can_step(self, chain_queue, local_queue):
        if not chain_queue:
            return False
        head = chain_queue[0]
        if head.kind != 'data' or not self.chain_known or self.chain_drop:
            return True
        return bool(local_queue) or self.finished_chain()
