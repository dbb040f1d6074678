import random

from model.node import ModelError


class Line:
    """One input line of a case: a gate and its payload."""

    def __init__(self, payload, source=0, count=0, paced=False):
        self.payload = payload
        self.source = source
        self.count = count
        self.paced = paced         # sent at the bench's own pace, which the order model does not see


class Counters:
    def __init__(self, sources, status=None):
        self.sources = sources     # gate source number -> function returning the counter
        self.status = status       # bit number -> level of that status output
        self.values = {}

    def get(self, name):
        return self.values.get(name, 0)

    def add(self, name, amount=1):
        self.values[name] = self.get(name) + amount

    def gate_open(self, line):
        if line.source == 0 or line.paced:
            return True
        if line.source == 6 and self.status is not None:
            return bool(self.status(line.count))
        return self.sources[line.source]() >= line.count


class Action:
    def __init__(self, tag, run, name):
        self.tag = tag             # 'local', 'chain' or 'idle'
        self.run = run
        self.name = name


class Policy:
    """Chooses the next action: eager runs local work first, lazy chain work first, random mixes."""

    def __init__(self, kind, seed=0):
        self.kind = kind
        self.rng = random.Random(seed)
        self.weights = {
            'local': self.rng.choice([0.1, 1.0, 10.0]),
            'chain': self.rng.choice([0.1, 1.0, 10.0]),
            'idle': self.rng.choice([0.05, 0.3, 1.0]),
        }

    def choose(self, actions):
        if self.kind == 'eager':
            order = ['local', 'chain', 'idle']
        elif self.kind == 'lazy':
            order = ['chain', 'local', 'idle']
        else:
            weights = [self.weights[a.tag] for a in actions]
            return self.rng.choices(actions, weights)[0]
        for tag in order:
            for action in actions:
                if action.tag == tag:
                    return action
        raise ModelError("no action to choose")


def run(components, policy, idle_limit=64, step_limit=5_000_000):
    idle_run = 0
    for _ in range(step_limit):
        actions = []
        for component in components:
            actions.extend(component.actions())
        if not actions:
            break
        if all(a.tag == 'idle' for a in actions):
            idle_run += 1
            if idle_run > idle_limit:
                break
        else:
            idle_run = 0
        policy.choose(actions).run()
    else:
        raise ModelError("step limit reached")
    stuck = [c.describe() for c in components if not c.done()]
    if stuck:
        raise ModelError("deadlock: " + "; ".join(stuck))


class Driver:
    """Offers the lines of one input file in order, each once its gate is open."""

    def __init__(self, name, lines, counters, counter, can_accept, accept, tag='local'):
        self.name = name
        self.lines = lines
        self.index = 0
        self.counters = counters
        self.counter = counter
        self.can_accept = can_accept
        self.accept = accept
        self.tag = tag

    def ready(self):
        if self.index >= len(self.lines):
            return False
        line = self.lines[self.index]
        return self.counters.gate_open(line) and self.can_accept(line.payload)

    def transfer(self):
        line = self.lines[self.index]
        self.index += 1
        self.counters.add(self.counter)
        self.accept(line.payload)

    def actions(self):
        if self.ready():
            return [Action(self.tag, self.transfer, self.name)]
        return []

    def done(self):
        return self.index >= len(self.lines)

    def describe(self):
        return "%s at line %d of %d" % (self.name, self.index, len(self.lines))
