from dataclasses import dataclass

from pwb_model import (BUNDLES, FRAGMENT_WORDS, PLAYING, SEQ_MODULUS, SLOTS, OpenPacket, Receiver, Striper,
                       fragment_later, header_word, parse_header, signed16)

# SIZES
TICK_CYCLES = 1024
TIMER_MASK = 0xFFF
COUNT_LIMIT = 255
BANKS = 12
REVISION = 1

# HEADER BITS
COPY_BIT = 1 << 14
TAG_BIT = 1 << 13
TAG_MASK = 0x3

# GLOBAL REGISTERS
CAPS = 0x000
TX_COPIES = 0x080
PROT_SERVICE = 0x084
PROT_ROTATION = 0x088
PROT_EVENTS = 0x08C
RESERVED_GLOBAL = range(0x090, 0x100)

# BUNDLE REGISTERS
BUNDLE_BASE = 0x100
BUNDLE_STRIDE = 0x40
PROT_CTRL = 0x2C
LOP_TIME = 0x30
COPY_INTERVAL = 0x34
RESTORE = 0x38
BUNDLE_RESERVED = 0x3C

# MEMBER REGISTERS
MEMBER_BASE = 0x400
MEMBER_STRIDE = 0x20
MEMBER_SLOTS = 24
PROT_STATUS = 0x18
MEMBER_RESERVED = 0x1C


def protection_header(seq, member, far_rx, copy=False, tag=0):
    return header_word(seq, member, far_rx) | (COPY_BIT if copy else 0) | TAG_BIT | tag & TAG_MASK


def protection_packet(seq, member, payload, far_rx=True, copy=False, tag=0):
    """One fragment of a protected bundle as (data, last) pairs, header first."""
    words = [protection_header(seq, member, far_rx, copy, tag)] + list(payload)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


@dataclass
class ProtectionSettings:
    enable: bool = False
    tag: int = 0
    lop_time: int = 0
    copy_interval: int = 16
    least_lead: int = 48            # signed words
    restore_count: int = 4

    @property
    def restore_target(self):
        return self.restore_count or 1


@dataclass
class ServiceState:
    in_service: bool = False
    running: bool = False
    timer: int = 0
    run: int = 0
    copy: bool = False
    standby: bool = False           # as last seen by the realigner


# WRITER, TRACKERS AND REALIGNER
class ProtectionReceiver(Receiver):
    def __init__(self, members=24):
        super().__init__(members)
        self.settings = [ProtectionSettings(tag=bundle) for bundle in range(BUNDLES)]
        self.service = [ServiceState() for _ in range(members)]
        self.prescaler = 0
        self.removals = 0
        self.restorations = 0

    # CONFIGURATION
    def write_protection(self, bundle, enable=None, tag=None, lop_time=None, copy_interval=None,
                         least_lead=None, restore_count=None):
        settings = self.settings[bundle]
        if enable is not None:
            settings.enable = bool(enable)
        if tag is not None:
            settings.tag = tag & TAG_MASK
        if copy_interval is not None:
            settings.copy_interval = copy_interval & 0xFF
        if least_lead is not None:
            settings.least_lead = signed16(least_lead)
        if restore_count is not None:
            settings.restore_count = restore_count & 0xF
        if lop_time is None:
            return

        # A write of LOP_TIME loads the bundle's timers, so that a member that
        # fell silent under an old T still times out under the new one.
        settings.lop_time = lop_time & TIMER_MASK
        for member, state in enumerate(self.member):
            if state.control.enable and state.control.bundle == bundle and not state.flush:
                self.load_timer(member, settings.lop_time)

    # SERVICE STATE
    def protected(self, member):
        return self.settings[self.member[member].control.bundle].enable

    def standby(self, member):
        service = self.service[member]
        return (self.protected(member) and self.member[member].slots_in_use == 0
                and (not service.in_service or service.copy))

    def active(self, member, bundle):
        return super().active(member, bundle) and not self.standby(member)

    def load_timer(self, member, units):
        service = self.service[member]
        service.timer = units
        service.running = units != 0

    def tick(self):
        for member, service in enumerate(self.service):
            if not service.running:
                continue
            if service.timer:
                service.timer -= 1
            elif self.protected(member):
                self.expire(member)

    def expire(self, member):
        service = self.service[member]
        service.running = False
        service.run = 0
        if service.in_service:
            self.remove(member)

    def remove(self, member):
        service = self.service[member]
        service.in_service = False
        service.run = 0
        self.removals += 1

    def restore(self, member):
        service = self.service[member]
        service.in_service = True
        service.run = 0
        self.restorations += 1

    def flush(self, member):
        super().flush(member)
        standby = self.service[member].standby
        self.service[member] = ServiceState(standby=standby)

    def fits(self, bundle, lead):
        max_lead = self.bundle[bundle].max_lead
        least = self.settings[bundle].least_lead
        return 1 <= max_lead <= 0x7FFF and least <= lead <= max_lead

    def above_max_lead(self, bundle, lead):
        max_lead = self.bundle[bundle].max_lead
        return 1 <= max_lead <= 0x7FFF and lead > max_lead

    # ONE CYCLE
    def cycle(self, word=None):
        self.prescaler = (self.prescaler + 1) % TICK_CYCLES
        if self.prescaler == 0:
            self.tick()
        super().cycle(word)
        self.settle()

    def settle(self):
        protected = [settings.enable for settings in self.settings]
        playing = [state.state == PLAYING for state in self.bundle]
        for state, service in zip(self.member, self.service):
            bundle = state.control.bundle
            if not protected[bundle] or not playing[bundle]:
                service.run = 0
            standby = protected[bundle] and state.slots_in_use == 0 and (not service.in_service or service.copy)
            if standby and not service.standby:
                self.offer(bundle)
            service.standby = standby

        # return to start-up
        for bundle, state in enumerate(self.bundle):
            if protected[bundle] and playing[bundle] and not self.active_members(bundle):
                state.restarts += 1
                self.enter_startup(bundle)

    # MEMBER WRITER
    def header(self, data):
        seq, far_rx, member = parse_header(data)
        self.open = OpenPacket()

        # header check
        if member >= self.members or not self.member[member].control.enable or self.member[member].flush:
            self.rx_bad_headers += 1
            return
        state = self.member[member]
        bundle_index = state.control.bundle
        bundle = self.bundle[bundle_index]
        settings = self.settings[bundle_index]
        protected = settings.enable
        if protected and data & TAG_BIT and data & TAG_MASK != settings.tag:
            self.rx_bad_headers += 1
            return

        # measurement
        playing = bundle.state == PLAYING
        state.headers += 1
        state.far_rx = far_rx
        lead = None
        if playing:
            lead = signed16(seq - bundle.expected)
            state.delay_last = lead
            state.delay_valid = True
            state.delay_min = lead if state.delay_min is None else min(state.delay_min, lead)
            state.delay_max = lead if state.delay_max is None else max(state.delay_max, lead)
        late = playing and fragment_later(bundle.expected >> 4, seq >> 4)
        fits = playing and self.fits(bundle_index, lead)
        copy = protected and bool(data & COPY_BIT)

        # service state
        service = self.service[member]
        in_service = service.in_service
        self.load_timer(member, settings.lop_time)
        if not protected or not playing:
            service.in_service = True
            service.run = 0
        elif in_service:
            if copy and (late or self.above_max_lead(bundle_index, lead)):
                self.remove(member)
            elif not copy and late and state.control.rx_active:
                self.remove(member)
        elif fits:
            service.run += 1
            if service.run >= settings.restore_target:
                self.restore(member)
        else:
            service.run = 0
        service.copy = copy

        # payload, handled with the service state before this header
        if copy or not state.control.rx_active:
            return

        if late or (protected and playing and not in_service and not fits):
            state.late_drops += 1
            if not protected:
                bundle.late_run += 1
                if bundle.late_limit and bundle.late_run >= bundle.late_limit:
                    self.restart(bundle_index)
            return

        if state.slots_in_use == SLOTS:
            state.full_drops += 1
            if not protected or in_service:
                self.restart(bundle_index)
            return

        state.reserved = True
        self.open = OpenPacket(member, True, seq & 0xFFF0)

    # REGISTER VIEWS
    def prot_status(self, member):
        service = self.service[member]
        units = service.timer if service.running else 0
        return (int(service.in_service) | int(self.standby(member)) << 1 | int(service.copy) << 2
                | (service.run & 0xF) << 4 | (units & TIMER_MASK) << 8)

    def prot_service(self):
        return sum(1 << member for member, service in enumerate(self.service) if service.in_service)

    def prot_events(self):
        return (self.removals & 0xFFFF) | (self.restorations & 0xFFFF) << 16


# STRIPER
@dataclass
class LatchedCopy:
    bundle: int
    member: int
    seq: int
    tag: int
    words: list


class ProtectionStriper(Striper):
    def __init__(self, members=24, receiver=None):
        super().__init__(members)
        self.receiver = receiver
        if receiver is None:
            self.settings = [ProtectionSettings(tag=bundle) for bundle in range(BUNDLES)]
        else:
            self.settings = receiver.settings
        self.in_service = [False] * members         # inputs when no receiver is attached
        self.far_rx = [False] * members
        self.tx_copies = 0
        self.originals = [0] * BUNDLES
        self.pending = [False] * members
        self.copy_bundle = [None] * members         # bundle in which the member was last a copy member
        self.last_bit15 = [False] * members
        self.latched = []
        self.hold_copies = False                    # copies then wait for send_copy

    # MEMBER STATE
    def serving(self, member):
        if self.receiver is None:
            return self.in_service[member]
        return self.receiver.service[member].in_service

    def reported(self, member):
        if self.receiver is None:
            return self.far_rx[member]
        return self.receiver.member[member].far_rx

    def bit15(self, member):
        control = self.control[member]
        receiving = control.enable and control.rx_active
        if self.settings[control.bundle].enable:
            return receiving and self.serving(member)
        return receiving

    # ROTATION AND COPY MEMBERS
    def base_members(self, bundle):
        return [member for member, control in enumerate(self.control)
                if control.enable and control.tx_active and control.bundle == bundle]

    def rotation(self, bundle):
        """Return (members, fallback) for one bundle."""
        members = self.base_members(bundle)
        if not self.settings[bundle].enable:
            return members, False
        qualified = [member for member in members if self.serving(member) and self.reported(member)]
        if qualified:
            return qualified, False
        return members, True

    def copy_members(self, bundle):
        rotation, fallback = self.rotation(bundle)
        if not self.settings[bundle].enable or fallback:
            return []
        return [member for member in self.base_members(bundle) if member not in rotation]

    def prot_rotation(self):
        return sum(1 << member for bundle in range(BUNDLES) for member in self.rotation(bundle)[0])

    def update(self):
        copy_members = {}
        for bundle in range(BUNDLES):
            if self.settings[bundle].enable:
                copy_members.update((member, bundle) for member in self.copy_members(bundle))

        for member, control in enumerate(self.control):
            bit = self.bit15(member)
            copy_bundle = copy_members.get(member)
            if not self.settings[control.bundle].enable:
                self.pending[member] = False
            elif control.enable and control.tx_active:
                newly_copy = copy_bundle is not None and copy_bundle != self.copy_bundle[member]
                if newly_copy or bit != self.last_bit15[member]:
                    self.pending[member] = True
            self.last_bit15[member] = bit
            self.copy_bundle[member] = copy_bundle

    def next_member(self, bundle):
        self.update()
        rotation = set(self.rotation(bundle)[0])
        for step in range(1, self.members + 1):
            member = (self.last_member[bundle] + step) % self.members
            if member in rotation:
                self.last_member[bundle] = member
                return member
        return None

    # PACKETS
    def header(self, bundle, member, seq, copy=False, tag=None):
        settings = self.settings[bundle]
        if not settings.enable and not copy:
            return header_word(seq, member, self.bit15(member))
        return protection_header(seq, member, self.bit15(member), copy, settings.tag if tag is None else tag)

    def sent_on(self, bundle, member):
        if self.control[member].bundle == bundle:
            self.pending[member] = False

    def take(self, data, bundle, last):
        if self.burst is None and not self.cutting:
            self.send_copies()
        super().take(data, bundle, last)

    def end_burst(self, padded, cut):
        bundle = self.burst["bundle"]
        member = self.burst["member"]
        words = self.burst["words"]
        self.burst = None

        if member is None:
            self.tx_dropped += 1
            return

        # original
        self.update()
        settings = self.settings[bundle]
        seq = self.tx_seq[bundle]
        self.packets.append([self.header(bundle, member, seq)] + words)
        self.sent_on(bundle, member)
        self.tx_seq[bundle] = (seq + FRAGMENT_WORDS) % SEQ_MODULUS
        self.tx_bursts += 1
        self.tx_padded += padded
        self.tx_cut += cut

        # copy point
        fallback = self.rotation(bundle)[1]
        count = min(self.originals[bundle] + 1, COUNT_LIMIT)
        copy_point = settings.enable and settings.copy_interval and not fallback and count >= settings.copy_interval
        self.originals[bundle] = 0 if copy_point else count
        if not settings.enable:
            return

        # latch copies
        targets = set(self.copy_members(bundle)) if copy_point else set()
        targets |= {other for other in self.base_members(bundle) if self.pending[other] and other != member}
        for target in sorted(targets):
            self.latched.append(LatchedCopy(bundle, target, seq, settings.tag, list(words)))
        if not self.hold_copies:
            self.send_copies()

    def send_copy(self):
        """Send the next latched copy, with bit 15 taken as its header starts."""
        copy = self.latched.pop(0)
        self.update()
        packet = [self.header(copy.bundle, copy.member, copy.seq, True, copy.tag)] + copy.words
        self.packets.append(packet)
        self.sent_on(copy.bundle, copy.member)
        self.tx_copies += 1
        return packet

    def send_copies(self):
        while self.latched:
            self.send_copy()


# ONE END OF THE CIRCUITS
class ProtectionEnd:
    def __init__(self, members=24):
        self.members = members
        self.receiver = ProtectionReceiver(members)
        self.striper = ProtectionStriper(members, self.receiver)

    def core_reset(self):
        self.__init__(self.members)

    def write_member(self, member, **fields):
        self.receiver.write_member(member, **fields)
        self.striper.control[member] = self.receiver.member[member].control

    def write_bundle(self, bundle, **settings):
        pattern = settings.get("pattern")
        if pattern is not None:
            self.striper.pattern[bundle] = pattern
        self.receiver.write_bundle(bundle, **settings)

    def write_protection(self, bundle, **settings):
        self.receiver.write_protection(bundle, **settings)

    def cycle(self, word=None):
        self.receiver.cycle(word)
        self.striper.update()

    # REGISTERS
    def read(self, offset):
        offset &= ~3
        if offset == CAPS:
            return self.members | BUNDLES << 8 | BANKS << 16 | REVISION << 24
        if offset == TX_COPIES:
            return self.striper.tx_copies & 0xFFFFFFFF
        if offset == PROT_SERVICE:
            return self.receiver.prot_service()
        if offset == PROT_ROTATION:
            return self.striper.prot_rotation()
        if offset == PROT_EVENTS:
            return self.receiver.prot_events()
        if offset in RESERVED_GLOBAL:
            return 0

        if BUNDLE_BASE <= offset < BUNDLE_BASE + BUNDLES * BUNDLE_STRIDE:
            bundle, register = divmod(offset - BUNDLE_BASE, BUNDLE_STRIDE)
            settings = self.receiver.settings[bundle]
            if register == PROT_CTRL:
                return int(settings.enable) | settings.tag << 4
            if register == LOP_TIME:
                return settings.lop_time
            if register == COPY_INTERVAL:
                return settings.copy_interval
            if register == RESTORE:
                return (settings.least_lead & 0xFFFF) | settings.restore_count << 16
            if register == BUNDLE_RESERVED:
                return 0

        if MEMBER_BASE <= offset < MEMBER_BASE + MEMBER_SLOTS * MEMBER_STRIDE:
            member, register = divmod(offset - MEMBER_BASE, MEMBER_STRIDE)
            if register == PROT_STATUS:
                return self.receiver.prot_status(member) if member < self.members else 0
            if register == MEMBER_RESERVED:
                return 0

        raise KeyError(f"offset 0x{offset:03X} is not modelled here")

    def write(self, offset, value):
        offset &= ~3
        value &= 0xFFFFFFFF
        if BUNDLE_BASE <= offset < BUNDLE_BASE + BUNDLES * BUNDLE_STRIDE:
            bundle, register = divmod(offset - BUNDLE_BASE, BUNDLE_STRIDE)
            if register == PROT_CTRL:
                self.write_protection(bundle, enable=value & 1, tag=value >> 4)
            elif register == LOP_TIME:
                self.write_protection(bundle, lop_time=value)
            elif register == COPY_INTERVAL:
                self.write_protection(bundle, copy_interval=value)
            elif register == RESTORE:
                self.write_protection(bundle, least_lead=value & 0xFFFF, restore_count=value >> 16)
            return

        # Every other mapped register is RO or reserved and ignores the write. The
        # read only rejects an offset that the model does not map.
        self.read(offset)
