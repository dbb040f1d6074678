from model.node import (CFG_MARKER, KIND_CONFIG, KIND_VOID, ChainJoin, ChainUnit, CoefStore, Ingress, ModelError,
                        NodeConfig, USERS, config_type)
from model.sim import Action, Counters, Driver, run
from model import top

# Subcarriers a node can hold between its FFT port and its chain output (slice, y buffers, windows, FIFO).
NODE_CAPACITY = 10
# Chain units a receiving port can hold.
PORT_UNITS = 2
# Node gate source that holds a chain line without void fill (the bench's chain hop measurement).
HOLD_WITHOUT_VOIDS = 6


class BeatAssembler:
    """Collects chain beats into units for the next join.

    A void that reaches a port holding no chain data while the join has no local subcarrier is discarded at
    once, as the join does within a few cycles; only the order of slow events (estimates, stalls) is left
    free."""

    def __init__(self, locals_ready=lambda: True):
        self.locals_ready = locals_ready
        self.units = []
        self.partial = []
        self.sos = False

    def push(self, beat):
        kind, last, word = beat
        if kind == KIND_CONFIG:
            self.check_boundary()
            self.units.append(ChainUnit('config', [word]))
        elif kind == KIND_VOID:
            self.check_boundary()
            # Packets ahead of it take the join a cycle each, far less than an estimate takes.
            if self.locals_ready() or any(unit.kind == 'data' for unit in self.units):
                self.units.append(ChainUnit('void', [0]))
        else:
            self.partial.append(word)
            self.sos = kind == 1
            if last:
                if len(self.partial) != USERS:
                    raise ModelError("chain subcarrier without eight beats")
                self.units.append(ChainUnit('data', self.partial, self.sos))
                self.partial = []

    def check_boundary(self):
        if self.partial:
            raise ModelError("configuration or void beat inside a chain subcarrier")

    def has_room(self):
        return len(self.units) < PORT_UNITS

    def at_boundary(self):
        return not self.partial


class NodeModel:
    """One node: configuration, coefficient store, ingress, datapath and join."""

    def __init__(self, node_id, name='node'):
        self.name = name
        self.config = NodeConfig(node_id)
        self.store = CoefStore()
        self.ingress = Ingress(self.config, self.store)
        self.join = ChainJoin(self.config)
        self.locals = []
        self.chain_in = BeatAssembler(lambda: bool(self.locals))
        self.released = 0

    def fft_can_accept(self, payload):
        tuser, tlast, word = payload
        if self.ingress.beat == 0 and self.ingress.started - self.released >= NODE_CAPACITY:
            return False
        return self.ingress.can_accept(tuser)

    def fft_accept(self, payload):
        tuser, tlast, word = payload
        self.ingress.accept(tuser, tlast, word)

    def actions(self, output_room, emit):
        actions = []
        if self.ingress.waiting:
            actions.append(Action('local', lambda: self.locals.append(self.ingress.compute()), self.name + ' window'))
        if output_room() and self.join.can_step(self.chain_in.units, self.locals):
            def step():
                before = len(self.locals)
                progress, units = self.join.step(self.chain_in.units, self.locals)
                self.released += before - len(self.locals)
                for unit in units:
                    emit(unit)
            head = self.chain_in.units[0]
            tag = 'idle' if head.kind == 'void' and not self.locals else 'chain'
            actions.append(Action(tag, step, self.name + ' join'))
        return actions

    def done(self):
        return (not self.ingress.waiting and not self.locals and self.ingress.beat == 0
                and all(u.kind == 'void' for u in self.chain_in.units))

    def describe(self):
        return "%s: %d y waiting, %d local units, chain head %s" % (
            self.name, len(self.ingress.waiting), len(self.locals),
            self.chain_in.units[0].kind if self.chain_in.units else 'empty')


# NODE CASE

class NodeBench:
    def __init__(self, case):
        self.case = case
        self.node = NodeModel(case.node_id)
        self.counters = Counters({
            1: lambda: self.counters.get('fft'),
            2: lambda: self.counters.get('chain_in'),
            3: lambda: self.counters.get('coef'),
            4: lambda: self.counters.get('data_out'),
            5: lambda: self.counters.get('config_out'),
            6: lambda: self.counters.get('data_out'),
        })
        self.data_out = []
        self.config_out = []
        self.fft = Driver('fft', case.fft, self.counters, 'fft', self.node.fft_can_accept, self.node.fft_accept)
        self.coef = Driver('coef', case.coef, self.counters, 'coef',
                           lambda p: self.node.store.can_accept(), lambda p: self.node.store.write(p[2], p[1]))
        self.chain = Driver('chain_in', case.chain_in, self.counters, 'chain_in',
                            lambda p: self.node.chain_in.has_room() or not self.node.chain_in.at_boundary(),
                            self.node.chain_in.push, tag='chain')

    def emit(self, unit):
        for beat in unit.beats():
            if beat[0] == KIND_CONFIG and config_type(beat[2]) != CFG_MARKER:
                self.config_out.append(beat)
                self.counters.add('config_out')
            else:
                self.data_out.append(beat)
                self.counters.add('data_out')

    def void_fill(self):
        if not self.node.chain_in.at_boundary() or not self.node.chain_in.has_room():
            return []
        if self.chain.done():
            return [Action('idle', lambda: self.node.chain_in.push((KIND_VOID, 1, 0)), 'void')]
        line = self.case.chain_in[self.chain.index]
        if line.source != HOLD_WITHOUT_VOIDS and not self.counters.gate_open(line):
            return [Action('idle', lambda: self.node.chain_in.push((KIND_VOID, 1, 0)), 'void')]
        return []

    def actions(self):
        actions = self.fft.actions() + self.coef.actions() + self.chain.actions() + self.void_fill()
        return actions + self.node.actions(lambda: True, self.emit)

    def done(self):
        return self.fft.done() and self.coef.done() and self.chain.done() and self.node.done()

    def describe(self):
        return ", ".join(d.describe() for d in (self.fft, self.coef, self.chain)) + ", " + self.node.describe()

    def run(self, policy):
        run([self], policy)
        return self.data_out, self.config_out


# TOP CASE

class TopBench:
    """One chip. With alone set, the chain source behaves as on a head chip and the SerDes input is unused."""

    def __init__(self, case, alone=False):
        self.case = case
        self.head = case.chain_head or alone
        self.alone = alone
        self.tail = case.chain_tail
        self.chip = case.chip_index
        self.nodes = [NodeModel(self.chip << 2 | k, 'node%d' % k) for k in range(4)]
        upstream_ended = (lambda: self.rx.done() and not self.deskew.words) if case.upstream_ends else None
        self.source = top.ChainSource(self.head, self.chip, upstream_ended)
        self.deskew = top.Deskew(case.overflow)
        self.deskew.on_overflow = lambda: self.source.lose(self.deskew)
        self.sink = top.ChainSink(self.tail, self.chip, self.source.release)
        self.sink_in = BeatAssembler()
        self.counters = Counters({
            1: lambda: min(self.counters.get('fft%d' % k) for k in range(4)),
            2: lambda: 1 << 30 if self.alone else self.counters.get('rx'),
            3: lambda: self.counters.get('coef'),
            4: lambda: len(self.sink.llr),
            5: lambda: len(self.sink.tx),
        }, status=lambda bit: (self.status() >> bit) & 1)
        self.ffts = [Driver('fft%d' % k, case.fft[k], self.counters, 'fft%d' % k,
                            self.nodes[k].fft_can_accept, self.nodes[k].fft_accept) for k in range(4)]
        self.coef = Driver('coef', case.coef, self.counters, 'coef', self.coef_can_accept, self.coef_accept)
        self.rx = Driver('serdes_rx', [] if self.head else case.serdes_rx, self.counters, 'rx',
                         lambda p: True, self.deskew.write, tag='chain')

    def coef_can_accept(self, payload):
        tuser, tlast, word = payload
        if tuser & 4:
            return True
        return self.nodes[tuser & 3].store.can_accept()

    def coef_accept(self, payload):
        tuser, tlast, word = payload
        if tuser & 4:
            self.source.configs.append(word)
        else:
            self.nodes[tuser & 3].store.write(word, tlast)

    def actions(self):
        actions = []
        for driver in self.ffts + [self.coef, self.rx]:
            actions.extend(driver.actions())
        actions.extend(self.source.actions(self.deskew, self.nodes[0].chain_in))
        for k in range(4):
            downstream = self.nodes[k + 1].chain_in if k < 3 else self.sink_in
            actions.extend(self.nodes[k].actions(downstream.has_room, self.make_emit(downstream)))
        if self.sink_in.units:
            actions.append(Action('chain', lambda: self.sink.take(self.sink_in.units.pop(0)), 'sink'))
        return actions

    @staticmethod
    def make_emit(downstream):
        def emit(unit):
            for beat in unit.beats():
                downstream.push(beat)
        return emit

    def done(self):
        drivers = all(d.done() for d in self.ffts + [self.coef, self.rx])
        nodes = all(n.done() for n in self.nodes)
        return drivers and nodes and self.source.done(self.deskew) and not self.sink_in.units

    def describe(self):
        parts = [d.describe() for d in self.ffts + [self.coef, self.rx]]
        parts += [n.describe() for n in self.nodes]
        parts.append(self.source.describe(self.deskew))
        return ", ".join(parts)

    def status(self):
        status = self.sink.status
        if self.deskew.overflows:
            status |= 1 << top.STATUS_RX_OVERFLOW
        if not self.head and self.source.lost:
            status |= 1 << top.STATUS_RX_LOST
        return status

    def run(self, policy):
        run([self], policy)
        return self.sink.llr, self.sink.tx, self.status()
