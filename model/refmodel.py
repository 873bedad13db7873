"""Reference model of the slice's directory decisions, one whole transaction at a time.

The model keeps the stable directory entry of each line and the stable state
of every agent's copy, and plays each request to its end: the bank's decision
at L2, the snoops, the agents' answers and the tracker's finish.  It gives the
flits that the slice must send for the request.  It has no pipeline, no set
capacity and no timing, so it only predicts requests that meet no other
request on their line and no eviction.
"""

I, S, E, M = 0, 1, 2, 3
GRANT_NAMES = {S: "s", E: "e", M: "m"}


def bank_of(line):
    return (line & 3) ^ ((line >> 9) & 3)


def set_of(line):
    return (line >> 2) & 0x7F


def tag_of(line):
    return line >> 9


def line_of(bank, set_index, tag):
    return (tag << 9) | (set_index << 2) | (bank ^ (tag & 3))


def is_host(agent):
    return agent < 8


class Entry:
    def __init__(self):
        self.state = I
        self.owner = 0
        self.sharers = set()

    def holders(self):
        if self.state in (E, M):
            return {self.owner}
        return set(self.sharers)


class Result:
    """Flits of one transaction, as the bench prints and compares them."""

    def __init__(self):
        self.snoops = []
        self.completions = []
        self.memory = []

    def lines(self):
        return self.snoops + self.completions + self.memory


class Slice:
    def __init__(self, dev_base=0xFFFFFFFF, dev_limit=0):
        self.dev_base = dev_base
        self.dev_limit = dev_limit
        self.entries = {}
        self.copies = {}
        self.dirty = {}

    # Homes and state
    def device_homed(self, line):
        return self.dev_base <= (line >> 8) <= self.dev_limit

    def entry(self, line):
        return self.entries.setdefault(line, Entry())

    def copy(self, agent, line):
        return self.copies.get((agent, line), I)

    def set_copy(self, agent, line, state):
        self.copies[(agent, line)] = state
        if state != M:
            self.dirty[(agent, line)] = False

    def bias(self, line, entry):
        if not self.device_homed(line):
            return 0
        return 0 if any(is_host(a) for a in entry.holders()) else 1

    def write(self, agent, line):
        """Local store by an agent that holds E or M."""
        if self.copy(agent, line) not in (E, M):
            raise ValueError(f"agent {agent} writes line {line:x} without ownership")
        self.copies[(agent, line)] = M
        self.dirty[(agent, line)] = True

    # Messages
    def _snoop(self, result, target, kind, owner, forward):
        result.snoops.append(f"snp {target} {kind} {int(owner)} {int(forward)}")

    def _complete(self, result, dest, kind):
        result.completions.append(f"cmp {dest} {kind}")

    def _memory_read(self, result, agent, grant, line, entry):
        result.memory.append(f"mrd {agent} {GRANT_NAMES[grant]} {self.bias(line, entry)}")

    def _memory_write(self, result, agent):
        result.memory.append(f"mwr {agent}")

    # Agent answers
    def _answer(self, target, line, kind, forward, keep):
        """An agent's answer to a snoop: (response, data forwarded)."""
        state = self.copy(target, line)
        if state == M:
            if kind == "data":
                self.set_copy(target, line, S if keep else I)
                return ("sfwdm" if keep else "ifwdm"), True
            self.set_copy(target, line, I)
            return "ifwdm", forward
        if state in (S, E):
            if kind == "data" and keep:
                self.set_copy(target, line, S)
                return "shitse", False
            self.set_copy(target, line, I)
            return "ihitse", False
        return "ihiti", False

    # One request, played to its end
    def request(self, agent, op, line, keep=True):
        result = Result()
        entry = self.entry(line)
        state, owner, sharers = entry.state, entry.owner, set(entry.sharers)

        if op == "gets":
            if state == I:
                self._grant(agent, line, E, entry)
                self._memory_read(result, agent, E, line, entry)
            elif state == S:
                self._grant(agent, line, S, entry)
                self._memory_read(result, agent, S, line, entry)
            elif owner == agent:
                self._memory_read(result, agent, E, line, entry)
            else:
                self._snoop(result, owner, "data", True, True)
                response, _ = self._answer(owner, line, "data", True, keep)
                if response == "sfwdm":
                    self._memory_write(result, owner)
                    self._set_entry(entry, S, sharers={owner, agent})
                    self.set_copy(agent, line, S)
                elif response == "ifwdm":
                    self._memory_write(result, owner)
                    self._set_entry(entry, S, sharers={agent})
                    self.set_copy(agent, line, S)
                elif response == "shitse":
                    self._set_entry(entry, S, sharers={owner, agent})
                    self.set_copy(agent, line, S)
                    self._memory_read(result, agent, S, line, entry)
                else:
                    self._grant(agent, line, E, entry)
                    self._memory_read(result, agent, E, line, entry)

        elif op == "getm":
            if state == I:
                self._grant(agent, line, M, entry)
                self._memory_read(result, agent, M, line, entry)
            elif state == S and sharers == {agent}:
                self._grant(agent, line, M, entry)
                self._complete(result, agent, "cmpm")
            elif state == S:
                for target in sorted(sharers - {agent}):
                    self._snoop(result, target, "inv", False, False)
                    self._answer(target, line, "inv", False, keep)
                self._grant(agent, line, M, entry)
                if agent in sharers:
                    self._complete(result, agent, "cmpm")
                else:
                    self._memory_read(result, agent, M, line, entry)
            elif owner == agent:
                self._grant(agent, line, M, entry)
                self._complete(result, agent, "cmpm")
            else:
                self._snoop(result, owner, "inv", True, True)
                response, forwarded = self._answer(owner, line, "inv", True, keep)
                self._grant(agent, line, M, entry)
                if not forwarded:
                    self._memory_read(result, agent, M, line, entry)

        elif op == "puts":
            if state == S and agent in sharers:
                sharers.discard(agent)
                self._set_entry(entry, S if sharers else I, sharers=sharers)
            self.set_copy(agent, line, I)
            self._complete(result, agent, "putack")

        elif op in ("pute", "putm"):
            if op == "pute" and self.dirty.get((agent, line), False):
                raise ValueError(f"agent {agent} drops dirty line {line:x} with PutE")
            if state in (E, M) and owner == agent:
                if op == "putm":
                    self._memory_write(result, agent)
                self._set_entry(entry, I)
            self.set_copy(agent, line, I)
            self._complete(result, agent, "putack")

        else:
            raise ValueError(f"unknown request {op}")
        return result

    def _set_entry(self, entry, state, owner=0, sharers=()):
        entry.state = state
        entry.owner = owner
        entry.sharers = set(sharers) if state == S else set()

    def _grant(self, agent, line, state, entry):
        if state == S:
            self._set_entry(entry, S, sharers=entry.sharers | {agent})
        else:
            self._set_entry(entry, state, owner=agent)
        self.set_copy(agent, line, state)
