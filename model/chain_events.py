from dataclasses import dataclass

import numpy as np

import deq_model as model

GRAM_LAST = model.GRAM_BEATS - 1
INVERSE_LAST = model.INVERSE_BEATS - 1
LAST_NUMBER = {model.KIND_GRAM: GRAM_LAST, model.KIND_INVERSE: INVERSE_LAST, model.KIND_DATA: 1}

RESET_STEPS = ("gram", "solve", "return", "data")

EVENT_PIVOT_FLOOR = 1 << 2
EVENT_TONE_MISSING = 1 << 3
EVENT_FRAMING = 1 << 4
EVENT_WAIT_LIMIT = 1 << 8
EVENT_GROUP_INCOMPLETE = 1 << 9


class Unspecified(Exception):
    """A combination of disturbances whose outcome the specification leaves open."""


class Stalled(Exception):
    """A node waits for a beat that no neighbour will send."""


@dataclass
class Disturbance:
    kind: str            # gram_cut, inverse_cut, reset_up, reset_down
    group: int = 0
    beat: int = 0
    retry: int = 0       # cuts: 0 none, 1 the whole packet again, 2 the whole packet twice
    step: str = "gram"   # resets: gram, solve, return, data
    tone: int = 0


# BEAT FIELDS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beat_kind(beat):
    return beat[1] & 3


def beat_mark(beat):
    return (beat[1] >> 2) & 1


def beat_number(beat):
    if beat_kind(beat) == model.KIND_DATA:
        return (beat[1] >> 3) & 1
    return beat[1] >> 3


def is_abort(beat):
    return beat_number(beat) >= 1 and beat_mark(beat) == 1 and beat[2] == 0


def check_not_abort(beat):
    # A marked beat of zero data would be dropped downstream as an abort beat.
    if is_abort(beat):
        raise Unspecified("marked beat with zero data")
    return beat


def unpack(word, width, count):
    values = []
    for position in range(count):
        bits = word >> (2 * width * position)
        values.append([signed(bits, width), signed(bits >> width, width)])
    return np.array(values, dtype=np.int64)


def gram_fields(beat):
    return (beat[2] >> 32) & 0xF, (beat[2] >> 36) & 0x3F


def inverse_fields(beat):
    header = beat[2] >> 104
    return header & 0xF, (header >> 4) & 0x3F, (header >> 10) & 1


def compare_slots(received, own):
    difference = (received - own) % 16
    if difference == 0:
        return "same"
    return "later" if difference < 8 else "earlier"


# PACKETS ON ONE LINK
@dataclass
class Packet:
    kind: int
    beats: list
    cut: bool
    end: int


def parse_packet(beats, start):
    """Packet starting at start, or None while its last beat has not been sent."""
    if start >= len(beats):
        return None
    first = beats[start]
    kind = beat_kind(first)
    if kind == 3:
        raise Unspecified("beat of kind 3")
    if beat_number(first) != 0:
        raise Unspecified("packet that does not start at beat 0")

    delivered = [first]
    cut = False
    position = start
    number = 0
    while not beats[position][0]:
        position += 1
        if position >= len(beats):
            return None
        beat = beats[position]
        number += 1
        if beat_kind(beat) != kind or beat_number(beat) != number:
            raise Unspecified("framing break inside a packet")
        if kind == model.KIND_DATA and (beat[1] >> 4) != (first[1] >> 4):
            raise Unspecified("data beat 1 with another tone number")
        if bool(beat[0]) != (number == LAST_NUMBER[kind]):
            raise Unspecified("tlast out of place")
        if is_abort(beat):
            cut = True
        elif cut:
            raise Unspecified("beat after an abort beat")
        else:
            delivered.append(beat)
    return Packet(kind, delivered, cut, position + 1)


def packet_end(beats, start, kind, count):
    """Index after the count-th whole packet of kind from start."""
    position = start
    while count:
        packet = parse_packet(beats, position)
        if packet is None:
            raise ValueError("point beyond the packets sent")
        if packet.kind == kind and not packet.cut:
            count -= 1
        position = packet.end
    return position


class Link:
    """Beats from one node to its neighbour, with the cuts of the node under test put in on the way."""

    def __init__(self, sender, source, first_slot, kind, cuts=()):
        self.sender = sender
        self.source = source
        self.first_slot = first_slot % 16
        self.kind = kind
        self.cuts = {cut.group: cut for cut in cuts}
        if len(self.cuts) != len(cuts):
            raise ValueError("two cuts of one group")
        self.beats = []
        self.copied = 0

    def pump(self):
        while True:
            packet = parse_packet(self.source, self.copied)
            if packet is None:
                return
            cut = self.target(packet)
            if cut is None:
                self.beats += self.source[self.copied:packet.end]
            else:
                self.beats += self.disturbed(packet, cut)
            self.copied = packet.end

    def target(self, packet):
        if packet.kind != self.kind or packet.cut or not self.cuts:
            return None
        if self.kind == model.KIND_GRAM:
            slot, group = gram_fields(packet.beats[0])
        else:
            slot, group, _ = inverse_fields(packet.beats[0])
        if slot != self.first_slot:
            return None
        return self.cuts.get(group)

    def disturbed(self, packet, cut):
        k = cut.beat
        if not 0 <= k <= LAST_NUMBER[self.kind]:
            raise ValueError(f"cut at beat {k}")
        # A cut at beat 0 loses the whole packet on the link, so no beat of it arrives.
        if k == 0:
            return packet.beats * cut.retry
        return packet.beats[:k] + model.abort_beats(self.kind, k) + packet.beats * cut.retry


class Receiver:
    def __init__(self, link):
        self.link = link
        self.cursor = 0

    def peek(self):
        self.link.pump()
        return parse_packet(self.link.beats, self.cursor)

    def take(self, packet):
        self.cursor = packet.end

    def waiting(self):
        self.link.pump()
        return len(self.link.beats) - self.cursor

    def sender_gone(self):
        """Nothing more of the slot will come: the sender had a core reset in it."""
        return self.link.sender.dead


# NODES
@dataclass
class SlotRecord:
    number: int
    gram_sum: np.ndarray = None       # tail: each group as the solver read it
    mantissas: np.ndarray = None      # what the filter read
    weights: np.ndarray = None
    partials: np.ndarray = None
    incomplete: list = None
    undefined: list = None            # groups filtered from a Gram bank that holds no whole inverse
    alone: list = None
    data_start: int = 0               # first data beat on dn_tx, or on eq at the tail
    floor_hit: bool = False
    dead: bool = False


class Node:
    def __init__(self, chain, index):
        self.chain = chain
        self.index = index
        self.role = model.role_of(index, chain.nodes_count)
        self.has_upstream = self.role in (model.ROLE_MIDDLE, model.ROLE_TAIL)
        self.has_downstream = self.role in (model.ROLE_MIDDLE, model.ROLE_HEAD)
        self.solves = self.role in (model.ROLE_TAIL, model.ROLE_SINGLE)
        self.dn_tx = []
        self.up_tx = []
        self.eq = []
        self.up_rx = None
        self.dn_rx = None
        self.events = 0
        self.records = []
        self.dead = False
        self.was_reset = False
        self.slot_output_starts = {"dn_tx": [], "up_tx": [], "eq": []}

    # SLOT START
    def start_slot(self, s):
        chain = self.chain
        if self.was_reset:
            for receiver in (self.up_rx, self.dn_rx):
                if receiver is not None:
                    receiver.cursor = chain.link_starts[id(receiver.link)][s]
            self.was_reset = False
        self.dead = False
        self.s = s
        self.slot = (chain.first_slot + s) % 16
        groups = chain.groups
        self.bank_gram = chain.gram_local[s][self.index].copy()
        self.bank_inverse = np.zeros((groups, 36), dtype=bool)
        self.bank_mantissa = np.zeros((groups, 36, 2), dtype=np.int64)
        self.bank_exponent = np.zeros((groups, 36), dtype=np.int64)
        self.incomplete = [False] * groups
        self.summed_mark = [False] * groups
        self.alone = [False] * groups
        self.arrived = [False] * groups
        self.expected = 0
        self.resume = 0
        self.inverse_expected = 0
        self.upstream_gone = False
        self.record = SlotRecord(self.slot, gram_sum=self.bank_gram.copy())
        self.records.append(self.record)
        self.gram_start = len(self.dn_tx)
        self.inverse_start = len(self.up_tx)
        for name, beats in (("dn_tx", self.dn_tx), ("up_tx", self.up_tx), ("eq", self.eq)):
            self.slot_output_starts[name].append(len(beats))

    # GRAM STEP
    def emit_gram(self, g, k, entries, mark):
        if not self.has_downstream:
            return
        tdata = model.pack_complex(entries, 32)
        if k == 0:
            tdata = (tdata & ~model.GRAM_HEADER_LANE) | model.gram_header(self.slot, g)
        self.dn_tx.append(check_not_abort((int(k == GRAM_LAST), (k << 3) | (int(mark) << 2) | model.KIND_GRAM,
                                           tdata)))

    def send_alone(self, g):
        """The local group at a middle node; at the tail whatever its Gram bank holds for the group."""
        for k in range(model.GRAM_BEATS):
            self.emit_gram(g, k, self.bank_gram[g, 2 * k:2 * k + 2], 1)
        self.alone[g] = True
        self.events |= EVENT_GROUP_INCOMPLETE
        self.expected = g + 1
        self.resume = 0

    def take_gram(self, g, packet):
        for k, beat in enumerate(packet.beats):
            if k < self.resume:
                continue
            upstream = unpack(beat[2], 32, 2)
            if k == 0:
                upstream[0, 1] = 0
            total = model.chain_add(upstream, self.bank_gram[g, 2 * k:2 * k + 2], 32)
            if k == 0:
                total[0, 1] = 0
            mark = beat_mark(beat)
            if self.solves:
                self.bank_gram[g, 2 * k:2 * k + 2] = total
                self.resume = k + 1
                self.summed_mark[g] = self.summed_mark[g] or bool(mark)
            self.emit_gram(g, k, total, mark)
        if packet.cut:
            if self.has_downstream:
                self.dn_tx += model.abort_beats(model.KIND_GRAM, len(packet.beats))
            return
        self.expected = g + 1
        self.resume = 0

    def lose_upstream(self):
        for g in range(self.expected, self.chain.groups):
            self.send_alone(g)
        self.upstream_gone = True

    def gram_step(self):
        groups = self.chain.groups
        if not self.has_upstream:
            for g in range(groups):
                for k in range(model.GRAM_BEATS):
                    self.emit_gram(g, k, self.bank_gram[g, 2 * k:2 * k + 2], 0)
            return

        while self.expected < groups:
            packet = self.up_rx.peek()
            if packet is None:
                # The upstream node's next slot comes before the wait limit.
                if self.up_rx.sender_gone():
                    self.lose_upstream()
                    return
                raise Stalled(f"node {self.index} waits for upstream group {self.expected}")
            if packet.kind != model.KIND_GRAM:
                raise Unspecified("packet other than Gram in the Gram step")
            slot, group = gram_fields(packet.beats[0])
            relation = compare_slots(slot, self.slot)
            if relation == "later":
                self.lose_upstream()
                return
            self.up_rx.take(packet)
            if relation == "earlier":
                self.events |= EVENT_FRAMING
                continue
            if group < self.expected:
                continue
            if group >= groups:
                raise Unspecified("group number beyond GROUPS")
            for g in range(self.expected, group):
                self.send_alone(g)
            self.take_gram(group, packet)

    # SOLVE AND INVERSE RETURN
    def write_inverse(self, g, k, beat):
        self.bank_inverse[g, 4 * k:4 * k + 4] = True
        self.bank_mantissa[g, 4 * k:4 * k + 4] = unpack(beat[2], 12, 4)
        self.bank_exponent[g, 4 * k:4 * k + 4] = signed(beat[2] >> 96, 8)

    def solve(self):
        chain = self.chain
        self.record.gram_sum = self.bank_gram.copy()
        for g in range(chain.groups):
            self.incomplete[g] = self.summed_mark[g] or self.alone[g]
        if any(self.incomplete):
            self.events |= EVENT_GROUP_INCOMPLETE
        mantissas, exponents, floor_hit = model.solve_groups(self.bank_gram, chain.noise_var, chain.pivot_floor)
        self.record.floor_hit = floor_hit
        if floor_hit:
            self.events |= EVENT_PIVOT_FLOOR
        for g in range(chain.groups):
            packet = model.inverse_packet(mantissas[g], exponents[g], g, self.slot, self.incomplete[g])
            for k, beat in enumerate(packet):
                self.write_inverse(g, k, beat)
            self.arrived[g] = True
            if self.role == model.ROLE_TAIL:
                self.up_tx += packet

    def flag_missing(self, first, last):
        for g in range(first, last):
            self.incomplete[g] = True
            self.events |= EVENT_GROUP_INCOMPLETE
        self.inverse_expected = max(self.inverse_expected, last)

    def inverse_step(self, until=None):
        if self.solves:
            self.solve()
            return
        groups = self.chain.groups
        last = groups if until is None else until
        while self.inverse_expected < last:
            packet = self.dn_rx.peek()
            if packet is None:
                # The downstream node has returned all it will in this slot.
                self.events |= EVENT_WAIT_LIMIT
                self.flag_missing(self.inverse_expected, groups)
                return
            if packet.kind != model.KIND_INVERSE:
                raise Unspecified("packet other than an inverse on dn_rx")
            slot, group, flag = inverse_fields(packet.beats[0])
            relation = compare_slots(slot, self.slot)
            if relation == "later":
                self.flag_missing(self.inverse_expected, groups)
                return
            self.dn_rx.take(packet)
            if relation == "earlier" or group < self.inverse_expected:
                continue
            if group >= groups:
                raise Unspecified("group number beyond GROUPS")
            self.flag_missing(self.inverse_expected, group)
            for k, beat in enumerate(packet.beats):
                self.write_inverse(group, k, beat)
            if self.has_upstream:
                self.up_tx += packet.beats
            if packet.cut:
                if self.has_upstream:
                    self.up_tx += model.abort_beats(model.KIND_INVERSE, len(packet.beats))
                continue
            self.arrived[group] = True
            self.incomplete[group] = self.incomplete[group] or bool(flag)
            if flag:
                self.events |= EVENT_GROUP_INCOMPLETE
            self.inverse_expected = group + 1

    # FILTER AND DATA
    def filter_mantissas(self):
        """Mantissas the filter reads; a Gram entry is read through the inverse fields of its word."""
        word = self.bank_gram[..., 0] & 0xFFFFFFFF
        read = np.stack([((word & 0xFFF) ^ 0x800) - 0x800,
                         (((word >> 12) & 0xFFF) ^ 0x800) - 0x800], axis=-1)
        return np.where(self.bank_inverse[..., None], self.bank_mantissa, read)

    def data_step(self):
        chain = self.chain
        record = self.record
        mantissas = self.filter_mantissas()
        weights = model.filter_weights(mantissas, chain.estimates[self.s, self.index], chain.filter_shift)
        partials = model.data_partials(weights, chain.samples[self.s, self.index], chain.data_shift)
        record.mantissas = mantissas
        record.weights = weights
        record.partials = partials
        record.incomplete = list(self.incomplete)
        record.undefined = [not arrived for arrived in self.arrived]
        record.alone = list(self.alone)
        self.data_start = len(self.eq if self.solves else self.dn_tx)
        record.data_start = self.data_start

        symbols, tones = partials.shape[0], partials.shape[1]
        for s in range(symbols):
            for t in range(tones):
                g = t // model.TONES_PER_GROUP
                local = partials[s, t]
                flagged = int(self.incomplete[g])
                values, marks = local, [flagged, flagged]
                if self.has_upstream:
                    values, marks = self.add_upstream(t, local, flagged)
                self.emit_tone(t, g, values, marks)

    def add_upstream(self, t, local, flagged):
        while not self.upstream_gone:
            packet = self.up_rx.peek()
            if packet is None:
                if self.up_rx.sender_gone():
                    self.upstream_gone = True
                    break
                raise Stalled(f"node {self.index} waits for upstream tone {t}")
            if packet.kind == model.KIND_GRAM:
                slot, _ = gram_fields(packet.beats[0])
                relation = compare_slots(slot, self.slot)
                if relation == "same":
                    self.up_rx.take(packet)
                    continue
                if relation == "earlier":
                    raise Unspecified("Gram packet of an earlier slot in the data step")
                self.upstream_gone = True
                break
            if packet.kind != model.KIND_DATA:
                raise Unspecified("inverse packet on up_rx")
            if (packet.beats[0][1] >> 4) != t % 16:
                raise Unspecified("upstream tone out of order")
            self.up_rx.take(packet)
            values = local.copy()
            marks = [1, 1]
            for b, beat in enumerate(packet.beats):
                upstream = unpack(beat[2], 16, 4)
                values[4 * b:4 * b + 4] = model.chain_add(upstream, local[4 * b:4 * b + 4], 16)
                marks[b] = beat_mark(beat) | flagged
            return values, marks
        return local, [1, 1]

    def emit_tone(self, t, g, values, marks):
        if any(marks):
            self.events |= EVENT_TONE_MISSING
        if self.solves:
            exponent = int(self.bank_exponent[g, 0])
            tuser = (int(marks[0] | marks[1]) << 7) | (exponent & 0x7F)
            for b in range(4):
                self.eq.append((int(b == 3), tuser, model.pack_complex(values[2 * b:2 * b + 2], 16)))
            return
        for b in range(2):
            tuser = ((t % 16) << 4) | (b << 3) | (marks[b] << 2) | model.KIND_DATA
            self.dn_tx.append(check_not_abort((b, tuser, model.pack_complex(values[4 * b:4 * b + 4], 16))))

    def drop_repeats(self):
        """Inverse packets of the slot that come after its last inverse are dropped."""
        while self.dn_rx is not None:
            packet = self.dn_rx.peek()
            if packet is None or packet.kind != model.KIND_INVERSE or inverse_fields(packet.beats[0])[0] != self.slot:
                return
            self.dn_rx.take(packet)

    def next_slot_waits(self, receiver):
        packet = receiver.peek()
        if packet is None or packet.kind == model.KIND_DATA:
            return False
        fields = gram_fields if packet.kind == model.KIND_GRAM else inverse_fields
        return compare_slots(fields(packet.beats[0])[0], self.slot) == "later"

    # CORE RESET
    def reset_after(self, disturbance):
        """Core reset at the point: the transmit FIFOs keep what was written and complete a started packet."""
        step = disturbance.step
        if step == "gram" and self.has_downstream:
            index = packet_end(self.dn_tx, self.gram_start, model.KIND_GRAM, disturbance.group)
            index += disturbance.beat
            if beat_kind(self.dn_tx[index]) != model.KIND_GRAM or beat_number(self.dn_tx[index]) != disturbance.beat:
                raise ValueError("reset point is not a Gram beat")
            del self.dn_tx[index + 1:]
            if disturbance.beat < GRAM_LAST:
                self.dn_tx += model.abort_beats(model.KIND_GRAM, disturbance.beat + 1)
        if step == "return" and self.has_upstream:
            index = packet_end(self.up_tx, self.inverse_start, model.KIND_INVERSE, disturbance.group + 1)
            del self.up_tx[index:]
        if step == "data":
            tone = disturbance.tone
            if self.has_downstream:
                index = self.data_start + 2 * tone + disturbance.beat
                del self.dn_tx[index + 1:]
                if disturbance.beat == 0:
                    tones = self.chain.samples.shape[3]
                    self.dn_tx += model.abort_beats(model.KIND_DATA, 1, tone % tones)
            else:
                del self.eq[self.data_start + 4 * tone + 4:]
        self.dead = True
        self.was_reset = True
        self.record.dead = True


# CHAIN
class Chain:
    """Every node of a chain at packet level, with the disturbances seen by the node at position.

    Each step runs node by node in the order of its stream, so a node finds
    everything that its neighbour will send in the slot. A node whose upstream
    neighbour had a core reset finds that neighbour's next slot before its wait
    limit. A node that is short of inverses gives them up at the wait limit.
    """

    def __init__(self, estimates, samples, noise_var, pivot_floor, filter_shift, data_shift,
                 position, first_slot=0, disturbances=(), gram_local=None):
        self.estimates = estimates
        self.samples = samples
        self.noise_var = noise_var
        self.pivot_floor = pivot_floor
        self.filter_shift = filter_shift
        self.data_shift = data_shift
        self.position = position
        self.first_slot = first_slot
        self.slots, self.nodes_count, self.groups = estimates.shape[:3]
        if gram_local is None:
            gram_local = [[model.local_gram(estimates[s, n]) for n in range(self.nodes_count)]
                          for s in range(self.slots)]
        self.gram_local = gram_local
        self.disturbances = list(disturbances)
        self.nodes = [Node(self, n) for n in range(self.nodes_count)]
        self.connect()

    def connect(self):
        gram_cuts = [d for d in self.disturbances if d.kind == "gram_cut"]
        inverse_cuts = [d for d in self.disturbances if d.kind == "inverse_cut"]
        resets = [d for d in self.disturbances if d.kind in ("reset_up", "reset_down")]
        if len(gram_cuts) + len(inverse_cuts) + len(resets) != len(self.disturbances):
            raise ValueError("unknown disturbance")
        if len(resets) > 1 or (resets and (gram_cuts or inverse_cuts)):
            raise Unspecified("a core reset together with another disturbance")
        under_test = self.nodes[self.position]
        if gram_cuts and not under_test.has_upstream:
            raise ValueError("Gram cut at a node without upstream")
        if inverse_cuts and not under_test.has_downstream:
            raise ValueError("inverse cut at a node without downstream")

        self.links = []
        for node in self.nodes:
            n = node.index
            if node.has_upstream:
                sender = self.nodes[n - 1]
                link = Link(sender, sender.dn_tx, self.first_slot, model.KIND_GRAM,
                            gram_cuts if n == self.position else ())
                node.up_rx = Receiver(link)
                self.links.append(link)
            if node.has_downstream:
                sender = self.nodes[n + 1]
                link = Link(sender, sender.up_tx, self.first_slot, model.KIND_INVERSE,
                            inverse_cuts if n == self.position else ())
                node.dn_rx = Receiver(link)
                self.links.append(link)

        self.reset = None
        if resets:
            reset = resets[0]
            target = self.position - 1 if reset.kind == "reset_up" else self.position + 1
            if not 0 <= target < self.nodes_count:
                raise ValueError("reset of a node outside the chain")
            if reset.step not in RESET_STEPS:
                raise ValueError(f"unknown reset step {reset.step}")
            self.reset = (target, reset)

    def reset_due(self, node, step, s):
        return s == 0 and self.reset is not None and self.reset[0] == node.index and self.reset[1].step == step

    def run(self):
        self.link_starts = {}
        for s in range(self.slots):
            for link in self.links:
                link.pump()
                self.link_starts.setdefault(id(link), []).append(len(link.beats))
            for node in self.nodes:
                node.start_slot(s)

            for node in self.nodes:
                node.gram_step()
                if self.reset_due(node, "gram", s) or self.reset_due(node, "solve", s):
                    node.reset_after(self.reset[1])

            for node in reversed(self.nodes):
                if node.dead:
                    continue
                if self.reset_due(node, "return", s):
                    node.inverse_step(until=self.reset[1].group + 1)
                    node.reset_after(self.reset[1])
                else:
                    node.inverse_step()

            for node in self.nodes:
                if node.dead:
                    continue
                node.data_step()
                if self.reset_due(node, "data", s):
                    node.reset_after(self.reset[1])

            for node in self.nodes:
                if node.dead:
                    continue
                node.drop_repeats()
                for receiver in (node.up_rx, node.dn_rx):
                    if receiver is not None and receiver.waiting() and not node.next_slot_waits(receiver):
                        raise Stalled(f"node {node.index} leaves {receiver.waiting()} beats of slot {s}")
        for link in self.links:
            link.pump()
        return self

    # PORTS OF THE NODE UNDER TEST
    def streams(self):
        node = self.nodes[self.position]
        fe = []
        for s in range(self.slots):
            fe += model.fe_beats(self.estimates[s, self.position], self.samples[s, self.position],
                                 "1.1", (self.first_slot + s) % 16)
        up_rx = node.up_rx.link.beats if node.up_rx is not None else []
        dn_rx = node.dn_rx.link.beats if node.dn_rx is not None else []
        return model.PortStreams(fe, list(up_rx), list(dn_rx), list(node.dn_tx), list(node.up_tx),
                                 list(node.eq), any(record.floor_hit for record in node.records))

    def slot_starts(self):
        """Index of the first beat of each slot in fe, up_rx, dn_rx, dn_tx, up_tx and eq."""
        node = self.nodes[self.position]
        fe_slot = self.groups * model.LAYERS + self.samples.shape[2] * self.samples.shape[3]
        starts = {"fe": [s * fe_slot for s in range(self.slots)]}
        for name, receiver in (("up_rx", node.up_rx), ("dn_rx", node.dn_rx)):
            starts[name] = self.link_starts[id(receiver.link)] if receiver else [0] * self.slots
        for name in ("dn_tx", "up_tx", "eq"):
            starts[name] = node.slot_output_starts[name]
        return starts


def run(estimates, samples, noise_var, pivot_floor, filter_shift, data_shift, position,
        first_slot=0, disturbances=(), gram_local=None):
    chain = Chain(estimates, samples, noise_var, pivot_floor, filter_shift, data_shift, position,
                  first_slot, disturbances, gram_local)
    return chain.run()
