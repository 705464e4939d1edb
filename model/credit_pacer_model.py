from dataclasses import dataclass, field
from fractions import Fraction

# SIZES
SENDERS = 1024
BANKS = 4
SLOTS = 256
QUANTUM_BYTES = 256
DEMAND_MAX = 4095
COUNT_MASK = 0xFFFF                 # {received, remainder} in bytes
CAPACITY_MAX = (1 << 18) - 1
LEVEL_ONES = (1 << 26) - 1          # 12.14, stands for no limit
LEVEL_FRACTION = 14                 # level, allocations and left in 2^-14 quantum
INTERVAL_MAX = (1 << 20) - 1        # 14.6 slots
PER_SLOT_MAX = (1 << 12) - 1        # 6.6 quanta
ONE = 64                            # 1.0 in every 6-bit fraction
PARKED_LINK = 0x3FF                 # link field of a parked sender, link_valid 0
GROUP_SIZE = 16                     # senders per insertion group
MAX_PASSES = 4
EPOCH_MIN = 256
DEFAULT_INTERVAL = 0x40


def recip(x):
    if x == 0:
        return 0
    if not 1 <= x < 1 << 16:
        raise ValueError(f"recip argument {x} out of range")
    return (1 << 20) // x


def effective_weight(weight):
    return 1 if weight == 0 else weight


def slot_cycles(slot64):
    return 64 if slot64 else 32


def epoch_slots(epoch_cycles, slot64):
    return max(epoch_cycles, EPOCH_MIN) >> (6 if slot64 else 5)


# ARRIVAL WORD

def demand_quanta(pending):
    return min((pending + QUANTUM_BYTES - 1) // QUANTUM_BYTES, DEMAND_MAX)


def pack_arrival(demand, count, weight):
    return (weight & 0xF) << 28 | (count & COUNT_MASK) << 12 | demand & 0xFFF


def unpack_arrival(word):
    return word & 0xFFF, (word >> 12) & COUNT_MASK, (word >> 28) & 0xF


def pack_descriptor(sender, received_bytes, pending):
    return (pending & 0xFFFFFFFF) << 32 | (received_bytes & 0x3FFFFF) << 10 | sender & 0x3FF


def unpack_descriptor(desc):
    return desc & 0x3FF, (desc >> 10) & 0x3FFFFF, (desc >> 32) & 0xFFFFFFFF


def apply_descriptor(word, received_bytes, pending):
    _, count, weight = unpack_arrival(word)
    return pack_arrival(demand_quanta(pending), count + received_bytes, weight)


class ArrivalMonitor:

    def __init__(self, default_weight=1):
        self.words = [pack_arrival(0, 0, default_weight)] * SENDERS
        self.active = [False] * SENDERS
        self.incast = 0

    def descriptor(self, desc):
        sender, received_bytes, pending = unpack_descriptor(desc)
        self.words[sender] = apply_descriptor(self.words[sender], received_bytes, pending)
        active = unpack_arrival(self.words[sender])[0] != 0
        if active != self.active[sender]:
            self.incast += 1 if active else -1
            self.active[sender] = active

    # APB window writes leave the bitmap alone
    def write_weight(self, sender, weight):
        demand, count, _ = unpack_arrival(self.words[sender])
        self.words[sender] = pack_arrival(demand, count, weight)

    def write_word(self, sender, word):
        self.words[sender] = word & 0xFFFFFFFF

    def demand(self, sender):
        return unpack_arrival(self.words[sender])[0]

    def weight(self, sender):
        return unpack_arrival(self.words[sender])[2]

    def received_quanta(self, sender):
        return unpack_arrival(self.words[sender])[1] >> 8

    def remainder(self, sender):
        return unpack_arrival(self.words[sender])[1] & 0xFF

    def share_inputs(self):
        return [(s, self.demand(s), self.weight(s)) for s in range(SENDERS)]


# RATE CONTROLLER

def capacity(queue_depth, incast, cap_base=4096, depth_target=0xFFFFF,
             depth_gain=0, incast_free=1024, incast_gain=0):
    excess = max(0, queue_depth - depth_target)
    over = max(0, incast - incast_free)
    cut = ((excess * depth_gain) >> 4) + over * incast_gain
    return min(max(0, cap_base - cut), CAPACITY_MAX)


# SHARE ENGINE

@dataclass
class ShareResult:
    level: int
    passes: int
    pass_levels: list = field(default_factory=list)     # level after each pass
    pass_satisfied: list = field(default_factory=list)  # n of each pass
    updates: dict = field(default_factory=dict)         # sender -> (interval, per_slot)
    allocations: dict = field(default_factory=dict)     # sender -> 2^-14 quanta per epoch
    left: int = 0                                       # 2^-14 quanta
    left_bound: bool = False                            # left ever cut an allocation


def grant_fields(allocation, slots):
    """allocation in 2^-14 quantum per epoch, slots = Es."""
    if allocation == 0:
        return 0, 0
    if allocation >= slots << LEVEL_FRACTION:
        # Clamped to one quantum, since the truncated reciprocal can give 63/64.
        return 0, min(max(((allocation >> 8) * recip(slots)) >> 20, ONE), PER_SLOT_MAX)
    # The divisor is cut to 12 bits to keep recip in range. Its truncation
    # shortens the interval by up to 0.4%, which the epoch budget bounds.
    shift = max(0, allocation.bit_length() - 12)
    return min((slots * recip(allocation >> shift)) >> shift, INTERVAL_MAX), 0


def share(senders, capacity, epoch_cycles=8192, slot64=False, max_passes=MAX_PASSES):
    """senders: iterable of (sender, demand, weight) with the weight as stored."""
    table = sorted((s, d, effective_weight(w)) for s, d, w in senders if d > 0)
    result = ShareResult(level=0, passes=0)

    # PASSES
    level = 0
    satisfied_before = None
    for number in range(1, max_passes + 1):
        satisfied_demand = 0
        open_weight = 0
        satisfied = 0
        for _, d, w in table:
            if d << LEVEL_FRACTION <= level * w:
                satisfied_demand += d
                satisfied += 1
            else:
                open_weight += w
        result.passes = number
        result.pass_satisfied.append(satisfied)

        if open_weight == 0:
            level = LEVEL_ONES
            result.pass_levels.append(level)
            break
        level = min((max(0, capacity - satisfied_demand) * recip(open_weight)) >> 6, LEVEL_ONES)
        result.pass_levels.append(level)
        if number >= 2 and satisfied <= satisfied_before:
            break
        satisfied_before = satisfied
    result.level = level

    # FINAL SWEEP
    # The level comes from the sums of the last pass, so left cannot cut an
    # allocation. left_bound records it anyway, to catch a change of the rules.
    slots = epoch_slots(epoch_cycles, slot64)
    left = capacity << LEVEL_FRACTION
    for s, d, w in table:
        offer = min(d << LEVEL_FRACTION, level * w)
        allocation = min(offer, left)
        if allocation < offer:
            result.left_bound = True
        left -= allocation
        result.allocations[s] = allocation
        result.updates[s] = grant_fields(allocation, slots)
    result.left = left
    return result


def ideal_share(senders, capacity):
    """Real-valued weighted max-min water-filling, as exact fractions."""
    table = [(s, d, effective_weight(w)) for s, d, w in senders if d > 0]
    table.sort(key=lambda entry: Fraction(entry[1], entry[2]))
    allocations = {}
    remaining = Fraction(capacity)
    open_weight = sum(w for _, _, w in table)
    for index, (s, d, w) in enumerate(table):
        level = remaining / open_weight
        if d <= level * w:
            allocations[s] = Fraction(d)
            remaining -= d
            open_weight -= w
            continue
        for s_open, _, w_open in table[index:]:
            allocations[s_open] = level * w_open
        break
    return allocations


# REGISTERS
# Release 1.4 is a metal revision of 1.3 that adds STATUS.SKIP_SEEN. Releases
# 2.0 and 3.0 are new base versions whose sources carry SKIP_SEEN.
BLOCK_CODE = 0x4350
VERSIONS = {"1.3": (0x000, 0x1), "1.4": (0x000, 0x2), "2.0": (0x002, 0x0),
            "3.0": (0x003, 0x0)}                                        # base [15:4], revision [3:0]
SKIP_SEEN = 1 << 3


def register_id(release="1.3"):
    base, revision = VERSIONS[release]
    return BLOCK_CODE << 16 | base << 4 | revision


class StatusRegister:
    """STATUS and SKIPPED, one call of cycle() per core clock. A STATUS write
    is given to the cycle in which the core performs it."""

    def __init__(self, release="1.3"):
        if release not in VERSIONS:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.reset()

    def reset(self):
        self.skip_seen = False
        self.skipped = 0

    def cycle(self, skip=False, write=None):
        """Returns True when the write ends with apb_slverr."""
        refused = write is not None and self.release == "1.3"
        if skip:
            self.skipped = (self.skipped + 1) & 0xFFFF
            if self.release != "1.3":
                self.skip_seen = True
        elif write is not None and not refused and write & SKIP_SEEN:
            self.skip_seen = False
        return refused

    def read(self, init_done=True, recompute_busy=False, pick_busy=False):
        return self.skip_seen << 3 | pick_busy << 2 | recompute_busy << 1 | int(init_done)


# GRANT SCHEDULER

class GrantScheduler:
    """Transaction-level wheel. Every pick of a slot happens at the slot's first
    cycle and the grant port takes every grant at once, so the pick rate, the
    grant FIFO, the pick pipeline and the slot boundary races are not modelled.
    picks_per_slot, when given, bounds the picks of a slot and keeps the rest of
    its list in the head register, with the next slot spliced behind it.
    inserts_per_slot, when given, bounds the insertions of a slot."""

    def __init__(self, slot64=False, default_interval=DEFAULT_INTERVAL, picks_per_slot=None,
                 inserts_per_slot=None):
        self.slot_size = slot_cycles(slot64)
        self.default_interval = default_interval
        self.picks_per_slot = picks_per_slot
        self.inserts_per_slot = inserts_per_slot
        self.words = {}                     # sender -> [interval, per_slot, debt]
        self.wheel = [[] for _ in range(SLOTS)]
        self.head = []
        self.in_wheel = set()
        self.parked = set()
        self.active = set()
        self.group = 0                      # insertion group pointer
        self.batch = []                     # senders of the group being inserted
        self.inserted = []                  # (slot, sender) of every insertion
        self.slot = 0                       # slots since start, current slot is slot % 256
        self.budget = 0

    def word(self, sender):
        return self.words.setdefault(sender, [0, 0, 0])

    def set_allocation(self, sender, interval, per_slot):
        entry = self.word(sender)
        entry[0] = interval
        entry[1] = per_slot
        entry[2] = min(entry[2], interval)

        # An allocation releases a parked sender to the insertion queue.
        if sender in self.parked and (interval != 0 or per_slot >= ONE):
            self.parked.discard(sender)
            self.in_wheel.discard(sender)

    def set_active(self, sender, active=True):
        if active:
            self.active.add(sender)
        else:
            self.active.discard(sender)

    def load_budget(self, capacity):
        self.budget = capacity

    def pick(self, sender, current):
        entry = self.word(sender)
        interval, per_slot, debt = entry
        if sender not in self.active:
            self.in_wheel.discard(sender)
            return 0, None

        if interval == 0 and per_slot < ONE:
            self.parked.add(sender)
            return 0, None
        if self.budget == 0:
            return 0, current + 1

        # Whole slots of carried wait are dropped in burst mode.
        if per_slot >= ONE:
            total = (debt & (ONE - 1)) + per_slot
            grants = min(total >> 6, self.slot_size // 2, self.budget)
            entry[2] = total & (ONE - 1)
            return grants, current + 1

        if debt < ONE:
            total = debt + interval
            advance = min(max(total >> 6, 1), 255)
            entry[2] = max(total - advance * ONE, 0)
            return 1, current + advance

        advance = min(debt >> 6, 255)
        entry[2] = debt - advance * ONE
        return 0, current + advance

    def next_batch(self):
        """Waiting senders of the first non-empty group at or after the pointer."""
        waiting = self.active - self.in_wheel
        groups = SENDERS // GROUP_SIZE
        for step in range(groups):
            group = (self.group + step) % groups
            members = sorted(s for s in waiting if s // GROUP_SIZE == group)
            if members:
                self.group = group
                return members
        return []

    def insert(self, current):
        # The batch is taken when its group is found, and the pointer moves on
        # once the batch is done, so a waiting sender sees at most 63 other
        # groups of 16 and 15 of its own before it.
        count = 0
        while self.inserts_per_slot is None or count < self.inserts_per_slot:
            if not self.batch:
                self.batch = self.next_batch()
                if not self.batch:
                    return
            sender = self.batch.pop(0)
            if not self.batch:
                self.group = (self.group + 1) % (SENDERS // GROUP_SIZE)
            if sender in self.in_wheel:
                continue
            entry = self.word(sender)
            entry[2] = 0
            if entry[0] == 0 and entry[1] < ONE:
                entry[0] = self.default_interval
            self.wheel[(current + 2) % SLOTS].insert(0, sender)
            self.in_wheel.add(sender)
            self.inserted.append((self.slot, sender))
            count += 1

    def run_slot(self):
        current = self.slot % SLOTS
        self.head.extend(self.wheel[current])
        self.wheel[current] = []
        self.insert(current)

        picks = []
        while self.head:
            if self.picks_per_slot is not None and len(picks) >= self.picks_per_slot:
                break
            sender = self.head.pop(0)
            grants, target = self.pick(sender, current)
            self.budget -= grants
            picks.append((sender, grants))
            if target is not None:
                self.wheel[target % SLOTS].insert(0, sender)
        self.slot += 1
        return picks


def expected_grants(allocations, capacities, epoch_cycles=8192, slot64=False,
                    default_interval=DEFAULT_INTERVAL, picks_per_slot=None,
                    update_cycles=0):
    """Grant counts per sender for each epoch of capacities.

    allocations maps a sender to its (interval, per_slot), as the share engine
    writes them. Every sender in it is active from cycle 0 and is inserted in
    slot 2. Epoch e starts at cycle e * E with the budget loaded from
    capacities[e]. The allocations are written update_cycles after the start of
    epoch 0, and until then the grant words hold no allocation.
    """
    scheduler = GrantScheduler(slot64, default_interval, picks_per_slot)
    for sender in allocations:
        scheduler.set_active(sender)
    epoch_length = max(epoch_cycles, EPOCH_MIN)
    counts = [dict.fromkeys(allocations, 0) for _ in capacities]
    updated = False
    epoch = -1
    while True:
        cycle = scheduler.slot * scheduler.slot_size
        if cycle >= epoch_length * len(capacities):
            break
        if cycle >= epoch_length * (epoch + 1):
            epoch = cycle // epoch_length
            scheduler.load_budget(capacities[epoch])
        if not updated and cycle >= update_cycles:
            for sender, (interval, per_slot) in allocations.items():
                scheduler.set_allocation(sender, interval, per_slot)
            updated = True
        for sender, grants in scheduler.run_slot():
            counts[epoch][sender] += grants
    return counts
