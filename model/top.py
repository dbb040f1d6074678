from model.fixed import clamp, rnd, unsigned
from model.node import (CFG_MARKER, CFG_NODE, SLOT_NUMBERS, ModelError, USERS, beat_fields, config_modulation,
                        config_node, config_slot, config_type, config_users, marker_word)
from model.sim import Action

DESKEW_SUBCARRIERS = 128
DESKEW_HOLD = DESKEW_SUBCARRIERS + 1
SINK_DEPTH = 2
NORMALIZED_MAX = 131071
DEMAP_STEP = {1: 5793, 2: 2591, 3: 1264, 4: 628}

STATUS_RX_OVERFLOW = 0
STATUS_RX_LOST = 1
STATUS_CFG_DROPPED = 2
STATUS_TX_OVERFLOW = 3
STATUS_WSUM_ZERO = 4


# NORMALIZER AND DEMAPPER

def normalize(value, wsum):
    quotient = min(abs(value) * 1024 // wsum, NORMALIZED_MAX)
    return quotient if value >= 0 else -quotient


def demap_dimension(value, bits):
    levels = [value]
    step = DEMAP_STEP[bits]
    for k in range(1, bits):
        levels.append((1 << (bits - k)) * step - abs(levels[-1]))
    return [clamp(rnd(level, 9 - bits), -127, 127) for level in levels]


def demap(i, q, code):
    if code not in DEMAP_STEP:
        return [0] * 8
    bits = code
    llr_i = demap_dimension(i, bits)
    llr_q = demap_dimension(q, bits)
    llrs = []
    for k in range(bits):
        llrs += [llr_i[k], llr_q[k]]
    return llrs + [0] * (8 - len(llrs))


def llr_word(llrs):
    word = 0
    for k, llr in enumerate(llrs):
        word |= unsigned(llr, 8) << (8 * k)
    return word


def llr_beat(beat, code):
    """Normalizer and demapper for one data beat; None when the weight sum is zero."""
    i, q, wsum = beat_fields(beat)
    if wsum == 0:
        return None
    return llr_word(demap(normalize(i, wsum), normalize(q, wsum), code))


# SERDES FRAMING

def header_word(slot):
    return (1, 0, slot % SLOT_NUMBERS)


def subcarrier_words(beats):
    return [(0, int(j == 0), beats[2 * j] | beats[2 * j + 1] << 64) for j in range(4)]


class DeskewEntry:
    def __init__(self, sos, slot, beats, epoch, gap):
        self.sos = sos
        self.slot = slot
        self.beats = beats
        self.epoch = epoch         # losses counted when the slot's header word arrived
        self.gap = gap             # written after a subcarrier cut short or without its first word


class Deskew:
    """Receive side: header words and four-word subcarriers into entries of eight beats.

    While the chain source takes nothing the buffer holds DESKEW_HOLD subcarriers, one of them already in the
    read queue. An overflow raises an error unless the case expects one."""

    def __init__(self, overflow_allowed=False):
        self.overflow_allowed = overflow_allowed
        self.entries = []
        self.discarding = True
        self.next_sos = False
        self.slot = 0
        self.words = []
        self.word_sos = False
        self.gap = False
        self.stray = False         # a word seen outside a subcarrier since the last header or first word
        self.epoch = 0
        self.header_epoch = 0
        self.overflows = 0
        self.on_overflow = lambda: None

    def write(self, payload):
        sos, sop, data = payload
        if sos:
            self.discarding = False
            self.words = []
            self.gap = False
            self.stray = False
            self.next_sos = True
            self.slot = data % SLOT_NUMBERS
            self.header_epoch = self.epoch
            return
        if self.discarding:
            return
        if sop:
            if len(self.entries) >= DESKEW_HOLD:
                self.overflow()
                return
            # A first word before the fourth word abandons the subcarrier, and the one that replaces it is
            # flagged, because an upstream copy is now missing from the slot. Words of a subcarrier whose
            # first word went missing flag the next one in the same way.
            self.gap = bool(self.words) or self.stray
            self.word_sos = self.next_sos and not self.gap
            self.next_sos = False
            self.stray = False
            self.words = [data]
            return
        if not self.words:
            self.stray = True
            return
        self.words.append(data)
        if len(self.words) == 4:
            beats = []
            for word in self.words:
                beats += [word & (2 ** 64 - 1), word >> 64]
            self.entries.append(DeskewEntry(self.word_sos, self.slot, beats, self.header_epoch, self.gap))
            self.words = []
            self.gap = False

    def overflow(self):
        if not self.overflow_allowed:
            raise ModelError("deskew overflow")
        self.discarding = True
        self.words = []
        self.next_sos = False
        self.stray = False
        self.epoch += 1
        self.overflows += 1
        self.on_overflow()


# CHAIN SOURCE

class ChainSource:
    """Order-level chain source: lost after reset until the first upstream slot start, then in step.

    A loss sets the boundary to the deskew buffer's loss count, and the lost state ends only at a slot start
    written after it. The model discards the stale entries at once and does not count the cycles that this
    takes. The loss count (2,048 core cycles at L = 6 of an empty buffer from a beat on fft0) is a timing rule
    that the model represents only where the case says that the upstream ends before the local streams."""

    def __init__(self, head, chip, upstream_ended=None):
        self.head = head
        self.chip = chip
        self.upstream_ended = upstream_ended
        self.configs = []
        self.lost = True
        self.boundary = 0
        self.node0_slot = None
        self.sink_room = SINK_DEPTH

    def config_held(self):
        """A packet for node 3 waits while the chain sink's queue could not take it."""
        word = self.configs[0]
        return config_type(word) == CFG_NODE and config_node(word) == (self.chip << 2 | 3) and self.sink_room == 0

    def release(self):
        self.sink_room += 1

    def lose(self, deskew):
        self.lost = True
        self.boundary = deskew.epoch
        deskew.entries = [e for e in deskew.entries if e.epoch >= self.boundary]

    def insert_config(self, port):
        word = self.configs.pop(0)
        if config_type(word) == CFG_NODE and config_node(word) == self.chip << 2:
            self.node0_slot = config_slot(word)
        if config_type(word) == CFG_NODE and config_node(word) == (self.chip << 2 | 3):
            self.sink_room -= 1
        port.push((2, 1, word))

    def slot_open(self, slot):
        return self.node0_slot is not None and (self.node0_slot - slot) % SLOT_NUMBERS < SLOT_NUMBERS // 2

    def forward(self, deskew, port):
        entry = deskew.entries.pop(0)
        if entry.sos:
            port.push((2, 1, marker_word(entry.slot)))
        for u, word in enumerate(entry.beats):
            port.push((int(entry.sos), int(u == USERS - 1), word))

    def actions(self, deskew, port):
        if not port.has_room() or not port.at_boundary():
            return []
        if self.configs and not self.config_held():
            return [Action('chain', lambda: self.insert_config(port), 'source config')]
        if self.head:
            if deskew.entries:
                return [Action('chain', lambda: deskew.entries.pop(0), 'source drain')]
            return [Action('idle', lambda: port.push((3, 1, 0)), 'source void')]
        if self.lost:
            if deskew.entries and deskew.entries[0].sos and deskew.entries[0].epoch >= self.boundary:
                def rejoin():
                    self.lost = False
                return [Action('chain', rejoin, 'source rejoin')]
            if deskew.entries:
                return [Action('chain', lambda: deskew.entries.pop(0), 'source discard')]
            return [Action('idle', lambda: port.push((3, 1, 0)), 'source void')]
        if deskew.entries:
            entry = deskew.entries[0]
            if entry.gap:
                def lose_at_gap():
                    self.lose(deskew)
                    deskew.entries.pop(0)
                return [Action('chain', lose_at_gap, 'source gap')]
            if not entry.sos or self.slot_open(entry.slot):
                return [Action('chain', lambda: self.forward(deskew, port), 'source forward')]
            # A slot start waiting for node 0's packet lets the local subcarriers ahead of it out alone.
            return [Action('idle', lambda: port.push((3, 1, 0)), 'source void')]
        if self.upstream_ended is not None and self.upstream_ended():
            return [Action('idle', lambda: self.lose(deskew), 'source loss count')]
        return []

    def done(self, deskew):
        return not self.configs and (self.head or not deskew.entries)

    def describe(self, deskew):
        return "source: %d configs%s, %d deskew entries, %s" % (
            len(self.configs), ' (held for the sink)' if self.configs and self.config_held() else '',
            len(deskew.entries), 'lost' if self.lost else 'normal')


# CHAIN SINK

class ChainSink:
    """Packets for node 3 that node 3 took queue in arrival order, and each slot start activates the oldest.

    Every slot start or packet dropped by node 3 returns a place to the chain source (release)."""

    def __init__(self, tail, chip, release):
        self.tail = tail
        self.chip = chip
        self.release = release
        self.pending = []          # (user count, modulations), oldest first
        self.active_users = 0
        self.active_modulation = [0] * USERS
        self.marker_slot = 0
        self.status = 0
        self.llr = []
        self.tx = []

    def take(self, unit):
        if unit.kind == 'void':
            raise ModelError("void beat at the chain sink")
        if unit.kind == 'config':
            word = unit.words[0]
            if config_type(word) == CFG_NODE:
                if config_node(word) == (self.chip << 2 | 3):
                    if word & 1:
                        self.release()
                    elif len(self.pending) == SINK_DEPTH:
                        raise ModelError("a third pending configuration at the chain sink")
                    else:
                        self.pending.append((config_users(word), config_modulation(word)))
                if word & 1:
                    self.status |= 1 << STATUS_CFG_DROPPED
            elif config_type(word) == CFG_MARKER:
                self.marker_slot = config_slot(word)
            return
        if unit.sos:
            if not self.pending:
                raise ModelError("slot start at the chain sink without a pending configuration")
            self.active_users, self.active_modulation = self.pending.pop(0)
            self.release()
        if not self.tail:
            if unit.sos:
                self.tx.append(header_word(self.marker_slot))
            self.tx.extend(subcarrier_words(unit.words))
            return
        users = min(self.active_users, USERS)
        for u in range(users):
            word = llr_beat(unit.words[u], self.active_modulation[u])
            if word is None:
                self.status |= 1 << STATUS_WSUM_ZERO
                word = 0
            self.llr.append((int(u == users - 1), u, word))
