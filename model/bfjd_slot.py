# -----------------------------------------------------------------------------
# bfjd_slot.py           Port-level slot model of bfjd
# -----------------------------------------------------------------------------

"""Port-level model of bfjd, slot by slot (specification, sections 3 to 7;
interface, sections 2 to 5)."""

import math
from dataclasses import dataclass, field as dataclass_field

import numpy as np

import bfjd_model as bm

# =============================================================================
# Slot timing
# =============================================================================

SLOT_CYCLES = 52650
SLOT_CHIPS = 864
DF2_FIRST_CHIP = 496
ESTIMATE_DEADLINE = 26000
INIT_CYCLES = 512
ON_TIME_OFFER = -4000
LATE_OFFER = 28000
LANES = 3
MAX_USERS = 6 if LANES == 3 else 8
USER_BEATS = bm.ANTENNAS * bm.TAPS

ON_TIME = "on_time"
LATE = "late"
MISSING = "missing"

SERVED = "R"
SYNCHRONIZING = "S"
IDLE = "I"
NOT_STARTED = "M"

STATUS_REGISTERS = {
    "SLOT_COUNT": 0x104,
    "LATE_ESTIMATES": 0x108,
    "LATE_FILTER": 0x10C,
    "DROPPED_SYMBOLS": 0x110,
    "DROPPED_WEIGHTS": 0x114,
}


def chip_cycle(chip):
    """Cycle of slot chip i (0 ... 863) from the slot start."""
    return 975 * chip // 16


class ScenarioError(Exception):
    """A scenario whose outcome depends on the timing of the RTL."""


# =============================================================================
# Configuration registers
# =============================================================================


@dataclass
class Config:
    """Register values as software writes them (interface, section 3)."""

    users: int = 8
    iterations: int = 8
    beam_shift: int = 0x88888888
    channel_shift: int = 0x04
    codes: list = dataclass_field(default_factory=lambda: [0] * 8)

    def registers(self):
        """The 16 words of a register set: USERS ... CODE_7, 4 zero words."""
        return [self.users, self.iterations, self.beam_shift, self.channel_shift,
                *self.codes, 0, 0, 0, 0]

    @property
    def served_users(self):
        return min(MAX_USERS, max(1, self.users & 0xF))

    @property
    def iteration_count(self):
        return max(1, self.iterations & 0xF)

    @property
    def beam_shifts(self):
        return [(self.beam_shift >> (4 * b)) & 0xF for b in range(bm.BEAMS)]

    @property
    def shift_g(self):
        return self.channel_shift & 0x1F

    def code(self, user):
        return bm.code_chips(self.codes[user])


# =============================================================================
# Scenario
# =============================================================================


@dataclass
class Slot:
    """One slot of a scenario.

    commit: COMMIT as sampled at the slot start. timing: class of each
    user's estimates (on time, late, missing, or the cycle from the slot
    start at which the set is offered). estimates: (8 users, 8
    antennas, 16 taps, 2). chips: (2 fields, 352, 8 antennas, 2).
    core_reset: cycle from the slot start at which a core reset hits, or
    None. core_release: cycle from the slot start at which that reset ends,
    or None when it ends after the slot's DF2 has begun. partial: the slot is
    played only until the previous slot's DF2 has left, so none of its
    outputs is expected. retag: beats sent with another user in chest_tuser,
    {(user, position in send order): user sent}. short_field: field (0 or 1)
    whose last beat is not sent, or None. stall: a Stall of one of the
    slot's fields, or None. weight_stall: (fall, rise) of wgt_tready low,
    cycles from the slot start, or None. missing_field: field (0) of which
    no beat is sent, or None.
    """

    config: Config
    estimates: np.ndarray
    chips: np.ndarray
    commit: bool = True
    timing: list = dataclass_field(default_factory=lambda: [ON_TIME] * 8)
    core_reset: int = None
    core_release: int = None
    partial: bool = False
    retag: dict = dataclass_field(default_factory=dict)
    short_field: int = None
    stall: "Stall" = None
    weight_stall: tuple = None
    missing_field: int = None


@dataclass
class Stall:
    """sym_tready low after `taken` symbols of the slot's `field` have been
    taken, until `release`, in cycles from the slot start."""

    field: int
    taken: int
    release: int


@dataclass
class EstimateBeat:
    offer: int
    slot: int
    user: int
    antenna: int
    tap: int
    value: tuple
    last: bool


@dataclass
class FieldRecord:
    slot: int
    field: int
    kind: str
    scale: int
    flagged: bool
    exponent: int
    detected: bool
    out_of_step: bool = False


@dataclass
class Result:
    kinds: list = dataclass_field(default_factory=list)
    weights: list = dataclass_field(default_factory=list)
    symbols: list = dataclass_field(default_factory=list)
    fields: list = dataclass_field(default_factory=list)
    soft: dict = dataclass_field(default_factory=dict)
    beams: dict = dataclass_field(default_factory=dict)
    status: dict = dataclass_field(default_factory=dict)
    late: dict = dataclass_field(default_factory=dict)
    held: dict = dataclass_field(default_factory=dict)
    dropped_weights: dict = dataclass_field(default_factory=dict)
    before_reset: dict = dataclass_field(default_factory=dict)


# =============================================================================
# Port words
# =============================================================================


def _bits(value, width):
    return int(value) & ((1 << width) - 1)


def ant_tdata(chips):
    """160-bit ant_tdata of one chip: antenna a I at [20a+9:20a], Q above."""
    word = 0
    for a in range(bm.ANTENNAS):
        word |= _bits(chips[a][0], 10) << (20 * a)
        word |= _bits(chips[a][1], 10) << (20 * a + 10)
    return word


def ant_tuser(first, field, parity):
    return int(first) | (field << 1) | ((parity & 1) << 2)


def chest_word(beat):
    """{tlast, tuser[10:0], tdata[23:0]} of one estimate beat."""
    parity = beat.slot & 1
    tuser = beat.antenna | (beat.tap << 3) | (beat.user << 7) | (parity << 10)
    tdata = _bits(beat.value[0], 12) | (_bits(beat.value[1], 12) << 12)
    return (int(beat.last) << 35) | (tuser << 24) | tdata


def wgt_word(slot, user, antenna, weight):
    """{slot[7:0], tlast, tuser[5:0], tdata[19:0]} of one weight beat."""
    tdata = _bits(weight[0], 10) | (_bits(weight[1], 10) << 10)
    tuser = antenna | (user << 3)
    last = int(antenna == bm.ANTENNAS - 1)
    return (_bits(slot, 8) << 27) | (last << 26) | (tuser << 20) | tdata


def sym_word(slot, field, symbol, user, flagged, last, value):
    """{slot[7:0], tlast, tuser[9:0], tdata[31:0]} of one soft symbol."""
    tdata = _bits(value[0], 16) | (_bits(value[1], 16) << 16)
    tuser = symbol | (user << 5) | (field << 8) | (int(flagged) << 9)
    return (_bits(slot, 8) << 43) | (int(last) << 42) | (tuser << 32) | tdata


# =============================================================================
# Estimate stream
# =============================================================================


def estimate_order(slot_index, user):
    """Send order of a user's 128 beats, as (antenna, tap), fixed per slot and user."""
    rng = np.random.default_rng(1000 * slot_index + user)
    pairs = [(a, w) for w in range(bm.TAPS) for a in range(bm.ANTENNAS)]
    return [pairs[i] for i in rng.permutation(len(pairs))]


def slot_beats(slots, slot_index):
    """All 8 users' beats of a slot in file order."""
    beats = []
    estimates = slots[slot_index].estimates
    retag = slots[slot_index].retag
    for user in range(bm.USERS):
        order = estimate_order(slot_index, user)
        for position, (a, w) in enumerate(order):
            value = (int(estimates[user, a, w, 0]), int(estimates[user, a, w, 1]))
            sent = retag.get((user, position), user)
            beats.append(EstimateBeat(None, slot_index, sent, a, w, value,
                                      position == USER_BEATS - 1))
    return beats


def offered_queue(slots):
    """Beats in the order the estimate source offers them, with offer cycles.

    Each slot offers its first K users (K of the slot's configuration): on
    time from T_s - 4,000, late from T_s + 28,000, missing never, and a user
    whose timing is a cycle from that cycle of the slot, after the on-time
    users and before the late ones.
    """
    queue = []
    for index, slot in enumerate(slots):
        start = index * SLOT_CYCLES
        beats = slot_beats(slots, index)
        timed = []
        late = []
        for user in range(slot.config.served_users):
            timing = slot.timing[user]
            chosen = beats[user * USER_BEATS:(user + 1) * USER_BEATS]
            if timing == ON_TIME:
                queue += [_offered(beat, start + ON_TIME_OFFER) for beat in chosen]
            elif timing == LATE:
                late += [_offered(beat, start + LATE_OFFER) for beat in chosen]
            elif isinstance(timing, int):
                timed += [_offered(beat, start + timing) for beat in chosen]
        queue += timed + late
    return queue


def _offered(beat, offer):
    beat.offer = offer
    return beat


# =============================================================================
# Abandoned work
# =============================================================================

# Cycle from the slot start at which a held substitution is abandoned: a
# DF1's in its own slot, a DF2's in the next served slot, when that slot's
# DF1 is ready for its matched filter
DF1_SOLVE_DEADLINE = 51994
DF2_SOLVE_DEADLINE = 21424

# Timing of the RTL at 3 lanes, from the testbench runs on the fixed RTL.
# A resumed substitution takes SYMBOL_CYCLES a symbol. The per-user stage
# begins STAGE_LEAD cycles after an abandoned substitution and 3 cycles into
# a slot that follows a synchronization. A user's set is complete SET_LEAD
# cycles after its last beat, and each later user costs its beats plus
# USER_CYCLES + STEP_CYCLES per iteration step. The weights of a user reach
# wgt_tx PUSH_CYCLES + STEP_CYCLES per step after its set is complete, and
# the packet's first beat is presented PACKET_LEAD cycles later.
SYMBOL_CYCLES = 9.63
STAGE_LEAD = 3
STAGE_AFTER_SYNC = 3
SET_LEAD = 3
USER_CYCLES = 752
STEP_CYCLES = 32
PUSH_CYCLES = 300
PACKET_LEAD = 9
ESTIMATE_CUTOFF = 26002
NOMINAL_DF2_END = 12500
TIMING_MARGIN = 60

# First DF1 symbol of a served slot by user count, the end of the window in
# which a core reset loses the whole slot
DF1_FIRST_SYMBOL = {1: 27697, 2: 28530, 3: 29413, 4: 37160, 5: 38581, 6: 40272}

# A set offered inside the slot, while the per-user stage waits for it, is
# complete SET_LEAD cycles after its last beat. It is modelled only from
# TIMED_OFFER_FROM on, when the on-time users are long finished.
TIMED_OFFER_FROM = 24000

# Last symbol of the DF2 that a slot one field out of step detects early,
# by user count (missing_field, 3 users; the workload stimulus at 6 users),
# the start of the window in which a core reset keeps that slot's outputs
OUT_OF_STEP_DF2_END = {3: 35436, 6: 52270}


@dataclass
class HeldField:
    """Outcome of a field whose symbols sym_tready holds back.

    dropped: (symbol, user) pairs dropped and counted, in output order, or
    None when the count depends on how far the substitution gets. end:
    earliest and latest cycle at which the substitution ends, absolute.
    abandoned: the substitution is stopped at its deadline.
    """

    dropped: list
    end: tuple
    abandoned: bool


def symbol_order(users):
    """(symbol, user) of a field in the order the symbols leave."""
    return [(m, k) for m in range(bm.SYMBOLS - 1, -1, -1) for k in range(users)]


def abandoned_symbols(users, presented):
    """Symbols dropped when a field is abandoned with `presented` of them
    taken or on the port."""
    return symbol_order(users)[presented:]


def held_rest(users, taken):
    """Cycles a held substitution needs once sym_tready rises: it stops with
    one row in sym_tx and the next solved."""
    left = max(0, bm.SYMBOLS * users - taken - 2 * users)
    return math.ceil(SYMBOL_CYCLES * left)


def held_field(users, taken, release, deadline, presents=True):
    """Outcome of a field held from `taken` symbols until `release`.

    presents: the field's next beat reaches the port, which holds for the
    first field of a stall only. deadline is None where no served slot
    follows, so the field waits for the release.
    """
    if deadline is None or release < deadline:
        finish = release + held_rest(users, taken)
        if deadline is None or finish <= deadline - TIMING_MARGIN:
            return HeldField([], (finish - TIMING_MARGIN, finish + TIMING_MARGIN), False)
        if finish < deadline + TIMING_MARGIN:
            raise ScenarioError(f"release at {release} ends the substitution next to its deadline")
        return HeldField(None, (deadline, deadline), True)
    return HeldField(abandoned_symbols(users, taken + 1 if presents else 0), (deadline, deadline), True)


def slot_kinds(slots):
    """Class of each slot as its start samples it (interface, section 5)."""
    kinds, synchronize = [], True
    for slot in slots:
        if not slot.commit:
            kinds.append(IDLE)
            synchronize = True
        elif slot.missing_field == 0:
            kinds.append(NOT_STARTED)
        elif synchronize:
            kinds.append(SYNCHRONIZING)
            synchronize = False
        else:
            kinds.append(SERVED)
        if slot.core_reset is not None:
            synchronize = True
    return kinds


def solve_deadline(kinds, index, field):
    """Absolute deadline of the substitution of a served slot's field."""
    if field == 0:
        return index * SLOT_CYCLES + DF1_SOLVE_DEADLINE
    for following in range(index + 1, len(kinds)):
        if kinds[following] == SERVED:
            return following * SLOT_CYCLES + DF2_SOLVE_DEADLINE
    return None


def plan_stalls(slots, kinds):
    """Held fields and delayed per-user stages of every stall.

    The first field keeps the beat it presents. Every later field whose
    deadline passes before the release loses all of its symbols, because
    that beat holds the port. A DF2 held past its nominal end delays the
    per-user stage of the next served slot, given as (earliest, latest)
    cycle from that slot's start.
    """
    held, stages = {}, {}
    fields = [(index, field) for index, kind in enumerate(kinds) if kind == SERVED for field in (0, 1)]
    for index, slot in enumerate(slots):
        stall = slot.stall
        if stall is None:
            continue
        if kinds[index] != SERVED:
            raise ScenarioError(f"slot {index}: a stall of a field that is not detected")
        release = index * SLOT_CYCLES + stall.release
        first = fields.index((index, stall.field))
        for position in range(first, len(fields)):
            held_index, field = fields[position]
            if any(slots[s].core_reset is not None for s in range(held_index, len(slots))
                   if s * SLOT_CYCLES <= release):
                raise ScenarioError(f"slot {held_index}: a stall across a core reset")
            users = slots[held_index].config.served_users
            deadline = solve_deadline(kinds, held_index, field)
            taken = stall.taken if position == first else 0
            outcome = held_field(users, taken, release, deadline, presents=position == first)
            held[(held_index, field)] = outcome
            if field == 1 and deadline is not None:
                following = deadline // SLOT_CYCLES
                start = following * SLOT_CYCLES
                stages[following] = (outcome.end[0] - start + STAGE_LEAD,
                                     max(outcome.end[1] - start, NOMINAL_DF2_END) + STAGE_LEAD)
            if not outcome.abandoned or outcome.dropped is None:
                break
    return held, stages


def weight_packets(pushes, fall, rise):
    """Vectors sent and dropped by wgt_tx with wgt_tready low from fall to rise.

    pushes: cycle at which antenna 0 of each vector reaches wgt_tx. A packet
    takes one beat a cycle while wgt_tready is high, from PACKET_LEAD cycles
    after its push. A vector that arrives before the packet held has left is
    dropped whole.
    """
    sent, dropped = [], []
    free = -math.inf
    for vector, push in enumerate(pushes):
        if abs(push - free) < TIMING_MARGIN:
            raise ScenarioError(f"vector {vector} arrives next to the end of the packet held")
        if push < free:
            dropped.append(vector)
            continue
        sent.append(vector)
        first = push + PACKET_LEAD
        if first + bm.ANTENNAS <= fall or first >= rise:
            free = first + bm.ANTENNAS
        else:
            free = rise + bm.ANTENNAS - max(0, fall - first)
    return sent, dropped


# =============================================================================
# Block model
# =============================================================================


def unit_beams():
    """Weights after a core reset: 256 + 0j on antenna k of beam k."""
    weights = np.zeros((bm.BEAMS, bm.ANTENNAS, 2), dtype=np.int64)
    for beam in range(bm.BEAMS):
        weights[beam, beam, 0] = 256
    return weights


class Block:
    """State of bfjd across slots, as seen from its ports."""

    def __init__(self, slots):
        self.slots = slots
        self.queue = offered_queue(slots)
        self.position = 0
        self.result = Result()
        self.kinds = slot_kinds(slots)
        if NOT_STARTED in self.kinds and any(slot.stall is not None for slot in slots):
            raise ScenarioError("a stall in a scenario with a missing field")
        self.held, self.stages = plan_stalls(slots, self.kinds)
        self.result.held = self.held
        self.reset()

    def reset(self):
        """Core reset: unit beams, S = 1, effective channels cleared, counters clear."""
        self.weights = unit_beams()
        self.channels = [np.zeros((bm.BEAMS, bm.TAPS, 2), dtype=np.int64) for _ in range(bm.USERS)]
        self.fields_written = 0
        self.synchronize = True
        self.first_served = False
        self.out_of_step = False
        self.counters = {name: 0 for name in STATUS_REGISTERS}

    # -------------------------------------------------------------------------
    # Estimates
    # -------------------------------------------------------------------------

    def discard_until(self, cycle):
        """Synchronization: take and discard every beat offered before cycle."""
        while self.position < len(self.queue):
            offer = self.queue[self.position].offer
            if offer >= cycle + 1000:
                return
            if offer >= cycle - 1000:
                raise ScenarioError(f"estimate offered at {offer}, next to the deadline")
            self.position += 1

    def load_users(self, slot_index, users, stage=None):
        """Estimates of the users served in a slot, in user order (2.2).

        stage: earliest and latest start of a per-user stage that a held
        substitution delays, in cycles from the slot start. A user is then
        served when its set is complete by the cutoff, and the beats that
        the block takes before the cutoff leave the queue. Returns the users
        loaded and the cycle from the slot start at which each set is
        complete (empty without a stage).
        """
        start = slot_index * SLOT_CYCLES
        deadline = start + ESTIMATE_DEADLINE
        parity = slot_index & 1
        steps = self.slots[slot_index].config.iteration_count
        loaded = {}
        complete = {}
        taken = 0
        for user in range(users):
            values = {}
            first = self.position
            timed = None
            while True:
                if self.position == len(self.queue):
                    return loaded, complete
                beat = self.queue[self.position]
                if beat.offer >= deadline:
                    return loaded, complete
                if beat.offer > start:
                    if stage is not None or beat.offer < start + TIMED_OFFER_FROM:
                        raise ScenarioError(f"estimate offered at {beat.offer}, inside the loading window")
                    if timed is None:
                        timed = beat.offer - start - (self.position - first)
                self.position += 1
                if (beat.slot & 1) != parity or beat.user != user:
                    continue
                values[(beat.antenna, beat.tap)] = beat.value
                if beat.last:
                    break
            if len(values) != USER_BEATS:
                raise ScenarioError(f"user {user} of slot {slot_index} sends {len(values)} estimates")
            if timed is not None:
                done = timed + (self.position - first) + SET_LEAD
                if done > ESTIMATE_CUTOFF - TIMING_MARGIN:
                    raise ScenarioError(f"user {user} of slot {slot_index} completes at {done}, "
                                        "next to or after the cutoff")
            if stage is not None:
                beats = self.position - first
                period = user * (USER_CYCLES + STEP_CYCLES * steps)
                early = stage[0] + SET_LEAD + taken + beats + period
                late = stage[1] + SET_LEAD + taken + beats + period
                if early >= ESTIMATE_CUTOFF + TIMING_MARGIN:
                    self.position = first + max(0, min(beats, ESTIMATE_CUTOFF - (early + late) // 2 + beats))
                    return loaded, complete
                if late > ESTIMATE_CUTOFF - TIMING_MARGIN:
                    raise ScenarioError(f"user {user} of slot {slot_index} completes next to the cutoff")
                taken += beats
                complete[user] = early
            h = np.zeros((bm.ANTENNAS, bm.TAPS, 2), dtype=np.int64)
            for (a, w), value in values.items():
                h[a, w] = value
            loaded[user] = h
        return loaded, complete

    # -------------------------------------------------------------------------
    # Slot
    # -------------------------------------------------------------------------

    def run(self):
        for index, slot in enumerate(self.slots):
            self.check_short_field(index)
            if not slot.commit:
                kind = IDLE
                self.synchronize = True
                for field in range(2):
                    self.result.fields.append(FieldRecord(index, field, kind, 0, False, 0, False))
            elif self.kinds[index] == NOT_STARTED:
                kind = NOT_STARTED
                self.skip_slot(index, slot)
            elif self.synchronize:
                kind = SYNCHRONIZING
                self.counters["SLOT_COUNT"] += 1
                self.discard_until(index * SLOT_CYCLES + ESTIMATE_DEADLINE)
                self.write_fields(index, slot, kind)
                self.synchronize = False
                self.first_served = True
            else:
                kind = SERVED
                self.counters["SLOT_COUNT"] += 1
                self.serve(index, slot)
                self.first_served = False
            self.result.kinds.append(kind)
            if slot.core_reset is not None:
                if kind == SERVED and self.out_of_step:
                    self.check_reset_out_of_step(slot)
                else:
                    if not ESTIMATE_DEADLINE < slot.core_reset < DF1_FIRST_SYMBOL[slot.config.served_users]:
                        raise ScenarioError("core reset outside the window the model predicts")
                    self.result.symbols = [s for s in self.result.symbols if s[0] != index]
                    for record in self.result.fields:
                        if record.slot == index:
                            record.detected = False
                self.result.before_reset[index] = dict(self.counters)
                self.reset()
                if self.takes_df2_after_reset(slot):
                    self.write_orphan_df2(index, slot)
        assert self.result.kinds == self.kinds, "slot classes differ from their plan"
        self.result.status = dict(self.counters)
        return self.result

    def skip_slot(self, index, slot):
        """A DF1 of which no beat arrives (specification, section 13.3).

        The slot never starts, so it is not counted, pulls no estimates and
        computes no weights. Its DF2 is written and leaves a ready mark that
        no task uses, and every later served slot runs one field out of step
        until a core reset. Only a missing DF1 between two served slots is
        modelled.
        """
        following = self.slots[index + 1] if index + 1 < len(self.slots) else None
        if slot.missing_field != 0:
            raise ScenarioError(f"slot {index}: only a missing DF1 is modelled")
        if index == 0 or self.kinds[index - 1] != SERVED or self.out_of_step:
            raise ScenarioError(f"slot {index}: a missing DF1 that does not follow a served slot")
        if following is None or self.kinds[index + 1] != SERVED:
            raise ScenarioError(f"slot {index}: a missing DF1 not followed by a served slot")
        if slot.core_reset is not None or slot.short_field is not None or slot.weight_stall is not None:
            raise ScenarioError(f"slot {index}: a missing DF1 with another event in the slot")
        self.result.fields.append(FieldRecord(index, 0, NOT_STARTED, 0, False, 0, False))
        self.result.beams[(index, 1)] = bm.combiner(slot.chips[1], self.weights, slot.config.beam_shifts)
        record = FieldRecord(index, 1, NOT_STARTED, bm.df_scale(self.fields_written), False, 0, False)
        self.fields_written += 1
        self.result.fields.append(record)
        self.out_of_step = True

    def check_reset_out_of_step(self, slot):
        """A core reset in a slot one field out of step is modelled once the
        DF2 that the slot detects early has left, and before the next slot."""
        end = OUT_OF_STEP_DF2_END.get(slot.config.served_users)
        if end is None:
            raise ScenarioError("out of step at a user count whose timing was not measured")
        if not end + 1000 <= slot.core_reset < SLOT_CYCLES - 1000:
            raise ScenarioError("core reset outside the window the model predicts")

    def check_short_field(self, index):
        """A field cut short is modelled only where no field is detected.

        A field of 351 beats is written in part and ends at the next first
        beat. Only in a synchronization slot is nothing of it detected. After a
        DF2 cut short the block takes the next slot's first chip whatever
        COMMIT is, so that slot must be committed.
        """
        slot = self.slots[index]
        if slot.short_field is None:
            return
        if not (slot.commit and self.synchronize):
            raise ScenarioError(f"slot {index}: a field cut short outside a synchronization slot")
        if slot.core_reset is not None:
            raise ScenarioError(f"slot {index}: a field cut short and a core reset")
        following = self.slots[index + 1] if index + 1 < len(self.slots) else None
        if slot.short_field == 1 and following is not None and not following.commit:
            raise ScenarioError(f"slot {index + 1}: COMMIT clear after a DF2 cut short")

    def takes_df2_after_reset(self, slot):
        """The DF2 of the reset slot is taken when its first beat comes after
        the weight initialization, and ignored when it comes before."""
        if slot.core_release is None:
            return False
        if not slot.core_reset < slot.core_release:
            raise ScenarioError("core reset ends before it begins")
        ready = slot.core_release + INIT_CYCLES
        first = chip_cycle(DF2_FIRST_CHIP)
        if first - 200 <= ready <= first + 200:
            raise ScenarioError("DF2 begins next to the end of the weight initialization")
        return ready < first

    def write_orphan_df2(self, index, slot):
        """DF2 after a core reset: combined with unit beams and written with
        S = 1, but never detected, because no slot is running."""
        record = next(r for r in self.result.fields if r.slot == index and r.field == 1)
        self.result.beams[(index, 1)] = bm.combiner(slot.chips[1], self.weights,
                                                    slot.config.beam_shifts)
        record.scale = bm.df_scale(self.fields_written)
        record.detected = False
        self.fields_written += 1

    def write_fields(self, index, slot, kind, detect=None):
        """Combine both fields of a slot and take their data-field scales."""
        shifts = slot.config.beam_shifts
        for field in range(2):
            beams = bm.combiner(slot.chips[field], self.weights, shifts)
            scale = bm.df_scale(self.fields_written)
            self.fields_written += 1
            self.result.beams[(index, field)] = beams
            record = FieldRecord(index, field, kind, scale, False, 0, False)
            if detect is not None:
                detect(field, beams, record)
            self.result.fields.append(record)

    def serve(self, index, slot):
        """A served slot: users, weights, effective channels, detection."""
        config = slot.config
        users = config.served_users
        stage = self.stages.get(index)
        if self.out_of_step and slot.weight_stall is not None:
            raise ScenarioError(f"slot {index}: a weight stall in a slot out of step")
        if stage is None and slot.weight_stall is not None:
            if index == 0 or self.kinds[index - 1] != SYNCHRONIZING:
                raise ScenarioError(f"slot {index}: per-user stage start unknown for a weight stall")
            stage = (STAGE_AFTER_SYNC, STAGE_AFTER_SYNC)
        loaded, complete = self.load_users(index, users, stage)
        dropped_vectors = set()
        if slot.weight_stall is not None:
            if stage[0] != stage[1]:
                raise ScenarioError(f"slot {index}: per-user stage start uncertain for a weight stall")
            order = sorted(complete)
            pushes = [complete[user] + PUSH_CYCLES + STEP_CYCLES * config.iteration_count for user in order]
            _, dropped = weight_packets(pushes, *slot.weight_stall)
            dropped_vectors = {order[vector] for vector in dropped}
            self.result.dropped_weights[index] = sorted(dropped_vectors)
            if not slot.partial:
                self.counters["DROPPED_WEIGHTS"] += len(dropped_vectors)
        shifts = config.beam_shifts
        new_weights = {}
        for user in sorted(loaded):
            h = loaded[user]
            r16 = bm.covariance(h)
            new_weights[user] = bm.power_iteration(r16, self.weights[user], config.iteration_count)
            self.channels[user] = bm.effective_channels(h, self.weights, shifts, config.shift_g)
            if not slot.partial and user not in dropped_vectors:
                for antenna in range(bm.ANTENNAS):
                    self.result.weights.append(
                        wgt_word(index, user, antenna, new_weights[user][antenna]))
        late = len(loaded) < users
        if late and not slot.partial:
            self.counters["LATE_ESTIMATES"] += 1
        composites = np.stack([bm.composite(self.channels[user], config.code(user))
                               for user in range(users)])
        blocks = bm.gram(composites)
        factor = bm.cholesky_blocks(blocks)
        flagged = late or self.first_served

        def detect(field, beams, record):
            z, y, x = bm.detect_field(beams, composites, factor)
            record.flagged = flagged
            record.exponent = blocks["E"]
            record.detected = not slot.partial
            if self.out_of_step:
                detect_out_of_step(field, record)
                return
            self.result.soft[(index, field)] = x
            if slot.partial:
                return
            held = self.held.get((index, field))
            dropped = set()
            if held is not None:
                if held.dropped is None:
                    self.counters["DROPPED_SYMBOLS"] = None
                else:
                    dropped = set(held.dropped)
                    if self.counters["DROPPED_SYMBOLS"] is not None:
                        self.counters["DROPPED_SYMBOLS"] += len(dropped)
            for symbol, user in symbol_order(users):
                if (symbol, user) in dropped:
                    continue
                last = symbol == 0 and user == users - 1
                self.result.symbols.append(
                    (index, sym_word(index, field, symbol, user, flagged, last, x[user, symbol])))

        # One field out of step, the DF1's solve is abandoned as it starts,
        # and the DF2's filter starts on the stale ready mark, late, before
        # the DF2 is complete. Its symbols are flagged and their values are
        # not defined, so they are listed as zero.
        def detect_out_of_step(field, record):
            if field == 1:
                record.flagged = True
                record.out_of_step = True
            if slot.partial:
                return
            if field == 0:
                self.counters["DROPPED_SYMBOLS"] += users * bm.SYMBOLS
                return
            self.counters["LATE_FILTER"] += 1
            for symbol, user in symbol_order(users):
                last = symbol == 0 and user == users - 1
                self.result.symbols.append(
                    (index, sym_word(index, field, symbol, user, True, last, (0, 0))))

        self.write_fields(index, slot, SERVED, detect)
        for user, weights in new_weights.items():
            self.weights[user] = weights
        self.result.late[index] = sorted(set(range(users)) - set(loaded))


def run(slots):
    """Expected port outputs of a scenario."""
    result = Block(slots).run()
    result.symbols = [word for _, word in result.symbols]
    return result


# =============================================================================
# Chip synthesis
# =============================================================================


def spread_field(code, symbols):
    """Spread chips of one user's 22 symbols, complex floating point."""
    chips = np.array([1, 1j, -1, -1j])[np.asarray(code)]
    d = bm.to_complex(symbols)
    return (d[:, None] * chips[None, :]).reshape(-1)


def synthesize_field(channels, codes, symbols, active, fraction, noise, rng):
    """Antenna chips of one field, 10-bit, (352, 8, 2).

    channels: the true channels in estimate units, (8 users, 8, 16, 2);
    received chips are 2^-fraction times the spread symbols convolved with
    them, plus white noise of the given deviation per part, rounded half up
    and limited to [-512, 511].
    """
    total = np.zeros((bm.FIELD_CHIPS, bm.ANTENNAS), dtype=complex)
    for user in range(len(channels)):
        if not active[user]:
            continue
        spread = spread_field(codes[user], symbols[user])
        h = bm.to_complex(channels[user])
        for a in range(bm.ANTENNAS):
            total[:, a] += np.convolve(spread, h[a])[:bm.FIELD_CHIPS]
    total = total / 2 ** fraction
    total += noise * (rng.standard_normal(total.shape) + 1j * rng.standard_normal(total.shape))
    parts = np.stack([np.floor(total.real + 0.5), np.floor(total.imag + 0.5)], axis=-1)
    return np.clip(parts, -512, 511).astype(np.int64)


def symbol_scale(config, exponent, fraction):
    """Soft-symbol units per unit transmitted symbol: 2^(7 + E + S_G - A)."""
    return 2.0 ** (7 + exponent + config.shift_g - fraction)
