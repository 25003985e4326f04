import heapq
import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import pwb_model as pwb  # noqa: E402
import pwb_protection_model as prot  # noqa: E402
import test_model as base  # noqa: E402

SIZE = 12
E = 0x1000

payload = base.payload
words_of = base.words_of
lost_flags = base.lost_flags


def fragments(first, count):
    return [word for index in range(count) for word in payload(first + 16 * index)]


def protected_receiver(members, bundle=0, lop_time=0, protection=True, **settings):
    receiver = prot.ProtectionReceiver(members=SIZE)
    for member in members:
        receiver.write_member(member, enable=True, rx_active=True, bundle=bundle)
    settings.setdefault("max_lead", 1024)
    receiver.write_bundle(bundle, enable=True, **settings)
    receiver.write_protection(bundle, enable=protection, lop_time=lop_time)
    receiver.idle(pwb.FLUSH_CYCLES)
    return receiver


def send(receiver, seq, member, copy=False, far_rx=True, tag=0, gap=0):
    receiver.send(prot.protection_packet(seq, member, payload(seq), far_rx, copy, tag), gap)


def playing_receiver(members, serving=None, lop_time=0, **settings):
    """Bundle 0 playing at expected number E with its output held; each serving member holds one fragment."""
    settings.setdefault("playout_delay", 300)
    receiver = protected_receiver(members, lop_time=lop_time, **settings)
    receiver.ready = 0
    for index, member in enumerate(members if serving is None else serving):
        send(receiver, E + 16 * index, member)
    receiver.idle(settings["playout_delay"])
    assert receiver.bundle[0].state == pwb.PLAYING and receiver.bundle[0].expected == E
    return receiver


def status(receiver, member):
    value = receiver.prot_status(member)
    return {"service": value & 1, "standby": value >> 1 & 1, "copy": value >> 2 & 1,
            "run": value >> 4 & 0xF, "units": value >> 8 & 0xFFF}


def run_until(receiver, condition, limit):
    for _ in range(limit):
        if condition():
            return True
        receiver.cycle()
    return condition()


# TWO ENDS JOINED MEMBER BY MEMBER
class Circuit:
    def __init__(self, members=(0, 1, 2), period=512, word_period=32, copy_interval=2, lop_time=2,
                 wait_limit=16, playout_delay=3000, max_lead=400):
        self.period = period
        self.word_period = word_period
        self.ends = (prot.ProtectionEnd(SIZE), prot.ProtectionEnd(SIZE))
        for end in self.ends:
            for member in members:
                end.write_member(member, enable=True, rx_active=True, tx_active=True, bundle=0)
            end.write_bundle(0, enable=True, playout_delay=playout_delay, wait_limit=wait_limit,
                             max_lead=max_lead)
            end.write_protection(0, enable=True, lop_time=lop_time, copy_interval=copy_interval)
            end.striper.hold_copies = True

        delays = ({0: 100, 1: 300, 2: 200}, {0: 150, 1: 250, 2: 120})
        self.delay = {(side, member): delays[side][member % 3] for side in (0, 1) for member in members}
        self.down = set()
        self.drop_next = set()
        self.phase = (0, period // 3)
        self.cycle = 0

        self.source = ({}, {})
        self.sent = ([], [])
        self.queue = ([], [])
        self.seen = [0, 0]
        self.busy = [0, 0]
        self.arrivals = ([], [])
        self.order = 0
        self.receiving = ([], [])
        self.played = ([], [])
        self.level = [0, 0]
        self.underruns = [0, 0]
        self.longest_gap = [0, 0]
        self.gap = [0, 0]

    # LINKS
    def fail(self, side, member):
        self.down.add((side, member))

    def recover(self, side, member):
        self.down.discard((side, member))

    # ONE CYCLE
    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def step(self):
        for side in (0, 1):
            self.transmit(side)
        for side in (0, 1):
            self.receive(side)
        self.cycle += 1

    def transmit(self, side):
        striper = self.ends[side].striper

        # framer burst
        if self.cycle >= self.phase[side] and (self.cycle - self.phase[side]) % self.period == 0:
            seq = striper.tx_seq[0]
            words = [(side + 1) << 28 | (seq + index) % pwb.SEQ_MODULUS for index in range(pwb.FRAGMENT_WORDS)]
            for index, word in enumerate(words):
                self.source[side][(seq + index) % pwb.SEQ_MODULUS] = word
            striper.take_burst(0, words)

        # ptx
        if self.busy[side]:
            self.busy[side] -= 1
        if not self.busy[side] and not self.queue[side] and len(striper.packets) == self.seen[side] and striper.latched:
            striper.send_copy()
        self.queue[side].extend(striper.packets[self.seen[side]:])
        self.seen[side] = len(striper.packets)
        if self.busy[side] or not self.queue[side]:
            return

        packet = self.queue[side].pop(0)
        self.busy[side] = pwb.PACKET_WORDS
        seq, _, member = pwb.parse_header(packet[0])
        copy = bool(packet[0] & prot.COPY_BIT)
        self.sent[side].append((self.cycle, member, seq, copy, packet[0] >> 15 & 1))
        if (side, member, copy) in self.drop_next:
            self.drop_next.discard((side, member, copy))
            return
        if (side, member) in self.down:
            return
        words = [(word, index == pwb.FRAGMENT_WORDS) for index, word in enumerate(packet)]
        arrival = self.cycle + self.delay[(side, member)]
        heapq.heappush(self.arrivals[1 - side], (arrival, self.order, words))
        self.order += 1

    def receive(self, side):
        end = self.ends[side]
        bundle = end.receiver.bundle[0]

        # prx
        if not self.receiving[side] and self.arrivals[side] and self.arrivals[side][0][0] <= self.cycle:
            self.receiving[side].extend(heapq.heappop(self.arrivals[side])[2])
        word = self.receiving[side].pop(0) if self.receiving[side] else None

        expected = bundle.expected
        count = len(bundle.played)
        end.cycle(word)
        for played_word, lost in bundle.played[count:]:
            self.played[side].append((expected, played_word, lost))
            expected = (expected + 1) % pwb.SEQ_MODULUS

        # framer with five words of skid, drained once a word period
        self.level[side] += len(bundle.played) - count
        ready = end.receiver.ready & 1
        self.gap[side] = 0 if len(bundle.played) > count or not ready else self.gap[side] + 1
        self.longest_gap[side] = max(self.longest_gap[side], self.gap[side])
        if self.cycle % self.word_period == 0:
            if self.level[side]:
                self.level[side] -= 1
            elif self.played[side]:
                self.underruns[side] += 1
        end.receiver.ready = 0b1110 | int(self.level[side] < 5)

    # RESULTS
    def originals(self, side, member, since=0):
        return [(start, seq) for start, sent_member, seq, copy, _ in self.sent[side]
                if sent_member == member and not copy and start >= since]

    def copies(self, side, member, since=0):
        return [(start, bit15) for start, sent_member, _, copy, bit15 in self.sent[side]
                if sent_member == member and copy and start >= since]

    def lost(self, side, since_index=0):
        return {seq for seq, _, lost in self.played[side][since_index:] if lost}

    def check_played(self, test, side):
        played = self.played[side]
        source = self.source[1 - side]
        for index, (seq, word, lost) in enumerate(played):
            if index:
                test.assertEqual(seq, (played[index - 1][0] + 1) % pwb.SEQ_MODULUS)
            if not lost:
                test.assertEqual(word, source[seq], f"word {seq:#06x} at end {side}")

    def in_rotation(self, side, member):
        return bool(self.ends[side].striper.prot_rotation() >> member & 1)

    def serving(self, side, member):
        return bool(self.ends[side].receiver.prot_service() >> member & 1)


def settled_circuit(**settings):
    circuit = Circuit(**settings)
    circuit.run(8000)
    return circuit


# BASE BEHAVIOUR WITH PROTECTION OFF
class ProtectionClasses:
    def setUp(self):
        for name, replacement in (("Receiver", prot.ProtectionReceiver), ("Striper", prot.ProtectionStriper)):
            patcher = mock.patch.object(pwb, name, replacement)
            patcher.start()
            self.addCleanup(patcher.stop)
        super().setUp()


class BaseStriperOnProtectionModel(ProtectionClasses, base.StriperTest):
    pass


class BaseReceiveOnProtectionModel(ProtectionClasses, base.ReceiveTest):
    pass


class BaseReviewCasesOnProtectionModel(ProtectionClasses, base.ReviewCaseTest):
    pass


class ProtectionOffTest(unittest.TestCase):
    def test_classes_patched_for_base_suite(self):
        with mock.patch.object(pwb, "Receiver", prot.ProtectionReceiver):
            receiver = base.receiver_with([0])
        self.assertIsInstance(receiver, prot.ProtectionReceiver)
        self.assertFalse(receiver.settings[0].enable)

    def test_random_traffic_matches_base(self):
        generator = random.Random(11)
        reference = pwb.Receiver(members=SIZE)
        model = prot.ProtectionReceiver(members=SIZE)
        for receiver in (reference, model):
            for member in range(4):
                receiver.write_member(member, enable=True, rx_active=member != 3, bundle=member % 2)
            receiver.write_bundle(0, enable=True, playout_delay=40, wait_limit=30, max_lead=300, late_limit=3)
            receiver.write_bundle(1, enable=True, playout_delay=90)
        model.write_protection(0, lop_time=1, least_lead=0)
        model.write_protection(1, lop_time=2, tag=3)

        # headers carry the copy bit and foreign tags, which the base ignores
        seqs = [0x0100, 0x0800]
        for _ in range(400):
            member = generator.randrange(5)
            bundle = member % 2
            seq = (seqs[bundle] + 16 * generator.choice((-3, -1, 0, 1, 1, 2, 8))) & 0xFFF0
            seqs[bundle] = (seqs[bundle] + 16) & 0xFFF0
            header = prot.protection_header(seq, member, generator.random() < 0.5,
                                            generator.random() < 0.3, generator.randrange(4))
            packet = [(header, False)] + [(word, index == 15) for index, word in enumerate(payload(seq))]
            if generator.random() < 0.05:
                packet = packet[:9]
                packet[-1] = (packet[-1][0], True)
            gap = generator.choice((0, 0, 5, 40, 700))
            ready = generator.randrange(16)
            for receiver in (reference, model):
                receiver.ready = ready
                receiver.send(packet, gap)

        self.assertEqual(model.output, reference.output)
        self.assertGreater(len(reference.output), 1000)
        self.assertEqual(model.rx_bad_headers, reference.rx_bad_headers)
        for member in range(5):
            for view in ("counts", "drops", "delay_last", "delay_range", "member_status"):
                self.assertEqual(getattr(model, view)(member), getattr(reference, view)(member), view)
        for bundle in range(2):
            self.assertEqual(model.rx_state(bundle), reference.rx_state(bundle))
            self.assertEqual(model.bundle[bundle].restarts, reference.bundle[bundle].restarts)
        self.assertEqual(model.prot_events(), 0)

    def test_striper_matches_base(self):
        reference = pwb.Striper(members=SIZE)
        model = prot.ProtectionStriper(members=SIZE)
        for striper in (reference, model):
            for member in (1, 4, 6):
                striper.control[member] = pwb.MemberControl(True, member != 4, True, 2)
        for burst in range(40):
            for striper in (reference, model):
                striper.take_burst(2, payload(16 * burst), last_at=None if burst % 7 else 5)
        self.assertEqual(model.packets, reference.packets)
        self.assertEqual(model.tx_copies, 0)
        self.assertEqual(model.originals[2], 40)

    def test_end_headers_without_protection(self):
        end = prot.ProtectionEnd(SIZE)
        end.write_member(3, enable=True, rx_active=True, tx_active=True, bundle=1)
        end.write_bundle(1, enable=True)
        end.striper.take_burst(1, payload(0))
        self.assertEqual(end.striper.packets[0][0], pwb.header_word(0, 3, True))
        self.assertEqual(end.read(prot.CAPS) >> 24, 1)


# LOSS-OF-PACKETS TIMER
class TimerTest(unittest.TestCase):
    def test_header_loads_timer_and_ticks_count_down(self):
        receiver = protected_receiver([0], lop_time=3, playout_delay=100000)
        receiver.prescaler = 100
        send(receiver, E, 0)
        self.assertEqual(status(receiver, 0)["units"], 3)
        receiver.idle(1024 - 100 - 17)
        self.assertEqual(status(receiver, 0)["units"], 2)
        receiver.idle(2 * 1024)
        self.assertEqual(status(receiver, 0)["units"], 0)
        self.assertEqual(status(receiver, 0)["service"], 1)
        receiver.idle(1024)
        self.assertEqual(status(receiver, 0)["service"], 0)
        self.assertEqual(receiver.removals, 1)

    def test_pr08_header_gap_window(self):
        lop_time = 2
        for phase in (0, 1, 17, 511, 1022, 1023):
            for gap, expires in ((lop_time * 1024, False), ((lop_time + 1) * 1024 + 4, True)):
                with self.subTest(phase=phase, gap=gap):
                    receiver = protected_receiver([0], lop_time=lop_time, playout_delay=100000)
                    receiver.prescaler = phase
                    send(receiver, E, 0, gap=gap - pwb.PACKET_WORDS)
                    send(receiver, E + 16, 0)
                    self.assertEqual(receiver.removals, int(expires))
                    self.assertEqual(status(receiver, 0)["service"], 1)

    def test_zero_time_stops_timer(self):
        receiver = protected_receiver([0], lop_time=0, playout_delay=100000)
        send(receiver, E, 0)
        receiver.idle(5000)
        self.assertEqual(receiver.removals, 0)
        self.assertFalse(receiver.service[0].running)
        receiver.write_protection(0, lop_time=1)
        self.assertTrue(receiver.service[0].running)
        receiver.write_protection(0, lop_time=0)
        self.assertFalse(receiver.service[0].running)

    def test_pr03_write_loads_silent_member(self):
        for old in (0, 420):
            with self.subTest(old=old):
                receiver = protected_receiver([0, 3], lop_time=old, protection=False, playout_delay=100000)
                send(receiver, E, 3)
                receiver.idle(3000)
                receiver.write_protection(0, lop_time=105, enable=True)
                self.assertEqual(status(receiver, 3)["units"], 105)
                self.assertEqual(status(receiver, 0)["units"], 105)
                receiver.idle(105 * 1024)
                self.assertEqual(status(receiver, 3)["service"], 1)
                receiver.idle(1024 + 4)
                self.assertEqual(status(receiver, 3)["service"], 0)
                self.assertEqual(receiver.removals, 1)

    def test_expiry_waits_for_protection(self):
        receiver = protected_receiver([0], lop_time=1, protection=False, playout_delay=100000)
        receiver.prescaler = 0
        send(receiver, E, 0)
        receiver.idle(5000)
        self.assertTrue(receiver.service[0].in_service)
        self.assertTrue(receiver.service[0].running)
        self.assertEqual(receiver.removals, 0)

        receiver.write_protection(0, enable=True)
        self.assertTrue(receiver.service[0].in_service)
        receiver.idle(1024)
        self.assertFalse(receiver.service[0].in_service)
        self.assertFalse(receiver.service[0].running)
        self.assertEqual(receiver.removals, 1)

    def test_expiry_out_of_service_clears_run_only(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], lop_time=1, max_lead=512)
        send(receiver, E + 64, 2, copy=True)
        send(receiver, E + 64, 2, copy=True)
        self.assertEqual(status(receiver, 2)["run"], 2)
        receiver.idle(2100)
        self.assertEqual(status(receiver, 2)["run"], 0)
        self.assertFalse(receiver.service[2].running)
        self.assertEqual(receiver.restorations, 0)


# REMOVAL AND SERVICE STATE
class RemovalTest(unittest.TestCase):
    def test_start_up_header_puts_member_in_service_uncounted(self):
        receiver = protected_receiver([0], playout_delay=1000)
        self.assertEqual(status(receiver, 0)["service"], 0)
        send(receiver, E, 0)
        self.assertEqual(status(receiver, 0)["service"], 1)
        self.assertEqual(receiver.prot_events(), 0)

    def test_late_fragment_removes_member_without_late_run(self):
        receiver = playing_receiver([0, 1], late_limit=1)
        send(receiver, E - 16, 1)
        member = receiver.member[1]
        self.assertEqual(status(receiver, 1)["service"], 0)
        self.assertEqual(member.late_drops, 1)
        self.assertEqual(receiver.prot_events(), 1)
        self.assertEqual(receiver.bundle[0].late_run, 0)
        self.assertEqual(receiver.bundle[0].restarts, 0)
        self.assertEqual(member.slots_in_use, 1)

        send(receiver, E - 32, 1)
        self.assertEqual(member.late_drops, 2)
        self.assertEqual(receiver.prot_events(), 1)
        self.assertEqual(receiver.bundle[0].restarts, 0)

    def test_removed_member_stored_fragments_still_play(self):
        receiver = playing_receiver([0, 1])
        send(receiver, E + 32, 1)
        send(receiver, E - 16, 1)
        self.assertEqual(status(receiver, 1), {"service": 0, "standby": 0, "copy": 0, "run": 0, "units": 0})
        receiver.ready = 1
        receiver.idle(100)
        bundle = receiver.bundle[0]
        self.assertEqual(words_of(bundle.played), payload(E) + payload(E + 16) + payload(E + 32))
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(status(receiver, 1)["standby"], 1)

    def test_out_of_service_fragment_must_fit(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        member = receiver.member[2]
        send(receiver, E + 32, 2)
        self.assertEqual(member.late_drops, 1)
        self.assertEqual(member.slots_in_use, 0)
        send(receiver, E + 64, 2)
        self.assertEqual(member.late_drops, 1)
        self.assertEqual(member.slots_in_use, 1)
        self.assertEqual(status(receiver, 2)["run"], 1)
        send(receiver, E + 0x400, 2)
        self.assertEqual(member.late_drops, 2)
        self.assertEqual(status(receiver, 2)["run"], 0)

    def test_full_ring_out_of_service_restarts_nothing(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=2048)
        receiver.write_protection(0, restore_count=15)
        for index in range(pwb.SLOTS + 1):
            if index == 8:
                send(receiver, E + 32, 2)
            send(receiver, E + 64 + 16 * index, 2)
        self.assertEqual(status(receiver, 2), {"service": 0, "standby": 0, "copy": 0, "run": 9, "units": 0})
        member = receiver.member[2]
        self.assertEqual(member.full_drops, 1)
        self.assertEqual(member.slots_in_use, pwb.SLOTS)
        self.assertEqual(receiver.bundle[0].restarts, 0)
        self.assertEqual(receiver.bundle[0].state, pwb.PLAYING)

    def test_full_ring_in_service_still_restarts(self):
        receiver = playing_receiver([0, 1], max_lead=2048)
        for index in range(pwb.SLOTS):
            send(receiver, E + 32 + 16 * index, 1)
        self.assertEqual(receiver.bundle[0].restarts, 1)
        self.assertEqual(receiver.bundle[0].state, pwb.STARTUP)
        self.assertEqual(receiver.member[1].full_drops, 1)

    def test_inactive_member_not_removed_by_late_fragment(self):
        receiver = playing_receiver([0, 1])
        receiver.write_member(1, rx_active=False, tx_active=True)
        receiver.write_protection(0, restore_count=0)
        receiver.idle(pwb.FLUSH_CYCLES)
        send(receiver, E + 64, 1, copy=True)
        self.assertEqual(status(receiver, 1)["service"], 1)
        send(receiver, E - 16, 1)
        self.assertEqual(status(receiver, 1)["service"], 1)
        self.assertEqual(receiver.removals, 0)
        self.assertEqual(receiver.member[1].late_drops, 0)


# RESTORATION
class RestorationTest(unittest.TestCase):
    def test_run_of_fitting_headers_restores(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        for count in range(1, 4):
            send(receiver, E + 64, 2, copy=True)
            self.assertEqual(status(receiver, 2)["run"], count)
            self.assertEqual(status(receiver, 2)["service"], 0)

        send(receiver, E + 1024, 2, copy=True)
        self.assertEqual(status(receiver, 2)["run"], 0)
        for _ in range(3):
            send(receiver, E + 64, 2, copy=True)
        self.assertEqual(status(receiver, 2)["service"], 0)
        send(receiver, E + 80, 2)
        self.assertEqual(status(receiver, 2)["service"], 1)
        self.assertEqual(receiver.prot_events(), 1 << 16)
        self.assertEqual(receiver.member[2].slots_in_use, 1)

    def test_restore_count_zero_counts_as_one(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        receiver.write_protection(0, restore_count=0)
        send(receiver, E + 64, 2, copy=True)
        self.assertEqual(status(receiver, 2)["service"], 1)
        self.assertEqual(receiver.restorations, 1)

    def test_lower_count_completes_run_at_next_fitting_header(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        for _ in range(3):
            send(receiver, E + 64, 2, copy=True)
        receiver.write_protection(0, restore_count=2)
        self.assertEqual(status(receiver, 2)["service"], 0)
        send(receiver, E + 64, 2, copy=True)
        self.assertEqual(status(receiver, 2)["service"], 1)

    def test_pr09_fit_bounds(self):
        for max_lead, least, lead, fits in ((257, 48, 256, True), (255, 48, 256, False),
                                            (0, 48, 30000, False), (0x8000, 48, 256, False),
                                            (512, 48, 48, True), (512, 49, 48, False),
                                            (512, -64, 0, True), (512, -64, -80, False)):
            with self.subTest(max_lead=max_lead, least=least, lead=lead):
                receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=max_lead)
                receiver.write_protection(0, least_lead=least & 0xFFFF, restore_count=1)
                send(receiver, (E + lead) & 0xFFF0, 2, copy=True)
                self.assertEqual(receiver.member[2].delay_last, lead)
                self.assertEqual(status(receiver, 2)["service"], int(fits))

    def test_run_zero_outside_playing_and_kept_by_delay_clear(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        send(receiver, E + 64, 2, copy=True)
        send(receiver, E + 64, 2, copy=True)
        receiver.clear_delay(2)
        self.assertEqual(status(receiver, 2)["run"], 2)
        receiver.write_protection(0, enable=False)
        receiver.cycle()
        self.assertEqual(status(receiver, 2)["run"], 0)

    def test_restored_member_plays_without_loss(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1], max_lead=512)
        for _ in range(3):
            send(receiver, E + 64, 2, copy=True)
        send(receiver, E + 48, 2)
        self.assertEqual(status(receiver, 2)["service"], 1)
        send(receiver, E + 32, 0)
        send(receiver, E + 64, 2)
        receiver.ready = 1
        receiver.idle(200)
        bundle = receiver.bundle[0]
        self.assertEqual(words_of(bundle.played), fragments(E, 5))
        self.assertEqual(bundle.lost_count, 0)


# COPIES AND TAGS AT THE RECEIVER
class CopyReceiveTest(unittest.TestCase):
    def test_copy_measured_and_discarded(self):
        receiver = playing_receiver([0, 1], lop_time=7)
        receiver.prescaler = 0
        member = receiver.member[1]
        headers = member.headers
        send(receiver, E + 64, 1, copy=True, far_rx=False)
        self.assertEqual(member.headers, headers + 1)
        self.assertEqual(member.committed, 1)
        self.assertEqual(member.slots_in_use, 1)
        self.assertFalse(member.far_rx)
        self.assertEqual(member.delay_last, 64)
        self.assertEqual(receiver.drops(1), 0)
        self.assertEqual(status(receiver, 1), {"service": 1, "standby": 0, "copy": 1, "run": 0, "units": 7})

        receiver.ready = 1
        receiver.idle(100)
        self.assertEqual(status(receiver, 1)["standby"], 1)
        self.assertEqual(words_of(receiver.bundle[0].played), payload(E) + payload(E + 16))

    def test_pr01_late_or_leading_copy_removes_member(self):
        for seq, removed in ((E - 16, True), (E + 0x200, True), (E + 16, False), (E, False)):
            with self.subTest(seq=seq):
                receiver = playing_receiver([0, 1], max_lead=0x1F0)
                send(receiver, seq, 1, copy=True)
                self.assertEqual(status(receiver, 1)["service"], int(not removed))
                self.assertEqual(receiver.removals, int(removed))
                self.assertEqual(receiver.drops(1), 0)

    def test_original_clears_copy_bit(self):
        receiver = playing_receiver([0, 1])
        send(receiver, E + 64, 1, copy=True)
        self.assertEqual(status(receiver, 1)["copy"], 1)
        send(receiver, E + 80, 1)
        self.assertEqual(status(receiver, 1)["copy"], 0)

    def test_copy_and_original_at_one_receiver(self):
        for protection, stored in ((True, 1), (False, 2)):
            with self.subTest(protection=protection):
                receiver = protected_receiver([0, 1], protection=protection, playout_delay=100)
                receiver.ready = 0
                send(receiver, E, 1)
                send(receiver, E, 0, copy=True)
                self.assertEqual(receiver.member[0].committed + receiver.member[1].committed, stored)
                receiver.ready = 1
                receiver.idle(200)
                self.assertEqual(words_of(receiver.bundle[0].played), payload(E))
                self.assertEqual(receiver.bundle[0].lost_count, 0)

    def test_pr07_tag_mismatch_refused(self):
        receiver = playing_receiver([0, 1], lop_time=9)
        receiver.idle(1024)
        before = receiver.prot_status(1), receiver.member[1].far_rx, receiver.counts(1)
        send(receiver, E + 32, 1, far_rx=False, tag=2)
        self.assertEqual(receiver.rx_bad_headers, 1)
        self.assertEqual((receiver.prot_status(1), receiver.member[1].far_rx, receiver.counts(1)), before)

        untagged = [(pwb.header_word(E + 32, 1, False) | prot.COPY_BIT | 2, False)]
        untagged += [(word, index == 15) for index, word in enumerate(payload(E + 32))]
        receiver.send(untagged)
        self.assertEqual(receiver.rx_bad_headers, 1)
        self.assertEqual(status(receiver, 1)["copy"], 1)

        receiver.write_protection(0, enable=False)
        send(receiver, E + 48, 1, tag=2)
        self.assertEqual(receiver.rx_bad_headers, 1)

    def test_pr07_moved_member_plays_nothing_of_old_bundle(self):
        receiver = prot.ProtectionReceiver(members=SIZE)
        for member, bundle in ((0, 0), (1, 0), (2, 1)):
            receiver.write_member(member, enable=True, rx_active=True, bundle=bundle)
        for bundle in (0, 1):
            receiver.write_bundle(bundle, enable=True, playout_delay=100, max_lead=1024)
            receiver.write_protection(bundle, enable=True)
        receiver.idle(pwb.FLUSH_CYCLES)
        receiver.ready = 0
        send(receiver, 0x2000, 0, tag=0)
        send(receiver, 0x2010, 1, tag=0)
        send(receiver, 0x0500, 2, tag=1)
        receiver.idle(120)

        receiver.write_member(1, bundle=1)
        receiver.idle(pwb.FLUSH_CYCLES)
        for index in range(4):
            send(receiver, 0x2020 + 16 * index, 1, tag=0)
            send(receiver, 0x0510 + 16 * index, 2, tag=1)
        self.assertEqual(receiver.rx_bad_headers, 4)
        self.assertEqual(status(receiver, 1)["service"], 0)
        receiver.ready = 0b11
        receiver.idle(400)
        self.assertEqual(words_of(receiver.bundle[1].played),
                         fragments(0x0500, 5))


# STANDBY AND THE REALIGNER
class StandbyTest(unittest.TestCase):
    def test_standby_member_not_waited_for(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1])
        receiver.ready = 1
        receiver.idle(100)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.played_count, 32)
        send(receiver, E + 48, 0)
        receiver.idle(100)
        self.assertTrue(bundle.stalled)
        self.assertEqual(bundle.lost_count, 0)

        send(receiver, E - 16, 1)
        self.assertEqual(status(receiver, 1)["standby"], 1)
        receiver.idle(50)
        self.assertEqual(lost_flags(bundle.played[32:]), [True] * 16 + [False] * 16)

    def test_expiry_clears_stall(self):
        receiver = playing_receiver([0, 1], lop_time=1, wait_limit=0)
        receiver.ready = 1
        receiver.idle(40)
        send(receiver, E + 48, 0)
        bundle = receiver.bundle[0]
        self.assertTrue(run_until(receiver, lambda: bundle.stalled, 100))
        self.assertTrue(run_until(receiver, lambda: bundle.lost_count, 3000))
        self.assertFalse(receiver.service[1].in_service)
        self.assertEqual(status(receiver, 1)["standby"], 1)
        receiver.idle(40)
        self.assertEqual(bundle.lost_count, 16)

    def test_no_active_member_returns_to_start_up_without_flush(self):
        receiver = playing_receiver([0, 1], lop_time=1)
        receiver.ready = 1
        bundle = receiver.bundle[0]
        self.assertTrue(run_until(receiver, lambda: bundle.state == pwb.STARTUP, 3000))
        self.assertEqual(bundle.restarts, 1)
        self.assertEqual(receiver.removals, 2)
        self.assertEqual(receiver.flush_status(), 0)
        self.assertEqual(bundle.played_count, 32)

        send(receiver, 0x7000, 1)
        self.assertEqual(status(receiver, 1)["service"], 1)
        self.assertEqual(receiver.prot_events(), 2)
        receiver.idle(400)
        self.assertEqual(words_of(bundle.played[32:]), payload(0x7000))

    def test_no_standby_without_protection(self):
        receiver = playing_receiver([0, 1, 2], serving=[0, 1])
        receiver.write_protection(0, enable=False)
        self.assertEqual(status(receiver, 2)["standby"], 0)
        receiver.ready = 1
        receiver.idle(200)
        self.assertEqual(receiver.bundle[0].played_count, 32)
        self.assertTrue(receiver.bundle[0].stalled)
        self.assertEqual(receiver.bundle[0].state, pwb.PLAYING)


# STRIPER
def protected_striper(members=(2, 5, 9), bundle=1, serving=(2, 5, 9), reported=(2, 5, 9), copy_interval=4):
    """Striper of a protected bundle whose notifications for the given state have already gone out."""
    striper = prot.ProtectionStriper(members=SIZE)
    for member in members:
        striper.control[member] = pwb.MemberControl(True, True, True, bundle)
    for member in serving:
        striper.in_service[member] = True
    for member in reported:
        striper.far_rx[member] = True
    striper.settings[bundle].enable = True
    striper.settings[bundle].copy_interval = copy_interval
    striper.update()
    striper.pending = [False] * SIZE
    return striper


def headers(striper):
    result = []
    for packet in striper.packets:
        seq, bit15, member = pwb.parse_header(packet[0])
        result.append((member, seq, int(bit15), packet[0] >> 14 & 1))
    return result


class StriperProtectionTest(unittest.TestCase):
    def test_rotation_needs_service_and_far_rx(self):
        striper = protected_striper(serving=(2, 5, 9), reported=(2, 9), copy_interval=0)
        for burst in range(4):
            striper.take_burst(1, payload(16 * burst))
        originals = [member for member, _, _, copy in headers(striper) if not copy]
        self.assertEqual(originals, [2, 9, 2, 9])
        self.assertEqual(striper.prot_rotation(), 1 << 2 | 1 << 9)

        striper.in_service[2] = False
        striper.take_burst(1, payload(64))
        self.assertEqual(headers(striper)[4:], [(9, 64, 1, 0), (2, 64, 0, 1)])

    def test_fallback_when_no_member_qualifies(self):
        striper = protected_striper(serving=(), reported=(2, 5, 9))
        for burst in range(6):
            striper.take_burst(1, payload(16 * burst))
        self.assertEqual([member for member, _, _, _ in headers(striper)], [2, 5, 9, 2, 5, 9])
        self.assertEqual(striper.tx_copies, 0)
        self.assertEqual(striper.originals[1], 6)
        self.assertEqual(striper.prot_rotation(), 1 << 2 | 1 << 5 | 1 << 9)

    def test_header_fields(self):
        striper = protected_striper(serving=(2, 9), reported=(2, 9), copy_interval=1)
        striper.settings[1].tag = 2
        striper.take_burst(1, payload(0))
        original, notification = striper.packets
        self.assertEqual(original[0], 0x0000A000 | 2 << 8 | 2)
        self.assertEqual(notification[0], 0x00006000 | 5 << 8 | 2)
        self.assertEqual(original[1:], payload(0))
        self.assertEqual(notification[1:], payload(0))

    def test_periodic_copies_follow_original(self):
        striper = protected_striper(members=(2, 5, 7, 9), serving=(2, 5, 9), reported=(2, 5, 9))
        for burst in range(8):
            striper.take_burst(1, payload(16 * burst))
        result = headers(striper)
        self.assertEqual(len(result), 10)
        self.assertEqual(result[3], (2, 48, 1, 0))
        self.assertEqual(result[4], (7, 48, 0, 1))
        self.assertEqual(result[9], (7, 112, 0, 1))
        self.assertEqual(striper.packets[4][1:], striper.packets[3][1:])
        self.assertEqual((striper.tx_bursts, striper.tx_copies, striper.tx_seq[1]), (8, 2, 128))

    def test_copies_in_rising_member_index(self):
        striper = protected_striper(members=(2, 3, 5, 7, 9), serving=(2, 3, 5, 7, 9), reported=(5,),
                                    copy_interval=1)
        striper.take_burst(1, payload(0))
        self.assertEqual([(member, copy) for member, _, _, copy in headers(striper)],
                         [(5, 0), (2, 1), (3, 1), (7, 1), (9, 1)])

    def test_notifications(self):
        striper = protected_striper(copy_interval=0)
        for burst in range(3):
            striper.take_burst(1, payload(16 * burst))
        self.assertEqual(striper.tx_copies, 0)

        striper.in_service[5] = False
        striper.take_burst(1, payload(48))
        self.assertEqual(headers(striper)[3:], [(2, 48, 1, 0), (5, 48, 0, 1)])
        striper.take_burst(1, payload(64))
        striper.take_burst(1, payload(80))
        self.assertEqual(headers(striper)[5:], [(9, 64, 1, 0), (2, 80, 1, 0)])

        # fallback
        striper.far_rx[2] = False
        striper.far_rx[9] = False
        striper.take_burst(1, payload(96))
        self.assertEqual(headers(striper)[7:], [(5, 96, 0, 0)])
        striper.in_service[2] = False
        striper.take_burst(1, payload(112))
        self.assertEqual(headers(striper)[8:], [(9, 112, 1, 0), (2, 112, 0, 1)])

    def test_pr12_count_restarts_without_copy_members(self):
        striper = protected_striper(copy_interval=16)
        for burst in range(40):
            striper.take_burst(1, payload(16 * burst))
        self.assertEqual(striper.tx_copies, 0)
        self.assertEqual(striper.originals[1], 8)

        striper.far_rx[5] = False
        for burst in range(40, 48):
            striper.take_burst(1, payload(16 * burst))
        self.assertEqual(striper.tx_copies, 2)
        copies = [(member, seq) for member, seq, _, copy in headers(striper) if copy]
        self.assertEqual(copies[1], (5, 47 * 16))

    def test_pr05_copy_takes_bit15_at_own_header(self):
        striper = protected_striper(members=(2, 5, 7, 9), serving=(2, 5, 7, 9), reported=(2, 5), copy_interval=1)
        striper.hold_copies = True
        striper.take_burst(1, payload(0))
        self.assertEqual([copy.member for copy in striper.latched], [7, 9])

        striper.in_service[9] = False
        striper.send_copy()
        self.assertEqual(headers(striper)[-1], (7, 0, 1, 1))
        striper.send_copy()
        self.assertEqual(headers(striper)[-1], (9, 0, 0, 1))
        self.assertFalse(striper.pending[9])

    def test_pr11_latched_copy_sent_after_tx_active_cleared(self):
        striper = protected_striper(members=(2, 5, 7), serving=(2, 5, 7), reported=(2, 5), copy_interval=1)
        striper.hold_copies = True
        striper.take_burst(1, payload(0))
        striper.control[7] = pwb.MemberControl(True, True, False, 1)
        striper.control[5] = pwb.MemberControl(True, True, False, 1)
        striper.send_copies()
        self.assertEqual(headers(striper), [(2, 0, 1, 0), (7, 0, 1, 1)])
        striper.take_burst(1, payload(16))
        self.assertEqual(headers(striper)[2:], [(2, 16, 1, 0)])

    def test_k_zero_and_count_saturates(self):
        striper = protected_striper(copy_interval=0)
        striper.far_rx[9] = False
        for burst in range(300):
            striper.take_burst(1, payload(16 * burst))
        self.assertEqual(striper.originals[1], 255)
        self.assertEqual(striper.tx_copies, 1)

        striper.settings[1].copy_interval = 200
        striper.take_burst(1, payload(0))
        self.assertEqual(striper.tx_copies, 2)
        self.assertEqual(striper.originals[1], 0)

    def test_protection_on_notifies_copy_members(self):
        striper = protected_striper(reported=(2,), copy_interval=0)
        striper.settings[1].enable = False
        striper.take_burst(1, payload(0))
        self.assertEqual(striper.tx_copies, 0)
        striper.settings[1].enable = True
        striper.take_burst(1, payload(16))
        self.assertEqual([(member, copy) for member, _, _, copy in headers(striper)[1:]], [(2, 0), (5, 1), (9, 1)])
        striper.take_burst(1, payload(32))
        self.assertEqual(striper.tx_copies, 2)

    def test_pr07_moved_member_is_notified_copy_member(self):
        striper = protected_striper(copy_interval=0)
        striper.control[3] = pwb.MemberControl(True, True, True, 0)
        striper.in_service[3] = True
        striper.far_rx[3] = True
        striper.settings[0].enable = True
        striper.take_burst(1, payload(0))
        striper.take_burst(0, payload(0))

        striper.control[5] = pwb.MemberControl(True, True, True, 0)
        striper.in_service[5] = False
        striper.take_burst(0, payload(16))
        self.assertEqual(headers(striper)[-2:], [(3, 16, 1, 0), (5, 16, 0, 1)])
        self.assertEqual(striper.packets[-1][0] & prot.TAG_MASK, 0)


# REGISTERS
class RegisterTest(unittest.TestCase):
    def test_reset_values_and_access(self):
        end = prot.ProtectionEnd(17)
        self.assertEqual(end.read(prot.CAPS), 17 | 4 << 8 | 12 << 16 | 1 << 24)
        for offset in (prot.TX_COPIES, prot.PROT_SERVICE, prot.PROT_ROTATION, prot.PROT_EVENTS, 0x090, 0x0FC):
            self.assertEqual(end.read(offset), 0)
        for bundle in range(pwb.BUNDLES):
            base_offset = prot.BUNDLE_BASE + prot.BUNDLE_STRIDE * bundle
            self.assertEqual(end.read(base_offset + prot.PROT_CTRL), bundle << 4)
            self.assertEqual(end.read(base_offset + prot.LOP_TIME), 0)
            self.assertEqual(end.read(base_offset + prot.COPY_INTERVAL), 16)
            self.assertEqual(end.read(base_offset + prot.RESTORE), 0x00040030)
            self.assertEqual(end.read(base_offset + prot.BUNDLE_RESERVED), 0)
        for member in range(24):
            self.assertEqual(end.read(prot.MEMBER_BASE + prot.MEMBER_STRIDE * member + prot.PROT_STATUS), 0)

    def test_read_write_fields(self):
        end = prot.ProtectionEnd(17)
        bundle_offset = prot.BUNDLE_BASE + 2 * prot.BUNDLE_STRIDE
        for register, written, read in ((prot.PROT_CTRL, 0xFFFFFFFF, 0x31), (prot.LOP_TIME, 0xFFFFFFFF, 0xFFF),
                                        (prot.COPY_INTERVAL, 0x1FF, 0xFF), (prot.RESTORE, 0xFFFFFFFF, 0xFFFFF),
                                        (prot.RESTORE, 0x0007FFC0, 0x0007FFC0), (prot.BUNDLE_RESERVED, 5, 0)):
            end.write(bundle_offset + register + 2, written)
            self.assertEqual(end.read(bundle_offset + register), read)
        self.assertEqual(end.receiver.settings[2].least_lead, -64)
        self.assertEqual(end.receiver.settings[2].restore_count, 7)
        self.assertTrue(end.receiver.settings[2].enable)
        self.assertEqual(end.read(prot.BUNDLE_BASE + prot.PROT_CTRL), 0)

        beyond_members = prot.MEMBER_BASE + 20 * prot.MEMBER_STRIDE + prot.PROT_STATUS
        for offset in (prot.TX_COPIES, prot.PROT_SERVICE, prot.PROT_EVENTS, 0x0A0, prot.MEMBER_BASE + prot.PROT_STATUS,
                       beyond_members):
            end.write(offset, 0xFFFFFFFF)
            self.assertEqual(end.read(offset), 0)
        with self.assertRaises(KeyError):
            end.read(0x004)

    def test_status_views(self):
        circuit = settled_circuit()
        for side in (0, 1):
            end = circuit.ends[side]
            self.assertEqual(end.read(prot.PROT_SERVICE), 0b111)
            self.assertEqual(end.read(prot.PROT_ROTATION), 0b111)
            self.assertEqual(end.read(prot.TX_COPIES), end.striper.tx_copies)
            self.assertGreater(end.striper.tx_copies, 0)
            for member in (0, 1, 2):
                value = end.read(prot.MEMBER_BASE + prot.MEMBER_STRIDE * member + prot.PROT_STATUS)
                self.assertEqual(value & 1, 1)
                self.assertLessEqual(value >> 8, 2)


# RESETS
class ResetTest(unittest.TestCase):
    def test_core_reset_returns_reset_state(self):
        circuit = settled_circuit()
        end = circuit.ends[0]
        end.striper.take_burst(0, payload(0))
        end.receiver.member[1].far_rx = False
        end.striper.take_burst(0, payload(16))
        self.assertTrue(end.striper.latched)
        end.write(prot.BUNDLE_BASE + prot.RESTORE, 0x00020010)

        end.core_reset()
        self.assertEqual(end.striper.latched, [])
        self.assertEqual(end.read(prot.TX_COPIES), 0)
        self.assertEqual(end.read(prot.PROT_EVENTS), 0)
        self.assertEqual(end.read(prot.PROT_SERVICE), 0)
        self.assertEqual(end.read(prot.BUNDLE_BASE + prot.PROT_CTRL), 0)
        self.assertEqual(end.read(prot.BUNDLE_BASE + prot.RESTORE), 0x00040030)
        self.assertEqual(end.striper.originals, [0] * pwb.BUNDLES)
        self.assertFalse(any(end.striper.pending))
        self.assertFalse(any(state.far_rx for state in end.receiver.member))
        for member in range(SIZE):
            self.assertEqual(end.receiver.prot_status(member), 0)

    def far_reset_receiver(self, expected, max_lead=256, wait_limit=0):
        receiver = protected_receiver([0, 1, 2], lop_time=4, playout_delay=100, max_lead=max_lead,
                                      wait_limit=wait_limit)
        receiver.ready = 0
        for index in range(3):
            send(receiver, expected + 16 * index, index)
        receiver.idle(100)
        self.assertEqual(receiver.bundle[0].expected, expected)
        return receiver

    def test_pr06_new_fragments_behind(self):
        receiver = self.far_reset_receiver(0x4000)
        for index in range(6):
            send(receiver, 16 * index, index % 3)
        self.assertEqual(receiver.removals, 3)
        self.assertEqual(sum(state.late_drops for state in receiver.member[:3]), 6)
        receiver.ready = 1
        bundle = receiver.bundle[0]
        self.assertTrue(run_until(receiver, lambda: bundle.state == pwb.STARTUP, 200))
        self.assertEqual(words_of(bundle.played), fragments(0x4000, 3))
        self.assertEqual(bundle.restarts, 1)

        for index in range(6, 9):
            send(receiver, 16 * index, index % 3)
        receiver.idle(300)
        self.assertEqual(words_of(bundle.played[48:]), fragments(96, 3))
        self.assertEqual(bundle.lost_count, 0)

    def test_pr06_new_fragments_far_ahead(self):
        receiver = self.far_reset_receiver(0xF000)
        for index in range(3):
            send(receiver, 16 * index, index)
        receiver.ready = 1
        receiver.idle(400)
        bundle = receiver.bundle[0]
        old = fragments(0xF000, 3)
        new = fragments(0, 3)
        self.assertEqual(words_of(bundle.played), old + new)
        self.assertEqual(bundle.restarts, 1)
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(receiver.removals, 0)

    def test_pr06_new_fragments_near_ahead(self):
        receiver = self.far_reset_receiver(0xFF80)
        for index in range(3):
            send(receiver, 16 * index, index)
        receiver.ready = 1
        receiver.idle(600)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.restarts, 0)
        self.assertEqual(bundle.lost_count, 0x10000 - 0xFFB0)
        self.assertEqual(words_of(bundle.played[-48:]), fragments(0, 3))

    def test_pr06_new_fragments_half_way_round(self):
        receiver = self.far_reset_receiver(0x8000, wait_limit=20)
        receiver.ready = 1
        bundle = receiver.bundle[0]
        self.assertTrue(run_until(receiver, lambda: bundle.played_count == 48, 100))
        receiver.ready = 0
        self.assertEqual(bundle.expected, 0x8030)
        send(receiver, 0x0030, 0)
        self.assertEqual(receiver.member[0].late_drops, 0)
        receiver.ready = 1
        self.assertTrue(run_until(receiver, lambda: bundle.state == pwb.STARTUP, 600))
        self.assertEqual(bundle.restarts, 1)
        lost = bundle.lost_count
        self.assertLessEqual(lost, 16)
        self.assertEqual(lost_flags(bundle.played[48:]), [True] * lost)

        # the far end's next fragments follow in start-up
        send(receiver, 0x0040, 1)
        send(receiver, 0x0050, 2)
        receiver.idle(200)
        self.assertEqual(words_of(bundle.played[48 + lost:][:48]),
                         fragments(0x30, 3))

    def test_pr06_far_end_silent_for_timer(self):
        end = prot.ProtectionEnd(SIZE)
        for member in range(3):
            end.write_member(member, enable=True, rx_active=True, tx_active=True)
        end.write_bundle(0, enable=True, playout_delay=100, max_lead=256)
        end.write_protection(0, enable=True, lop_time=2)
        end.receiver.idle(pwb.FLUSH_CYCLES)
        for index in range(3):
            end.receiver.send(prot.protection_packet(0x4000 + 16 * index, index, payload(0x4000 + 16 * index)))
        end.receiver.idle(200)
        self.assertEqual(end.read(prot.PROT_SERVICE), 0b111)

        for _ in range(3 * 1024 + 4):
            end.cycle()
        receiver = end.receiver
        self.assertEqual(receiver.removals, 3)
        self.assertEqual(receiver.bundle[0].state, pwb.STARTUP)
        self.assertEqual(receiver.bundle[0].restarts, 1)
        self.assertEqual(receiver.bundle[0].lost_count, 0)
        self.assertEqual(end.striper.rotation(0), ([0, 1, 2], True))

        for index in range(3):
            receiver.send(prot.protection_packet(16 * index, index, payload(16 * index)))
        receiver.idle(300)
        self.assertEqual(words_of(receiver.bundle[0].played[-48:]),
                         fragments(0, 3))


# REQUESTS THAT MEET
class MeetTest(unittest.TestCase):
    def test_flush_wins_over_service_state(self):
        receiver = playing_receiver([0, 1], lop_time=3)
        receiver.write_member(1, rx_active=False)
        self.assertEqual(status(receiver, 1), {"service": 0, "standby": 1, "copy": 0, "run": 0, "units": 0})
        receiver.write_protection(0, lop_time=5)
        self.assertEqual(status(receiver, 1)["units"], 0)
        self.assertEqual(status(receiver, 0)["units"], 5)
        receiver.idle(pwb.FLUSH_CYCLES)
        receiver.write_protection(0, lop_time=5)
        self.assertEqual(status(receiver, 1)["units"], 5)

    def test_pr13_late_fragment_and_expiry_in_one_cycle(self):
        receiver = playing_receiver([0, 1], lop_time=1)
        self.assertTrue(run_until(receiver, lambda: receiver.service[1].timer == 0, 1024))
        send(receiver, E + 32, 0)
        self.assertTrue(run_until(receiver, lambda: receiver.prescaler == 1023, 1024))
        self.assertTrue(receiver.service[1].in_service)
        self.assertEqual(receiver.service[1].timer, 0)
        send(receiver, E - 16, 1)
        self.assertEqual(receiver.removals, 1)
        self.assertEqual(receiver.member[1].late_drops, 1)
        self.assertEqual(receiver.prot_events() & 0xFFFF, 1)

    def test_pr13_header_meets_return_to_start_up(self):
        outcomes = set()
        for offset in range(-4, 5):
            with self.subTest(offset=offset):
                receiver = playing_receiver([0, 1])
                send(receiver, E, 0, copy=True)
                send(receiver, E + 16, 1, copy=True)
                receiver.ready = 1
                bundle = receiver.bundle[0]
                self.assertTrue(run_until(receiver, lambda: bundle.played_count == 32 + min(offset, 0), 100))
                receiver.idle(max(offset, 0))
                send(receiver, E + 32, 1)
                receiver.idle(400)
                self.assertEqual(words_of(bundle.played), fragments(E, 3))
                self.assertEqual(bundle.lost_count, 0)
                outcomes.add(bundle.restarts)
        self.assertEqual(outcomes, {0, 1})

    def test_move_of_last_active_member_returns_old_bundle_to_start_up(self):
        receiver = playing_receiver([0])
        receiver.write_member(1, enable=True, rx_active=True, bundle=1)
        receiver.write_bundle(1, enable=True, playout_delay=100)
        receiver.write_protection(1, enable=True)
        receiver.ready = 1
        receiver.idle(40)
        self.assertEqual(receiver.bundle[0].state, pwb.PLAYING)

        receiver.write_member(0, bundle=1)
        receiver.cycle()
        self.assertEqual(receiver.bundle[0].state, pwb.STARTUP)
        self.assertEqual(receiver.bundle[0].restarts, 1)
        self.assertEqual(status(receiver, 0), {"service": 0, "standby": 1, "copy": 0, "run": 0, "units": 0})

    def test_flushed_or_disabled_member_stays_out_of_service(self):
        receiver = playing_receiver([0, 1], lop_time=5, max_lead=2048)
        for index in range(pwb.SLOTS):
            send(receiver, E + 32 + 16 * index, 1)
        self.assertEqual(receiver.bundle[0].restarts, 1)
        self.assertEqual(receiver.prot_service(), 0)
        self.assertEqual(status(receiver, 0)["units"], 0)

        receiver.write_member(0, enable=False)
        receiver.idle(pwb.FLUSH_CYCLES)
        send(receiver, E + 0x200, 0)
        send(receiver, E + 0x210, 1)
        self.assertEqual(status(receiver, 0), {"service": 0, "standby": 1, "copy": 0, "run": 0, "units": 0})
        self.assertEqual(status(receiver, 1)["service"], 1)
        self.assertEqual(receiver.prot_events(), 0)

    def test_tx_active_write_keeps_service(self):
        end = prot.ProtectionEnd(SIZE)
        end.write_member(4, enable=True, rx_active=True, tx_active=True, bundle=1)
        end.write_bundle(1, enable=True, playout_delay=1000)
        end.write_protection(1, enable=True, lop_time=6)
        end.receiver.idle(pwb.FLUSH_CYCLES)
        end.receiver.send(prot.protection_packet(E, 4, payload(E), tag=1))
        before = end.receiver.prot_status(4)
        end.write_member(4, tx_active=False)
        self.assertEqual(end.receiver.prot_status(4), before)
        self.assertEqual(end.receiver.flush_status(), 0)
        self.assertEqual(end.read(prot.PROT_ROTATION), 0)

    def test_protection_off_keeps_service_and_stops_removal(self):
        receiver = playing_receiver([0, 1], lop_time=1)
        receiver.write_protection(0, enable=False)
        send(receiver, E - 16, 1, copy=True)
        receiver.idle(3000)
        self.assertEqual(receiver.removals, 0)
        self.assertEqual(receiver.prot_service(), 0b11)
        self.assertEqual(receiver.member[1].late_drops, 1)


# REVIEW CASES AND THE LOSS BOUNDS ACROSS TWO ENDS
class HitlessTest(unittest.TestCase):
    def assert_clean_since(self, circuit, side, index):
        self.assertEqual(circuit.lost(side, index), set())

    def test_bring_up_loses_nothing(self):
        circuit = settled_circuit()
        circuit.run(4000)
        for side in (0, 1):
            circuit.check_played(self, side)
            self.assertGreater(len(circuit.played[side]), 200)
            self.assertEqual(circuit.lost(side), set())
            self.assertEqual(circuit.underruns[side], 0)
            self.assertEqual(circuit.ends[side].read(prot.PROT_ROTATION), 0b111)
            self.assertEqual(circuit.ends[side].receiver.bundle[0].restarts, 0)

    def test_one_way_failure_loses_bounded_originals(self):
        circuit = settled_circuit()
        failure = circuit.cycle
        circuit.fail(0, 1)
        circuit.run(8000)

        bound = failure + 3 * 1024 + 17 * SIZE + 39 + circuit.delay[(0, 1)] + circuit.delay[(1, 1)] + circuit.period
        lost_originals = circuit.originals(0, 1, failure)
        self.assertTrue(lost_originals)
        self.assertLessEqual(lost_originals[-1][0], bound)
        lost = {(seq + index) % pwb.SEQ_MODULUS for _, seq in lost_originals for index in range(16)}
        self.assertEqual(circuit.lost(1), lost)
        self.assertEqual(circuit.lost(0), set())
        circuit.check_played(self, 1)

        # B's notification stops A's originals on the member
        notification, bit15 = circuit.copies(1, 1, failure)[0]
        self.assertEqual(bit15, 0)
        self.assertLessEqual(notification, failure + 3 * 1024 + 4 + circuit.delay[(0, 1)] + circuit.period)
        arrival = notification + circuit.delay[(1, 1)]
        self.assertEqual(circuit.originals(0, 1, arrival), [])
        self.assertFalse(circuit.in_rotation(0, 1))
        self.assertFalse(circuit.serving(1, 1))
        self.assertTrue(circuit.serving(0, 1))
        self.assertEqual(circuit.underruns[1], 0)

    def test_restoration_after_one_way_failure_loses_nothing(self):
        circuit = settled_circuit()
        circuit.fail(0, 1)
        circuit.run(8000)
        circuit.recover(0, 1)
        mark = len(circuit.played[1]), len(circuit.played[0])
        restart = circuit.cycle
        circuit.run(9000)

        self.assertEqual(circuit.ends[1].receiver.prot_events(), 1 | 1 << 16)
        self.assertTrue(circuit.in_rotation(0, 1))
        self.assertTrue(circuit.in_rotation(1, 1))
        self.assertTrue(circuit.originals(0, 1, restart))
        self.assert_clean_since(circuit, 1, mark[0])
        self.assert_clean_since(circuit, 0, mark[1])
        for side in (0, 1):
            circuit.check_played(self, side)

    def test_two_way_failure_bound(self):
        circuit = settled_circuit()
        failure = circuit.cycle
        circuit.fail(0, 2)
        circuit.fail(1, 2)
        circuit.run(8000)
        for side in (0, 1):
            bound = failure + 3 * 1024 + 12 + circuit.delay[(1 - side, 2)]
            originals = circuit.originals(side, 2, failure)
            self.assertLessEqual(originals[-1][0], bound)
            lost = {(seq + index) % pwb.SEQ_MODULUS for _, seq in originals for index in range(16)}
            self.assertEqual(circuit.lost(1 - side), lost)
            self.assertFalse(circuit.serving(side, 2))

    def test_removal_and_restoration_by_tx_active_lose_nothing(self):
        circuit = settled_circuit()
        mark = len(circuit.played[1])
        circuit.ends[0].write_member(0, tx_active=False)
        circuit.run(6000)
        self.assertFalse(circuit.serving(1, 0))
        self.assertEqual(circuit.ends[1].receiver.removals, 1)

        circuit.ends[0].write_member(0, tx_active=True)
        circuit.run(9000)
        self.assertTrue(circuit.serving(1, 0))
        self.assertTrue(circuit.in_rotation(0, 0))
        self.assertEqual(circuit.ends[1].receiver.restorations, 1)
        self.assert_clean_since(circuit, 1, mark)
        self.assertEqual(circuit.lost(0), set())
        circuit.check_played(self, 1)
        self.assertEqual(circuit.underruns, [0, 0])

    def test_pr01_copy_delay_step(self):
        # A timer of eight units rides out the gap that the delay step leaves
        # between two copies, so that only the copy test can remove the member.
        circuit = settled_circuit(lop_time=8)
        circuit.fail(1, 1)
        circuit.run(11000)
        self.assertFalse(circuit.serving(0, 1))
        self.assertFalse(circuit.in_rotation(1, 1))
        self.assertTrue(circuit.serving(1, 1))

        mark = len(circuit.played[1])
        circuit.delay[(0, 1)] += 6000
        circuit.run(9000)
        self.assertFalse(circuit.serving(1, 1))
        self.assertEqual(circuit.ends[1].receiver.drops(1), 0)

        circuit.recover(1, 1)
        mark_a = len(circuit.played[0])
        circuit.run(12000)
        self.assertTrue(circuit.serving(0, 1))
        self.assertFalse(circuit.in_rotation(0, 1))
        self.assertFalse(circuit.in_rotation(1, 1))
        self.assert_clean_since(circuit, 1, mark)
        self.assert_clean_since(circuit, 0, mark_a)
        circuit.check_played(self, 1)

    def test_pr02_wait_limit_keeps_framer_fed(self):
        # The detection time must exceed the members' lead of about 2600
        # cycles, or the failed member is in standby before the bundle needs it.
        for wait_limit, underrun in ((0, True), (32 - 10, False)):
            with self.subTest(wait_limit=wait_limit):
                circuit = settled_circuit(wait_limit=wait_limit, lop_time=8)
                circuit.longest_gap = [0, 0]
                circuit.fail(0, 1)
                circuit.fail(1, 1)
                circuit.run(12000)
                self.assertEqual(circuit.underruns[1] > 0, underrun)
                if not underrun:
                    self.assertLessEqual(circuit.longest_gap[1], wait_limit + 10)
                self.assertTrue(circuit.lost(1))

    def test_pr04_copy_interval_zero_never_restores(self):
        for copy_interval, restored in ((0, False), (1, True)):
            with self.subTest(copy_interval=copy_interval):
                circuit = settled_circuit(copy_interval=copy_interval)
                self.assertEqual(circuit.ends[0].read(prot.PROT_ROTATION), 0b111)
                circuit.fail(0, 2)
                circuit.fail(1, 2)
                circuit.run(5000)
                circuit.recover(0, 2)
                circuit.recover(1, 2)
                recovery = circuit.cycle
                circuit.run(12000)
                for side in (0, 1):
                    self.assertEqual(circuit.serving(side, 2), restored)
                    self.assertEqual(circuit.in_rotation(side, 2), restored)
                    self.assertEqual(bool(circuit.copies(side, 2, recovery)), restored)

    def test_pr10_lost_notification_costs_one_copy_interval(self):
        circuit = settled_circuit()
        failure = circuit.cycle
        circuit.fail(0, 1)
        circuit.drop_next.add((1, 1, True))
        circuit.run(9000)
        self.assertNotIn((1, 1, True), circuit.drop_next)

        copy_interval = circuit.ends[1].receiver.settings[0].copy_interval
        bound = failure + 3 * 1024 + 17 * SIZE + 39 + circuit.delay[(0, 1)] + circuit.delay[(1, 1)] + circuit.period
        last = circuit.originals(0, 1, failure)[-1][0]
        self.assertLessEqual(last, bound + copy_interval * circuit.period)
        first, second = circuit.copies(1, 1, failure)[:2]
        self.assertGreater(last, first[0] + circuit.delay[(1, 1)])
        self.assertLess(last, second[0] + circuit.delay[(1, 1)])
        self.assertLessEqual(second[0] - first[0], copy_interval * circuit.period)
        self.assertFalse(circuit.in_rotation(0, 1))
        lost = {(seq + index) % pwb.SEQ_MODULUS for _, seq in circuit.originals(0, 1, failure) for index in range(16)}
        self.assertEqual(circuit.lost(1), lost)

    def test_pr11_tx_active_cleared_on_rotation_member(self):
        circuit = settled_circuit()
        mark = len(circuit.played[1])
        circuit.ends[0].write_member(2, tx_active=False)
        cleared = circuit.cycle
        circuit.run(5000)
        self.assertEqual(circuit.originals(0, 2, cleared + 1), [])
        self.assertEqual(circuit.copies(0, 2, cleared + 1), [])
        self.assertFalse(circuit.serving(1, 2))
        self.assert_clean_since(circuit, 1, mark)
        self.assertEqual(circuit.ends[1].receiver.flush_status(), 0)

    def ring_fill(self, lop_time, period):
        """Five members in the far end's rotation, member 2 failing, WAIT_LIMIT at 0."""
        receiver = protected_receiver(range(5), lop_time=lop_time, playout_delay=0, wait_limit=0, max_lead=4096)
        receiver.write_protection(0, least_lead=0, restore_count=1)
        failed = 2
        failure = 7 * period + 1
        schedule = [(index * period, E + 16 * index, index % 5) for index in range(120)]

        cycle = 0
        fullest = 0
        for start, seq, member in schedule:
            if member == failed and start >= failure:
                continue
            receiver.idle(start - cycle)
            send(receiver, seq, member)
            cycle = start + pwb.PACKET_WORDS
            fullest = max([fullest] + [state.slots_in_use for state in receiver.member[:5]])
            if cycle > failure + (lop_time + 1) * 1024 + 4 * period:
                break
        missing = {seq + index for start, seq, member in schedule if member == failed and start >= failure
                   for index in range(16)}
        return receiver, fullest, missing

    def test_pr14_ring_holds_stall_at_limit(self):
        receiver, fullest, missing = self.ring_fill(418, 5375)
        bundle = receiver.bundle[0]
        self.assertEqual(sum(state.full_drops for state in receiver.member[:5]), 0)
        self.assertEqual(bundle.restarts, 0)
        self.assertEqual(receiver.removals, 1)
        self.assertEqual(fullest, 15)
        lost = {E + index for index, (_, flag) in enumerate(bundle.played) if flag}
        self.assertLessEqual(lost, missing)
        self.assertLessEqual(set(range(E + 12 * 16, E + 13 * 16)), lost)

    def test_pr14_ring_fills_beyond_limit(self):
        receiver, fullest, _ = self.ring_fill(90, 1000)
        self.assertGreater(sum(state.full_drops for state in receiver.member[:5]), 0)
        self.assertGreater(receiver.bundle[0].restarts, 0)
        self.assertEqual(fullest, pwb.SLOTS)


if __name__ == "__main__":
    unittest.main()
