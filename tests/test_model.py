import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import pwb_model as pwb  # noqa: E402


def bytewise_toeplitz(key_bytes, seed_bytes):
    result = 0
    window = int.from_bytes(seed_bytes[:4], "big")
    next_bit = 32
    for byte in key_bytes:
        for shift in range(7, -1, -1):
            if byte >> shift & 1:
                result ^= window
            bit = seed_bytes[next_bit // 8] >> (7 - next_bit % 8) & 1
            window = (window << 1 | bit) & 0xFFFFFFFF
            next_bit += 1
    return result


def payload(seq):
    return [0xA0000000 | (seq + index) for index in range(pwb.FRAGMENT_WORDS)]


def words_of(played):
    return [word for word, _ in played]


def lost_flags(played):
    return [lost for _, lost in played]


def receiver_with(members, bundle=0, **settings):
    receiver = pwb.Receiver(members=24)
    for member in members:
        receiver.write_member(member, enable=True, rx_active=True, bundle=bundle)
    receiver.write_bundle(bundle, enable=True, **settings)
    receiver.idle(pwb.FLUSH_CYCLES)
    return receiver


def send_fragment(receiver, seq, member, gap=0, far_rx=True):
    receiver.send(pwb.fragment_packet(seq, member, payload(seq), far_rx), gap)


# FLOW HASHER
class HashTest(unittest.TestCase):
    def test_bitwise_matches_bytewise(self):
        generator = random.Random(7)
        for _ in range(40):
            key = generator.getrandbits(pwb.KEY_BITS)
            seed = generator.getrandbits(pwb.SEED_BITS)
            expected = bytewise_toeplitz(key.to_bytes(40, "big"), seed.to_bytes(44, "big"))
            self.assertEqual(pwb.toeplitz_hash(key, seed), expected)

    def test_single_key_bit_selects_seed_window(self):
        seed = random.Random(3).getrandbits(pwb.SEED_BITS)
        for bit in (0, 1, 31, 160, 318, 319):
            self.assertEqual(pwb.toeplitz_hash(1 << bit, seed), seed >> (bit + 1) & 0xFFFFFFFF)

    def test_known_answer_ipv4(self):
        # Usual RSS verification key and the IPv4 pair 66.9.149.187 to 161.142.100.80, ports 2794 and 1766
        rss_key = bytes.fromhex(
            "6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa")
        seed = int.from_bytes(rss_key + bytes(4), "big")
        addresses = bytes([66, 9, 149, 187, 161, 142, 100, 80])
        ports = (2794).to_bytes(2, "big") + (1766).to_bytes(2, "big")

        def key(fields):
            return int.from_bytes(fields + bytes(40 - len(fields)), "big")

        self.assertEqual(pwb.toeplitz_hash(key(addresses), seed), 0x323E8FC2)
        self.assertEqual(pwb.toeplitz_hash(key(addresses + ports), seed), 0x51CCC178)

    def test_seed_register_order(self):
        words = [0x11111111 * (index % 15 + 1) for index in range(11)]
        seed = pwb.seed_from_registers(words)
        self.assertEqual(seed & 0xFFFFFFFF, words[0])
        self.assertEqual(seed >> 320, words[10])

    def test_zero_key_and_zero_seed(self):
        self.assertEqual(pwb.toeplitz_hash(0, (1 << pwb.SEED_BITS) - 1), 0)
        self.assertEqual(pwb.toeplitz_hash((1 << pwb.KEY_BITS) - 1, 0), 0)

    def test_reserved_labels_remapped(self):
        self.assertEqual(pwb.flow_label(0x12300000), 16)
        self.assertEqual(pwb.flow_label(0x0000000F), 31)
        self.assertEqual(pwb.flow_label(0x00000010), 16)
        self.assertEqual(pwb.flow_label(0xFFFFFFFF), 0xFFFFF)

    def test_empty_mask_gives_none(self):
        label, member, none = pwb.flow_result(5, 3 << 40, 0)
        self.assertTrue(none)
        self.assertEqual(member, 0)

    def test_member_by_rank(self):
        mask = 1 << 3 | 1 << 9 | 1 << 20
        self.assertEqual(pwb.ecmp_member(0x00000000, mask), 3)
        self.assertEqual(pwb.ecmp_member(0x55550000, mask), 3)
        self.assertEqual(pwb.ecmp_member(0x55560000, mask), 9)
        self.assertEqual(pwb.ecmp_member(0xAAAA0000, mask), 9)
        self.assertEqual(pwb.ecmp_member(0xAAAB0000, mask), 20)
        self.assertEqual(pwb.ecmp_member(0xFFFF0000, mask), 20)
        self.assertEqual(pwb.ecmp_member(0xFFFF0000, 1 << 23), 23)

    def test_members_share_hash_range_evenly(self):
        mask = (1 << 24) - 1
        counts = [0] * 24
        for top in range(1 << 16):
            counts[pwb.ecmp_member(top << 16, mask)] += 1
        self.assertLessEqual(max(counts) - min(counts), 1)


# STRIPER
class StriperTest(unittest.TestCase):
    def setUp(self):
        self.striper = pwb.Striper(members=24)
        for member in (2, 5, 9):
            self.striper.control[member] = pwb.MemberControl(True, True, True, 1)
        self.striper.control[7] = pwb.MemberControl(True, True, False, 1)
        self.striper.control[3] = pwb.MemberControl(True, True, True, 0)

    def test_rotation_and_sequence(self):
        for burst in range(4):
            self.striper.take_burst(1, payload(16 * burst))
        headers = [pwb.parse_header(packet[0]) for packet in self.striper.packets]
        self.assertEqual([member for _, _, member in headers], [2, 5, 9, 2])
        self.assertEqual([seq for seq, _, _ in headers], [0, 16, 32, 48])
        self.assertEqual(self.striper.tx_seq[1], 64)
        self.assertEqual(self.striper.tx_bursts, 4)
        for packet in self.striper.packets:
            self.assertEqual(len(packet), pwb.PACKET_WORDS)

    def test_header_fields(self):
        self.striper.control[5] = pwb.MemberControl(True, False, True, 1)
        self.striper.take_burst(1, payload(0))
        self.striper.take_burst(1, payload(16))
        first, second = self.striper.packets
        self.assertEqual(first[0], 0x00008200)
        self.assertEqual(second[0], 0x00100500)
        self.assertEqual(first[1:], payload(0))

    def test_short_burst_padded(self):
        self.striper.pattern[1] = 0x7E7E7E7E
        self.striper.take_burst(1, payload(0)[:5])
        packet = self.striper.packets[0]
        self.assertEqual(packet[1:6], payload(0)[:5])
        self.assertEqual(packet[6:], [0x7E7E7E7E] * 11)
        self.assertEqual(self.striper.tx_padded, 1)
        self.assertEqual(self.striper.tx_seq[1], 16)

    def test_long_burst_cut(self):
        words = list(range(100, 125))
        self.striper.take_burst(1, words)
        self.striper.take_burst(1, payload(16))
        first, second = self.striper.packets
        self.assertEqual(first[1:], words[:16])
        self.assertEqual(second[1:], payload(16))
        self.assertEqual(self.striper.tx_cut, 1)
        self.assertEqual(self.striper.tx_bursts, 2)

    def test_burst_without_member_dropped(self):
        self.striper.take_burst(2, payload(0))
        self.striper.take_burst(1, payload(0))
        self.assertEqual(self.striper.tx_dropped, 1)
        self.assertEqual(self.striper.tx_seq[2], 0)
        self.assertEqual(len(self.striper.packets), 1)

    def test_bundle_taken_from_first_word(self):
        self.striper.take(0x1, 1, False)
        for index in range(14):
            self.striper.take(0x2, 0, False)
        self.striper.take(0x3, 0, True)
        self.assertEqual(self.striper.tx_seq, [0, 16, 0, 0])
        self.assertEqual(pwb.parse_header(self.striper.packets[0][0])[2], 2)

    def test_rotation_starts_at_member_zero(self):
        self.striper.control[0] = pwb.MemberControl(True, True, True, 1)
        self.striper.take_burst(1, payload(0))
        self.assertEqual(pwb.parse_header(self.striper.packets[0][0])[2], 0)


# WRITER AND REALIGNER
class ReceiveTest(unittest.TestCase):
    def test_loopback_through_three_members(self):
        striper = pwb.Striper(members=24)
        receiver = receiver_with([4, 11, 17], bundle=2, playout_delay=40)
        for member in (4, 11, 17):
            striper.control[member] = pwb.MemberControl(True, True, True, 2)
        sent = []
        for burst in range(12):
            words = payload(1000 + 16 * burst)
            sent += words
            striper.take_burst(2, words)
        for packet in striper.packets:
            receiver.send([(word, index == 16) for index, word in enumerate(packet)])
        receiver.idle(300)
        bundle = receiver.bundle[2]
        self.assertEqual(words_of(bundle.played), sent)
        self.assertFalse(any(lost_flags(bundle.played)))
        self.assertEqual(bundle.played_count, len(sent))
        self.assertEqual(receiver.member[11].committed, 4)
        self.assertEqual(receiver.member[11].headers, 4)

    def test_reordered_across_members(self):
        receiver = receiver_with([0, 1], playout_delay=60)
        send_fragment(receiver, 0x0110, 1)
        send_fragment(receiver, 0x0100, 0)
        send_fragment(receiver, 0x0120, 0)
        receiver.idle(200)
        self.assertEqual(words_of(receiver.bundle[0].played), payload(0x0100) + payload(0x0110) + payload(0x0120))
        self.assertEqual(receiver.bundle[0].lost_count, 0)

    def test_startup_takes_earliest_head_across_wrap(self):
        receiver = receiver_with([0, 1], playout_delay=40)
        send_fragment(receiver, 0x0000, 1)
        send_fragment(receiver, 0xFFF0, 0)
        receiver.idle(100)
        self.assertEqual(words_of(receiver.bundle[0].played), payload(0xFFF0) + payload(0x0000))

    def test_loss_when_every_member_holds_later_head(self):
        receiver = receiver_with([0, 1], playout_delay=40, pattern=0x5A5A5A5A)
        send_fragment(receiver, 0x0200, 0)
        receiver.idle(60)
        send_fragment(receiver, 0x0220, 0)
        send_fragment(receiver, 0x0230, 1)
        receiver.idle(100)
        played = receiver.bundle[0].played
        self.assertEqual(words_of(played[16:32]), [0x5A5A5A5A] * 16)
        self.assertEqual(lost_flags(played), [False] * 16 + [True] * 16 + [False] * 32)
        self.assertEqual(receiver.bundle[0].lost_count, 16)

    def test_stall_without_heads_then_wait_limit(self):
        receiver = receiver_with([0, 1], playout_delay=20, wait_limit=50)
        send_fragment(receiver, 0x0300, 0)
        receiver.idle(40)
        bundle = receiver.bundle[0]
        self.assertEqual(len(bundle.played), 16)
        self.assertTrue(bundle.stalled)

        receiver.idle(60)
        self.assertEqual(bundle.played[16], (pwb.DEFAULT_PATTERN, True))

    def test_no_loss_without_wait_limit_or_heads(self):
        receiver = receiver_with([0, 1], playout_delay=20)
        send_fragment(receiver, 0x0300, 0)
        receiver.idle(2000)
        self.assertEqual(len(receiver.bundle[0].played), 16)
        self.assertEqual(receiver.bundle[0].lost_count, 0)

    def test_no_loss_without_active_members(self):
        receiver = receiver_with([0], playout_delay=0)
        receiver.ready = 0
        send_fragment(receiver, 0x0300, 0)
        receiver.write_member(0, rx_active=False)
        receiver.ready = 1
        receiver.idle(500)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.state, pwb.PLAYING)
        self.assertEqual(bundle.played_count, 0)
        self.assertEqual(bundle.expected, 0x0300)

    def test_late_fragment_dropped(self):
        receiver = receiver_with([0, 1], playout_delay=20)
        send_fragment(receiver, 0x0400, 0)
        send_fragment(receiver, 0x0410, 0)
        receiver.idle(40)
        send_fragment(receiver, 0x0400, 1)
        self.assertEqual(receiver.member[1].late_drops, 1)
        self.assertEqual(receiver.member[1].committed, 0)
        self.assertEqual(receiver.member[1].delay_last, -32)

    def test_length_errors_release_slot(self):
        receiver = receiver_with([0], playout_delay=1000)
        short = pwb.fragment_packet(0x0500, 0, payload(0x0500))[:9]
        short[-1] = (short[-1][0], True)
        receiver.send(short)
        long_packet = [(pwb.header_word(0x0510, 0, True), False)] + [(word, False) for word in payload(0x0510)]
        long_packet += [(0xDEAD0000, False), (0xDEAD0001, True)]
        receiver.send(long_packet)
        send_fragment(receiver, 0x0520, 0)
        member = receiver.member[0]
        self.assertEqual(member.length_drops, 2)
        self.assertEqual(member.committed, 1)
        self.assertEqual(member.slots_in_use, 1)
        self.assertEqual(member.ring[0].seq, 0x0520)

    def test_bad_headers(self):
        receiver = receiver_with([0])
        receiver.write_member(1, enable=False, rx_active=True)
        send_fragment(receiver, 0x0600, 1)
        send_fragment(receiver, 0x0600, 30)
        self.assertEqual(receiver.rx_bad_headers, 2)
        self.assertEqual(receiver.member[1].headers, 0)

    def test_inactive_member_measured_not_stored(self):
        receiver = receiver_with([0], playout_delay=0)
        receiver.write_member(1, enable=True, rx_active=False, bundle=0)
        receiver.idle(pwb.FLUSH_CYCLES)
        send_fragment(receiver, 0x0700, 0)
        send_fragment(receiver, 0x0720, 1)
        member = receiver.member[1]
        self.assertEqual(member.headers, 1)
        self.assertEqual(member.committed, 0)
        self.assertTrue(member.delay_valid)
        self.assertEqual(member.slots_in_use, 0)

    def test_delay_range_and_clear(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        send_fragment(receiver, 0x0800, 0)
        for seq in (0x0840, 0x0880, 0x0860):
            send_fragment(receiver, seq, 1, gap=1)
        member = receiver.member[1]
        self.assertTrue(member.delay_valid)
        self.assertLess(member.delay_min, member.delay_max)
        receiver.clear_delay(1)
        self.assertFalse(member.delay_valid)
        self.assertIsNone(member.delay_min)

    def test_register_views(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        receiver.ready = 0
        send_fragment(receiver, 0x0800, 0)
        send_fragment(receiver, 0x0700, 1)
        send_fragment(receiver, 0x0840, 1)
        self.assertEqual(receiver.rx_state(0), 0x0800 << 16 | pwb.PLAYING)
        self.assertEqual(receiver.counts(1), 1 | 2 << 16)
        self.assertEqual(receiver.drops(1), 1)
        self.assertEqual(receiver.delay_last(1), 0x0040 | 1 << 16)
        self.assertEqual(receiver.delay_range(1), 0xFF00 | 0x0040 << 16)
        receiver.clear_delay(1)
        self.assertEqual(receiver.delay_range(1), 0)
        self.assertEqual(receiver.delay_last(1) >> 16, 0)

    def test_scheduler_round_robin(self):
        receiver = pwb.Receiver(members=24)
        for bundle in range(3):
            receiver.write_member(bundle, enable=True, rx_active=True, bundle=bundle)
            receiver.write_bundle(bundle, enable=True, playout_delay=0)
        receiver.idle(pwb.FLUSH_CYCLES)
        receiver.ready = 0
        for bundle in range(3):
            send_fragment(receiver, 0x1000 * bundle, bundle)
        receiver.ready = 0b0111
        receiver.idle(60)
        order = [bundle for bundle, _, _ in receiver.output]
        self.assertEqual(order, [0, 1, 2] * 16)
        for bundle in range(3):
            self.assertEqual(words_of(receiver.bundle[bundle].played), payload(0x1000 * bundle))

    def test_ready_low_holds_bundle(self):
        receiver = receiver_with([0], playout_delay=0)
        receiver.ready = 0b1110
        send_fragment(receiver, 0x0900, 0)
        receiver.idle(50)
        self.assertEqual(receiver.bundle[0].played, [])
        receiver.ready = 0b1111
        receiver.idle(20)
        self.assertEqual(words_of(receiver.bundle[0].played), payload(0x0900))

    def test_rx_state_and_member_status(self):
        receiver = receiver_with([3], playout_delay=1000)
        send_fragment(receiver, 0x0A00, 3, far_rx=False)
        self.assertEqual(receiver.rx_state(0) & 3, pwb.STARTUP)
        self.assertEqual(receiver.member_status(3), 1)
        send_fragment(receiver, 0x0A10, 3, far_rx=True)
        self.assertEqual(receiver.member_status(3), 2 | 1 << 8)


# DESIGN REVIEW CASES
class ReviewCaseTest(unittest.TestCase):
    def test_dr01_max_lead_resynchronizes(self):
        receiver = receiver_with([0, 1], playout_delay=20, max_lead=256)
        send_fragment(receiver, 0x0000, 0)
        receiver.idle(40)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.expected, 0x0010)

        send_fragment(receiver, 0x2000, 0)
        send_fragment(receiver, 0x2010, 1)
        receiver.idle(80)
        self.assertEqual(bundle.restarts, 1)
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(words_of(bundle.played[16:]), payload(0x2000) + payload(0x2010))

    def test_dr01_without_max_lead_declares_loss(self):
        receiver = receiver_with([0, 1], playout_delay=20)
        send_fragment(receiver, 0x0000, 0)
        receiver.idle(40)
        send_fragment(receiver, 0x0100, 0)
        send_fragment(receiver, 0x0110, 1)
        receiver.idle(400)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.restarts, 0)
        self.assertEqual(bundle.lost_count, 0x0100 - 0x0010)

    def test_dr02_bundle_change_flushes(self):
        receiver = pwb.Receiver(members=24)
        receiver.write_member(7, enable=True, rx_active=True, bundle=0)
        receiver.write_member(8, enable=True, rx_active=True, bundle=1)
        receiver.write_bundle(0, enable=True, playout_delay=5000)
        receiver.write_bundle(1, enable=True, playout_delay=20)
        receiver.idle(pwb.FLUSH_CYCLES)
        send_fragment(receiver, 0x1230, 7)
        receiver.write_member(7, bundle=1)
        self.assertEqual(receiver.member[7].slots_in_use, 0)

        receiver.idle(pwb.FLUSH_CYCLES)
        send_fragment(receiver, 0x1220, 8)
        send_fragment(receiver, 0x1240, 7)
        send_fragment(receiver, 0x1250, 8)
        receiver.idle(100)
        bundle = receiver.bundle[1]
        self.assertEqual(words_of(bundle.played[:16]), payload(0x1220))
        self.assertEqual(bundle.played[16:32], [(pwb.DEFAULT_PATTERN, True)] * 16)
        self.assertEqual(words_of(bundle.played[32:]), payload(0x1240) + payload(0x1250))
        self.assertEqual(receiver.bundle[0].played, [])

    def test_dr02_tx_active_alone_flushes_nothing(self):
        receiver = receiver_with([0], playout_delay=1000)
        send_fragment(receiver, 0x0100, 0)
        receiver.write_member(0, tx_active=True)
        self.assertEqual(receiver.member[0].slots_in_use, 1)
        self.assertEqual(receiver.flush_status(), 0)

    def test_dr05_short_packet_not_committed(self):
        receiver = receiver_with([0], playout_delay=0)
        cut = pwb.fragment_packet(0x0100, 0, payload(0x0100))[:9]
        receiver.send(cut)
        send_fragment(receiver, 0x0110, 0)
        member = receiver.member[0]
        self.assertEqual(member.committed, 0)
        self.assertEqual(member.length_drops, 1)
        self.assertEqual(receiver.rx_bad_headers, 0)

    def test_dr06_stalled_bundle_skipped(self):
        receiver = pwb.Receiver(members=24)
        receiver.write_member(0, enable=True, rx_active=True, bundle=0)
        receiver.write_member(1, enable=True, rx_active=True, bundle=1)
        receiver.write_member(2, enable=True, rx_active=True, bundle=1)
        receiver.write_bundle(0, enable=True, playout_delay=0)
        receiver.write_bundle(1, enable=True, playout_delay=0)
        receiver.idle(pwb.FLUSH_CYCLES)
        send_fragment(receiver, 0x0500, 1, gap=20)
        self.assertTrue(receiver.bundle[1].stalled)

        receiver.ready = 0b0010
        for index in range(8):
            send_fragment(receiver, 0x0100 + 16 * index, 0)
        self.assertEqual(receiver.member[0].slots_in_use, 8)

        receiver.ready = 0b0011
        receiver.idle(128)
        self.assertEqual(receiver.bundle[0].played_count, 128)
        self.assertEqual(receiver.member[0].slots_in_use, 0)
        self.assertEqual(receiver.bundle[1].played_count, 16)

    def test_dr08_back_to_back_fragments_both_stored(self):
        receiver = receiver_with([3], playout_delay=200)
        send_fragment(receiver, 0x0100, 3)
        send_fragment(receiver, 0x0140, 3)
        self.assertEqual([fragment.seq for fragment in receiver.member[3].ring], [0x0100, 0x0140])
        receiver.idle(300)
        played = receiver.bundle[0].played
        self.assertEqual(words_of(played[:16]), payload(0x0100))
        self.assertEqual(lost_flags(played[16:64]), [True] * 48)
        self.assertEqual(words_of(played[64:]), payload(0x0140))

    def test_sr1_late_run_restarts(self):
        receiver = receiver_with([0, 1], playout_delay=0, late_limit=3)
        send_fragment(receiver, 0x0800, 0)
        send_fragment(receiver, 0x0810, 0)
        receiver.idle(40)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.state, pwb.PLAYING)
        for seq in (0x0700, 0x0710, 0x0720):
            send_fragment(receiver, seq, 1)
        self.assertEqual(bundle.restarts, 1)
        self.assertEqual(bundle.state, pwb.STARTUP)
        self.assertEqual(receiver.flush_status() & 0b11, 0b11)

        receiver.idle(pwb.FLUSH_CYCLES)
        send_fragment(receiver, 0x0730, 1)
        receiver.idle(40)
        self.assertEqual(words_of(bundle.played[-16:]), payload(0x0730))

    def test_sr1_stored_fragment_ends_late_run(self):
        receiver = receiver_with([0, 1], playout_delay=0, late_limit=2)
        send_fragment(receiver, 0x0800, 0)
        receiver.idle(40)
        send_fragment(receiver, 0x0700, 1)
        send_fragment(receiver, 0x0900, 1)
        send_fragment(receiver, 0x0710, 1)
        self.assertEqual(receiver.bundle[0].restarts, 0)
        self.assertEqual(receiver.member[1].late_drops, 2)

    def test_sr1_no_late_check_in_startup(self):
        receiver = receiver_with([0, 1], playout_delay=500, late_limit=1)
        send_fragment(receiver, 0x0800, 0)
        send_fragment(receiver, 0x0700, 1)
        self.assertEqual(receiver.member[1].late_drops, 0)
        receiver.idle(600)
        self.assertEqual(words_of(receiver.bundle[0].played[:16]), payload(0x0700))

    def test_sr1_late_limit_zero_never_restarts(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        send_fragment(receiver, 0x0800, 0)
        receiver.idle(40)
        for index in range(20):
            send_fragment(receiver, 0x0100 + 16 * index, 1)
        self.assertEqual(receiver.member[1].late_drops, 20)
        self.assertEqual(receiver.bundle[0].restarts, 0)

    def test_sr2_full_ring_refusal_restarts(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        send_fragment(receiver, 0x0000, 1)
        receiver.idle(30)
        receiver.ready = 0
        for index in range(pwb.SLOTS):
            send_fragment(receiver, 0x0010 + 16 * index, 0)
        self.assertEqual(receiver.member[0].slots_in_use, pwb.SLOTS)
        self.assertEqual(receiver.bundle[0].restarts, 0)

        send_fragment(receiver, 0x0110, 0)
        bundle = receiver.bundle[0]
        self.assertEqual(receiver.member[0].full_drops, 1)
        self.assertEqual(bundle.restarts, 1)
        self.assertEqual(bundle.state, pwb.STARTUP)
        self.assertEqual(receiver.member[0].slots_in_use, 0)
        self.assertEqual(receiver.flush_status() & 0b11, 0b11)

    def test_sr3_far_rx_from_header(self):
        receiver = receiver_with([2], playout_delay=1000)
        send_fragment(receiver, 0x0100, 2, far_rx=True)
        self.assertTrue(receiver.member_status(2) >> 8 & 1)
        send_fragment(receiver, 0x0110, 2, far_rx=False)
        self.assertFalse(receiver.member_status(2) >> 8 & 1)

    def test_sr4_flush_aborts_open_packet_and_refuses_headers(self):
        receiver = receiver_with([0], playout_delay=1000)
        packet = pwb.fragment_packet(0x0100, 0, payload(0x0100))
        for word in packet[:8]:
            receiver.cycle(word)
        receiver.write_member(0, bundle=1)
        receiver.write_member(0, bundle=0)
        for word in packet[8:]:
            receiver.cycle(word)
        member = receiver.member[0]
        self.assertEqual(member.committed, 0)
        self.assertEqual(member.length_drops, 0)
        self.assertEqual(member.slots_in_use, 0)
        self.assertTrue(receiver.flush_status() & 1)

        send_fragment(receiver, 0x0110, 0)
        self.assertEqual(receiver.rx_bad_headers, 1)
        receiver.idle(pwb.FLUSH_CYCLES)
        self.assertEqual(receiver.flush_status(), 0)
        send_fragment(receiver, 0x0120, 0)
        self.assertEqual(member.committed, 1)

    def test_sr4_flushed_member_not_matched(self):
        receiver = receiver_with([0, 1], playout_delay=60)
        send_fragment(receiver, 0x0100, 0)
        send_fragment(receiver, 0x0110, 1)
        receiver.write_member(1, rx_active=False)
        receiver.idle(120)
        self.assertEqual(words_of(receiver.bundle[0].played), payload(0x0100))
        self.assertEqual(receiver.member[1].slots_in_use, 0)

    def test_sr6_fragment_behind_later_one_plays(self):
        receiver = receiver_with([0, 1], playout_delay=200)
        for seq, member in ((0x0000, 0), (0x0010, 1), (0x0040, 0), (0x0030, 1), (0x0020, 0)):
            send_fragment(receiver, seq, member)
        self.assertEqual(receiver.bundle[0].state, pwb.STARTUP)
        receiver.idle(300)
        played = receiver.bundle[0].played
        self.assertEqual(words_of(played), [word for seq in range(0, 0x50, 0x10) for word in payload(seq)])
        self.assertFalse(any(lost_flags(played)))
        self.assertEqual(receiver.member[0].slots_in_use, 0)

    def test_sr6_earlier_fragment_late_once_head_started(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        receiver.ready = 0
        send_fragment(receiver, 0x0100, 1)
        send_fragment(receiver, 0x0120, 0)
        send_fragment(receiver, 0x0130, 1)
        receiver.ready = 1
        receiver.idle(36)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.expected, 0x0124)
        self.assertIs(receiver.member[0].started, receiver.member[0].current)

        send_fragment(receiver, 0x0110, 0)
        receiver.idle(60)
        self.assertEqual(receiver.member[0].late_drops, 1)
        self.assertEqual(receiver.member[0].committed, 1)
        self.assertEqual(words_of(bundle.played[:16]), payload(0x0100))
        self.assertEqual(bundle.played[16:32], [(pwb.DEFAULT_PATTERN, True)] * 16)
        self.assertEqual(words_of(bundle.played[32:]), payload(0x0120) + payload(0x0130))

    def test_sr6_earlier_fragment_committed_after_head_started_is_stale(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        receiver.ready = 0
        send_fragment(receiver, 0x0100, 1)
        send_fragment(receiver, 0x0120, 0)
        send_fragment(receiver, 0x0130, 1)

        # The header passes the late check, and the payload is held back
        # until the later fragment on the same member has started.
        packet = pwb.fragment_packet(0x0110, 0, payload(0x0110))
        receiver.cycle(packet[0])
        receiver.ready = 1
        for word in packet[1:16]:
            receiver.cycle(word)
        receiver.idle(18)
        member = receiver.member[0]
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.expected, 0x0121)
        receiver.cycle(packet[16])
        self.assertEqual(member.slots_in_use, 2)
        self.assertEqual(member.current.seq, 0x0120)

        receiver.idle(60)
        self.assertEqual(member.late_drops, 0)
        self.assertEqual(member.committed, 2)
        self.assertEqual(member.slots_in_use, 0)
        self.assertEqual(words_of(bundle.played[:16]), payload(0x0100))
        self.assertEqual(bundle.played[16:32], [(pwb.DEFAULT_PATTERN, True)] * 16)
        self.assertEqual(words_of(bundle.played[32:]), payload(0x0120) + payload(0x0130))

    def test_sr6_head_replaced_while_bundle_plays(self):
        receiver = receiver_with([0, 1, 2], playout_delay=0)
        receiver.ready = 0
        for seq, member in ((0x0000, 1), (0x0010, 2), (0x0030, 0), (0x0040, 1), (0x0050, 2), (0x0020, 0)):
            send_fragment(receiver, seq, member)
        self.assertEqual(receiver.member[0].current.seq, 0x0020)

        # The bundle is picked in every cycle from here on, so member 0 is never
        # out of the pick, and members 1 and 2 hold later fragments when the
        # expected number reaches 0x0020.
        receiver.ready = 1
        receiver.idle(120)
        played = receiver.bundle[0].played
        self.assertEqual(words_of(played), [word for seq in range(0, 0x60, 0x10) for word in payload(seq)])
        self.assertFalse(any(lost_flags(played)))

    def test_sr6_ring_filled_out_of_order(self):
        receiver = receiver_with([0], playout_delay=400)
        order = [5, 0, 12, 3, 15, 8, 1, 10, 6, 14, 2, 9, 13, 4, 11, 7]
        for index in order:
            send_fragment(receiver, 0x0200 + 16 * index, 0)
        member = receiver.member[0]
        self.assertEqual(member.slots_in_use, pwb.SLOTS)
        self.assertEqual(member.current.seq, 0x0200)
        self.assertEqual(receiver.bundle[0].state, pwb.STARTUP)

        receiver.idle(200)
        self.assertEqual(receiver.bundle[0].state, pwb.PLAYING)
        for seq in (0x0320, 0x0300, 0x0310):
            send_fragment(receiver, seq, 0)
        receiver.idle(300)
        played = receiver.bundle[0].played
        self.assertEqual(words_of(played), [word for seq in range(0x0200, 0x0330, 0x10) for word in payload(seq)])
        self.assertFalse(any(lost_flags(played)))
        self.assertEqual(member.full_drops, 0)
        self.assertEqual(member.slots_in_use, 0)

    def test_sr6_unstarted_head_replaced(self):
        receiver = receiver_with([0, 1], playout_delay=0)
        send_fragment(receiver, 0x0100, 1)
        send_fragment(receiver, 0x0120, 0)
        receiver.idle(10)
        bundle = receiver.bundle[0]
        member = receiver.member[0]
        self.assertEqual(bundle.expected, 0x0110)
        self.assertTrue(bundle.stalled)
        self.assertEqual(member.current.seq, 0x0120)
        self.assertIsNone(member.started)

        send_fragment(receiver, 0x0110, 0)
        self.assertEqual(member.current.seq, 0x0110)
        receiver.idle(60)
        played = bundle.played
        self.assertEqual(words_of(played), payload(0x0100) + payload(0x0110) + payload(0x0120))
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(member.slots_in_use, 0)

    def test_sr6_earliest_fragment_offered_behind_later_commit(self):
        receiver = receiver_with([0, 1], playout_delay=40)
        send_fragment(receiver, 0x0000, 0)
        send_fragment(receiver, 0x0020, 1)
        receiver.idle(60)
        bundle = receiver.bundle[0]
        self.assertEqual(bundle.expected, 0x0010)

        # Member 1 holds 0x0020 and then commits 0x0030 ahead of 0x0010, so an
        # offer in commit order would leave 0x0010 behind a later fragment.
        receiver.ready = 0
        receiver.write_member(0, rx_active=False)
        send_fragment(receiver, 0x0030, 1)
        send_fragment(receiver, 0x0010, 1)
        self.assertEqual(receiver.member[1].current.seq, 0x0010)
        receiver.ready = 1
        receiver.idle(100)
        self.assertEqual(words_of(bundle.played), [word for seq in range(0, 0x40, 0x10) for word in payload(seq)])
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(receiver.member[1].slots_in_use, 0)

    def test_sr6_stale_commit_leaves_unstarted_fragment_stored(self):
        receiver = receiver_with([0], playout_delay=5)
        receiver.ready = 0
        send_fragment(receiver, 0x0110, 0)

        # The header of 0x0100 passes in start-up, and the bundle starts on
        # 0x0110 before the payload commits.
        packet = pwb.fragment_packet(0x0100, 0, payload(0x0100))
        for word in packet[:16]:
            receiver.cycle(word)
        bundle = receiver.bundle[0]
        member = receiver.member[0]
        self.assertEqual(bundle.state, pwb.PLAYING)
        self.assertEqual(bundle.expected, 0x0110)
        receiver.cycle(packet[16])
        self.assertEqual(member.current.seq, 0x0100)

        receiver.ready = 1
        receiver.idle(40)
        self.assertEqual(words_of(bundle.played), payload(0x0110))
        self.assertEqual(bundle.lost_count, 0)
        self.assertEqual(member.late_drops, 0)
        self.assertEqual(member.committed, 2)
        self.assertEqual(member.slots_in_use, 0)


if __name__ == "__main__":
    unittest.main()
