from dataclasses import dataclass, field

# SIZES
BUNDLES = 4
SLOTS = 16
FRAGMENT_WORDS = 16
PACKET_WORDS = FRAGMENT_WORDS + 1
FLUSH_CYCLES = 32
KEY_BITS = 320
SEED_BITS = 352
SEQ_MODULUS = 1 << 16
FRAGMENT_MODULUS = 1 << 12
DEFAULT_PATTERN = 0xFFFFFFFF

IDLE = 0
STARTUP = 1
PLAYING = 2


# SERIAL ORDER
def seq_later(b, a):
    return 1 <= (b - a) % SEQ_MODULUS <= SEQ_MODULUS // 2 - 1


def fragment_later(b, a):
    return 1 <= (b - a) % FRAGMENT_MODULUS <= FRAGMENT_MODULUS // 2 - 1


def signed16(value):
    value %= SEQ_MODULUS
    return value - SEQ_MODULUS if value >= SEQ_MODULUS // 2 else value


def signed12(value):
    value %= FRAGMENT_MODULUS
    return value - FRAGMENT_MODULUS if value >= FRAGMENT_MODULUS // 2 else value


# FLOW HASHER
def toeplitz_hash(key, seed):
    result = 0
    for bit in range(KEY_BITS):
        if key >> bit & 1:
            result ^= seed >> (bit + 1) & 0xFFFFFFFF
    return result


def flow_label(hash_value):
    label = hash_value & 0xFFFFF
    return label + 16 if label < 16 else label


def ecmp_member(hash_value, mask):
    eligible = [index for index in range(mask.bit_length()) if mask >> index & 1]
    if not eligible:
        return None
    rank = ((hash_value >> 16) * len(eligible)) >> 16
    return eligible[rank]


def flow_result(key, seed, mask):
    """Return (fres_label, fres_member, fres_none) for one key."""
    hash_value = toeplitz_hash(key, seed)
    member = ecmp_member(hash_value, mask)
    return flow_label(hash_value), member or 0, member is None


def seed_from_registers(words):
    seed = 0
    for index, word in enumerate(words):
        seed |= (word & 0xFFFFFFFF) << (32 * index)
    return seed


# HEADER WORD
def header_word(seq, member, far_rx):
    return (seq % SEQ_MODULUS) << 16 | int(bool(far_rx)) << 15 | (member & 0x1F) << 8


def parse_header(word):
    return word >> 16 & 0xFFFF, bool(word >> 15 & 1), word >> 8 & 0x1F


def fragment_packet(seq, member, payload, far_rx=True):
    """One fragment as (data, last) pairs, header first."""
    words = [header_word(seq, member, far_rx)] + list(payload)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


@dataclass
class MemberControl:
    enable: bool = False
    rx_active: bool = False
    tx_active: bool = False
    bundle: int = 0


# STRIPER
class Striper:
    def __init__(self, members=24):
        self.members = members
        self.control = [MemberControl() for _ in range(members)]
        self.pattern = [DEFAULT_PATTERN] * BUNDLES
        self.tx_seq = [0] * BUNDLES
        self.last_member = [members - 1] * BUNDLES
        self.tx_bursts = 0
        self.tx_padded = 0
        self.tx_cut = 0
        self.tx_dropped = 0
        self.packets = []
        self.burst = None
        self.cutting = False

    def next_member(self, bundle):
        for step in range(1, self.members + 1):
            member = (self.last_member[bundle] + step) % self.members
            control = self.control[member]
            if control.enable and control.tx_active and control.bundle == bundle:
                self.last_member[bundle] = member
                return member
        return None

    def take(self, data, bundle, last):
        if self.cutting:
            self.cutting = not last
            return

        if self.burst is None:
            self.burst = {"bundle": bundle, "member": self.next_member(bundle), "words": []}
        words = self.burst["words"]
        words.append(data & 0xFFFFFFFF)

        if last and len(words) < FRAGMENT_WORDS:
            words.extend([self.pattern[self.burst["bundle"]]] * (FRAGMENT_WORDS - len(words)))
            self.end_burst(padded=True, cut=False)
        elif len(words) == FRAGMENT_WORDS:
            self.cutting = not last
            self.end_burst(padded=False, cut=not last)

    def end_burst(self, padded, cut):
        bundle = self.burst["bundle"]
        member = self.burst["member"]
        words = self.burst["words"]
        self.burst = None

        if member is None:
            self.tx_dropped += 1
            return

        control = self.control[member]
        header = header_word(self.tx_seq[bundle], member, control.enable and control.rx_active)
        self.packets.append([header] + words)
        self.tx_seq[bundle] = (self.tx_seq[bundle] + FRAGMENT_WORDS) % SEQ_MODULUS
        self.tx_bursts += 1
        self.tx_padded += padded
        self.tx_cut += cut

    def take_burst(self, bundle, words, last_at=None):
        last_index = len(words) - 1 if last_at is None else last_at
        for index, word in enumerate(words):
            self.take(word, bundle, index == last_index)


# RECEIVE STATE
@dataclass
class Fragment:
    seq: int
    words: list

    @property
    def number(self):
        return self.seq >> 4 & 0xFFF


def earliest(fragments):
    reference = fragments[0].number
    return min(fragments, key=lambda fragment: signed12(fragment.number - reference))


@dataclass
class MemberState:
    control: MemberControl = field(default_factory=MemberControl)
    ring: list = field(default_factory=list)     # committed, in commit order
    started: Fragment = None                     # current fragment once a word of it has played
    reserved: bool = False
    flush: int = 0
    far_rx: bool = False
    headers: int = 0
    committed: int = 0
    late_drops: int = 0
    full_drops: int = 0
    length_drops: int = 0
    delay_last: int = 0
    delay_valid: bool = False
    delay_min: int = None
    delay_max: int = None

    @property
    def slots_in_use(self):
        return len(self.ring) + int(self.reserved)

    @property
    def current(self):
        if self.started is not None:
            return self.started
        return earliest(self.ring) if self.ring else None

    def release(self, fragment):
        self.ring = [stored for stored in self.ring if stored is not fragment]
        if self.started is fragment:
            self.started = None


@dataclass
class BundleState:
    enable: bool = False
    playout_delay: int = 0
    wait_limit: int = 0
    max_lead: int = 0
    pattern: int = DEFAULT_PATTERN
    late_limit: int = 0
    state: int = IDLE
    expected: int = 0
    timer: int = None
    stalled: bool = False
    waiting: bool = False
    wait: int = 0
    late_run: int = 0
    played_count: int = 0
    lost_count: int = 0
    restarts: int = 0
    played: list = field(default_factory=list)


@dataclass
class OpenPacket:
    member: int = None
    store: bool = False
    seq: int = 0
    words: list = field(default_factory=list)


# WRITER AND REALIGNER
class Receiver:
    def __init__(self, members=24):
        self.members = members
        self.member = [MemberState() for _ in range(members)]
        self.bundle = [BundleState() for _ in range(BUNDLES)]
        self.rx_bad_headers = 0
        self.open = None
        self.ready = (1 << BUNDLES) - 1
        self.last_scheduled = BUNDLES - 1
        self.cycles = 0
        self.output = []

    # CONFIGURATION
    def write_member(self, member, enable=None, rx_active=None, tx_active=None, bundle=None):
        control = self.member[member].control
        new = MemberControl(
            control.enable if enable is None else enable,
            control.rx_active if rx_active is None else rx_active,
            control.tx_active if tx_active is None else tx_active,
            control.bundle if bundle is None else bundle,
        )
        changed = (new.enable, new.rx_active, new.bundle) != (control.enable, control.rx_active, control.bundle)
        self.member[member].control = new
        if changed:
            self.flush(member)

    def write_bundle(self, bundle, **settings):
        state = self.bundle[bundle]
        enable = settings.pop("enable", None)
        for name, value in settings.items():
            if not hasattr(state, name):
                raise AttributeError(name)
            setattr(state, name, value)

        if enable is None or enable == state.enable:
            return
        state.enable = enable
        if enable:
            self.enter_startup(bundle)
        else:
            state.state = IDLE
            state.late_run = 0
            self.flush_bundle(bundle)

    def clear_delay(self, member):
        state = self.member[member]
        state.delay_valid = False
        state.delay_min = None
        state.delay_max = None

    # HELPERS
    def active(self, member, bundle):
        state = self.member[member]
        control = state.control
        return control.enable and control.rx_active and control.bundle == bundle and state.flush == 0

    def active_members(self, bundle):
        return [member for member in range(self.members) if self.active(member, bundle)]

    def enter_startup(self, bundle):
        state = self.bundle[bundle]
        state.state = STARTUP if state.enable else IDLE
        state.late_run = 0
        state.timer = None
        state.stalled = False
        state.waiting = False
        state.wait = 0

    def flush(self, member):
        state = self.member[member]
        state.flush = FLUSH_CYCLES
        state.ring.clear()
        state.started = None
        state.reserved = False
        if self.open is not None and self.open.member == member:
            self.open.store = False

    def flush_bundle(self, bundle):
        for member in range(self.members):
            if self.member[member].control.bundle == bundle:
                self.flush(member)

    def restart(self, bundle):
        state = self.bundle[bundle]
        if state.state == PLAYING:
            state.restarts += 1
        self.enter_startup(bundle)
        self.flush_bundle(bundle)

    def offer(self, bundle):
        self.bundle[bundle].stalled = False

    def current_seqs(self, members):
        currents = [self.member[member].current for member in members]
        return [fragment.seq for fragment in currents if fragment is not None]

    # ONE CYCLE
    def cycle(self, word=None):
        if word is not None:
            self.writer(*word)

        for state in self.member:
            if state.flush:
                state.flush -= 1

        for bundle in range(BUNDLES):
            self.startup(bundle)
            self.count_wait(bundle)

        bundle = self.schedule()
        if bundle is not None:
            self.pick(bundle)
        self.cycles += 1

    def send(self, packet, gap=0):
        for word in packet:
            self.cycle(word)
        self.idle(gap)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    # MEMBER WRITER
    def writer(self, data, last):
        if self.open is None:
            self.header(data)
            if last and self.open.store:
                self.length_error()
        elif self.open.store:
            self.open.words.append(data & 0xFFFFFFFF)
            if last and len(self.open.words) == FRAGMENT_WORDS:
                self.commit()
            elif last or len(self.open.words) == FRAGMENT_WORDS:
                self.length_error()

        if last:
            self.open = None

    def header(self, data):
        seq, far_rx, member = parse_header(data)
        self.open = OpenPacket()

        if member >= self.members or not self.member[member].control.enable or self.member[member].flush:
            self.rx_bad_headers += 1
            return

        state = self.member[member]
        bundle_index = state.control.bundle
        bundle = self.bundle[bundle_index]
        playing = bundle.state == PLAYING
        state.headers += 1
        state.far_rx = far_rx

        if playing:
            lead = signed16(seq - bundle.expected)
            state.delay_last = lead
            state.delay_valid = True
            state.delay_min = lead if state.delay_min is None else min(state.delay_min, lead)
            state.delay_max = lead if state.delay_max is None else max(state.delay_max, lead)

        if not state.control.rx_active:
            return

        if playing and fragment_later(bundle.expected >> 4, seq >> 4):
            state.late_drops += 1
            bundle.late_run += 1
            if bundle.late_limit and bundle.late_run >= bundle.late_limit:
                self.restart(bundle_index)
            return

        if state.slots_in_use == SLOTS:
            state.full_drops += 1
            self.restart(bundle_index)
            return

        state.reserved = True
        self.open = OpenPacket(member, True, seq & 0xFFF0)

    def commit(self):
        state = self.member[self.open.member]
        fragment = Fragment(self.open.seq, self.open.words)
        state.reserved = False
        state.ring.append(fragment)
        state.committed += 1
        self.open.store = False

        # A fragment that becomes the current one, on an empty member or in
        # place of an unstarted later one, is offered at once.
        bundle = state.control.bundle
        self.bundle[bundle].late_run = 0
        if state.current is fragment:
            self.offer(bundle)

    def length_error(self):
        state = self.member[self.open.member]
        state.reserved = False
        state.length_drops += 1
        self.open.store = False

    # REALIGNER
    def startup(self, bundle):
        state = self.bundle[bundle]
        if state.state != STARTUP:
            return

        heads = self.current_seqs(self.active_members(bundle))
        if not heads:
            return

        state.timer = 0 if state.timer is None else state.timer + 1
        if state.timer < state.playout_delay:
            return

        reference = heads[0]
        state.expected = min(heads, key=lambda seq: signed16(seq - reference))
        state.state = PLAYING
        state.timer = None
        state.stalled = False
        state.waiting = False
        state.wait = 0

    def count_wait(self, bundle):
        state = self.bundle[bundle]
        if state.state != PLAYING or not state.waiting:
            return
        state.wait += 1
        if state.wait_limit and state.wait >= state.wait_limit:
            state.stalled = False

    def schedule(self):
        for step in range(1, BUNDLES + 1):
            bundle = (self.last_scheduled + step) % BUNDLES
            state = self.bundle[bundle]
            if state.state == PLAYING and not state.stalled and self.ready >> bundle & 1:
                self.last_scheduled = bundle
                return bundle
        return None

    def pick(self, bundle):
        state = self.bundle[bundle]
        members = self.active_members(bundle)
        expected_fragment = state.expected >> 4

        # stale fragments
        discarded = False
        for member in members:
            member_state = self.member[member]
            while member_state.current and fragment_later(expected_fragment, member_state.current.number):
                member_state.release(member_state.current)
                discarded = True

        # match
        for member in members:
            member_state = self.member[member]
            current = member_state.current
            if current and current.number == expected_fragment:
                word = current.words[state.expected & 0xF]
                if state.expected & 0xF == FRAGMENT_WORDS - 1:
                    member_state.release(current)
                else:
                    member_state.started = current
                self.play(bundle, word, False)
                return

        # re-synchronization, ahead of loss
        heads = self.current_seqs(members)
        if state.max_lead and heads and all(
                seq_later(seq, state.expected) and (seq - state.expected) % SEQ_MODULUS > state.max_lead
                for seq in heads):
            state.restarts += 1
            self.enter_startup(bundle)
            return

        # loss
        all_later = bool(members) and len(heads) == len(members)
        waited = state.wait_limit and state.waiting and state.wait >= state.wait_limit
        if all_later or waited:
            self.play(bundle, state.pattern, True)
            return

        state.stalled = not discarded
        state.waiting = True

    def play(self, bundle, word, lost):
        state = self.bundle[bundle]
        state.played.append((word, lost))
        self.output.append((bundle, word, lost))
        state.played_count += 1
        state.lost_count += lost
        state.expected = (state.expected + 1) % SEQ_MODULUS
        state.stalled = False
        state.waiting = False
        state.wait = 0

    # REGISTER VIEWS
    def rx_state(self, bundle):
        state = self.bundle[bundle]
        return state.expected << 16 | state.state

    def member_status(self, member):
        state = self.member[member]
        return state.slots_in_use | int(state.far_rx) << 8 | int(state.flush > 0) << 9

    def counts(self, member):
        state = self.member[member]
        return (state.committed & 0xFFFF) | (state.headers & 0xFFFF) << 16

    def drops(self, member):
        state = self.member[member]
        return (state.late_drops & 0xFF) | (state.full_drops & 0xFF) << 8 | (state.length_drops & 0xFF) << 16

    def delay_last(self, member):
        state = self.member[member]
        return (state.delay_last & 0xFFFF) | int(state.delay_valid) << 16

    def delay_range(self, member):
        state = self.member[member]
        least = state.delay_min if state.delay_valid else 0
        greatest = state.delay_max if state.delay_valid else 0
        return (least & 0xFFFF) | (greatest & 0xFFFF) << 16

    def flush_status(self):
        return sum(1 << member for member, state in enumerate(self.member) if state.flush)
