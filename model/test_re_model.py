"""Unit tests of the reference model, run with python3 -m unittest from model/."""

import random
import unittest
from collections import Counter

import make_cases
import re_model as model

POLY = (1 << 32) | 0x0040_0007


def reduce(value, modulus=POLY):
    # plain long division, kept apart from the model's own arithmetic
    while value.bit_length() > 32:
        value ^= modulus << (value.bit_length() - 33)
    return value


def carryless(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def random_bytes(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def round_trip(packets, **hooks):
    beats, encoder = model.encode(packets, **hooks)
    return model.decode(beats), beats, encoder


def literal_positions(beats):
    """Packet offsets of the literal bytes of each packet."""
    packets = []
    for beat in beats:
        if beat.start:
            position = 0
            literals = set()
        if beat.token:
            length = (beat.data >> model.TOKEN_LENGTH_LSB) & 0xFFF
            position += length if beat.data >> model.TOKEN_KIND_LSB == model.TOKEN_COPY else 0
        else:
            literals.update(range(position, position + beat.count))
            position += beat.count
        if beat.end:
            packets.append(literals)
    return packets


class FingerprintTest(unittest.TestCase):
    def test_known_windows(self):
        self.assertEqual(model.fingerprint(bytes(32)), 0)
        self.assertEqual(model.fingerprint(bytes(31) + b'\x01'), 1)
        self.assertEqual(model.fingerprint(bytes(31) + b'\x80'), 0x80)
        self.assertEqual(model.fingerprint(bytes(28) + b'\x80\x00\x00\x00'), 0x8000_0000)
        # x^32 and x^33 fold back through P(x)
        self.assertEqual(model.fingerprint(bytes(27) + b'\x01' + bytes(4)), 0x0040_0007)
        self.assertEqual(model.fingerprint(bytes(27) + b'\x02' + bytes(4)), 0x0080_000E)

    def test_against_integer_division(self):
        rng = random.Random(11)
        for _ in range(200):
            window = random_bytes(rng, 32)
            self.assertEqual(model.fingerprint(window), reduce(int.from_bytes(window, 'big')))

    def test_rolling_identity(self):
        rng = random.Random(12)
        data = random_bytes(rng, 400)
        x_256 = reduce(1 << 256)
        for position in range(32, 400):
            previous = model.fingerprint(data[position - 32:position])
            leaving = data[position - 32]
            entering = data[position]
            rolled = reduce((previous << 8) ^ entering ^ carryless(leaving, x_256))
            self.assertEqual(model.fingerprint(data[position - 31:position + 1]), rolled)

    def test_polynomial_is_irreducible(self):
        self.assertEqual(model.FP_FULL, POLY)
        self.assertTrue(model.is_irreducible(POLY))

    def test_reducible_polynomials_rejected(self):
        self.assertFalse(model.is_irreducible((1 << 32) | 1))
        self.assertFalse(model.is_irreducible((1 << 32) | 0x0040_0006))
        self.assertFalse(model.is_irreducible(0b10101))
        # degree 32 with a factor x^2 + x + 1
        self.assertFalse(model.is_irreducible(carryless(0b111, (1 << 30) | 0b1000011)))

    def test_rabin_against_trial_division(self):
        def trial_irreducible(poly):
            degree = poly.bit_length() - 1
            for divisor in range(2, 1 << (degree // 2 + 1)):
                if reduce_small(poly, divisor) == 0:
                    return False
            return True

        def reduce_small(value, modulus):
            while value.bit_length() >= modulus.bit_length():
                value ^= modulus << (value.bit_length() - modulus.bit_length())
            return value

        for poly in range(4, 1 << 10):
            self.assertEqual(model.is_irreducible(poly), trial_irreducible(poly), bin(poly))


class WinnowTest(unittest.TestCase):
    def anchors(self, packet):
        return [position for position, _ in model.winnow(model.fingerprints(packet))]

    def test_equal_bytes_give_one_anchor_per_32(self):
        self.assertEqual(self.anchors(bytes([0xA5]) * 2048), list(range(62, 2048, 32)))

    def test_run_inside_random_data(self):
        rng = random.Random(21)
        packet = random_bytes(rng, 300) + bytes([0x5A]) * 640 + random_bytes(rng, 300)
        inside = [position for position in self.anchors(packet) if 300 + 31 <= position < 940]
        self.assertGreaterEqual(len(inside), 18)
        self.assertTrue(all(right - left == 32 for left, right in zip(inside, inside[1:])))

    def test_short_packets(self):
        rng = random.Random(22)
        self.assertEqual(self.anchors(random_bytes(rng, 62)), [])
        self.assertEqual(len(self.anchors(random_bytes(rng, 63))), 1)

    def test_rate_limit_keeps_two_per_beat(self):
        values = [None] * 31 + list(range(1000, 1000 - 100, -1))
        found = model.winnow(values)
        self.assertEqual([position for position, _ in found], list(range(62, 131)))
        kept = model.rate_limit(found)
        self.assertEqual([position for position, _ in kept],
                         [62, 63] + [position for position in range(64, 131) if position % 8 < 2])

    def test_tie_keeps_selection(self):
        values = [None] * 31 + [5] * 10 + [3] + [5] * 60
        found = [position for position, _ in model.winnow(values)]
        self.assertEqual(found, [41, 73])


class RoundTripTest(unittest.TestCase):
    def test_random_traffic(self):
        rng = random.Random(31)
        packets = []
        history = b''
        for _ in range(60):
            length = rng.choice([1, 5, 8, 40, 64, 65, 200, 700, 1500, 2048, 2500])
            if history and rng.random() < 0.5:
                start = rng.randrange(len(history))
                piece = history[start:start + length]
                packet = (random_bytes(rng, rng.randrange(20)) + piece)[:length]
                packet += random_bytes(rng, length - len(packet))
            else:
                packet = random_bytes(rng, length)
            packets.append(packet)
            history = (history + packet)[-6000:]
        decoded, _, encoder = round_trip(packets)
        self.assertEqual(decoded, packets)
        self.assertGreater(encoder.counters['bytes_replaced'], 5000)

    def test_repeated_data(self):
        rng = random.Random(32)
        block = random_bytes(rng, 900)
        packets = [block, block, block[13:], random_bytes(rng, 7) + block, block[:500] + block[:500]]
        decoded, _, encoder = round_trip(packets)
        self.assertEqual(decoded, packets)
        self.assertEqual(encoder.counters['matches'], 5)

    def test_reset_between_packets(self):
        rng = random.Random(33)
        block = random_bytes(rng, 600)
        encoder = model.Encoder()
        beats = encoder.encode(block) + encoder.encode(block)
        encoder.reset()
        beats += encoder.encode(block) + encoder.encode(block)
        self.assertEqual(model.decode(beats), [block] * 4)
        resets = [beat for beat in beats if beat.token and beat.data >> model.TOKEN_KIND_LSB == model.TOKEN_RESET]
        self.assertEqual(len(resets), 2)
        self.assertEqual(encoder.counters['matches'], 2)


class HazardTest(unittest.TestCase):
    def test_overwritten_region_is_stale(self):
        # 2048-byte packets fill partition 0, short ones go to the others
        rng = random.Random(41)
        old = random_bytes(rng, 2048)
        filler = random_bytes(rng, 2048)
        packets = []
        for number in range(64):
            if number % 4:
                packets.append(random_bytes(rng, 1))
            else:
                packets.append(old if number == 0 else filler)
        overlapping = bytearray(random_bytes(rng, 2048))
        overlapping[1000:1064] = old[1000:1064]
        overlapping = bytes(overlapping)

        # packet 64 restarts partition 0 at address 0 and writes over the old bytes
        encoder = model.Encoder()
        for packet in packets:
            encoder.encode(packet)
        encoder.encode(overlapping)
        self.assertEqual(encoder.matches, [])
        self.assertTrue(any(results[0].stale for _, results in encoder.lookups))

        # the same packet one place later leaves partition 0 alone and matches
        control = model.Encoder()
        for packet in packets + [b'\x00']:
            control.encode(packet)
        control.encode(overlapping)
        self.assertEqual(control.matches, [model.Match(1000, 1063, 0, 1000)])

        decoded, _, _ = round_trip(packets + [overlapping])
        self.assertEqual(decoded, packets + [overlapping])

    def test_gap_inside_a_run_is_compared(self):
        rng = random.Random(42)
        stored = random_bytes(rng, 400)
        changed = bytearray(stored)
        changed[145] ^= 0xFF
        changed = bytes(changed)

        # the anchors whose spans reach byte 145 from below are lost
        def drop(number, position):
            return number == 1 and 113 <= position <= 144

        decoded, beats, encoder = round_trip([stored, changed], drop_anchor=drop)
        self.assertEqual(decoded, [stored, changed])
        self.assertEqual(encoder.matches, [model.Match(0, 144, 0, 0), model.Match(146, 399, 0, 146)])
        self.assertIn(145, literal_positions(beats)[1])

    def test_reset_after_seven_laps(self):
        rng = random.Random(43)
        fillers = [random_bytes(rng, 2048) for _ in range(4)]
        repeated = random_bytes(rng, 1000)
        packets = []
        for number in range(4 * 114):
            if number % 4:
                packets.append(b'\x00')
            else:
                packets.append(fillers[number // 4 % 4])
        packets.append(repeated)

        encoder = model.Encoder()
        for packet in packets:
            encoder.encode(packet)
        self.assertEqual(encoder.partitions[0].write_address >> 15, 7)

        # without the reset the repeat matches in partition 0
        for number in range(3):
            encoder.encode(b'\x00')
        encoder.encode(repeated)
        self.assertEqual([match.part for match in encoder.matches], [0])

        # after it the cache is cleared and the old bytes are out of reach
        encoder.reset()
        encoder.encode(repeated)
        self.assertEqual(encoder.matches, [])
        self.assertFalse(any(result.hit or result.stale for _, results in encoder.lookups for result in results))

    def test_backward_continuation_stops_at_reset_address(self):
        partition = model.Partition(0)
        old = bytes(range(64))
        partition.store[model.STORE_BYTES - 64:] = old
        partition.advanced = model.STORE_BYTES
        partition.write_address = 3 * model.STORE_BYTES + 256
        head = random_bytes(random.Random(44), 256)
        packet = old + head
        partition.store[:256] = head

        # lapped, the old bytes below address 0 are still valid
        count = partition.continuation(packet, len(packet), 64, 0, False, partition.write_address)
        self.assertEqual(count, 64)

        # after a reset the same step must not cross address 0
        partition.reset()
        partition.store_packet(head)
        start_address = partition.write_address
        count = partition.continuation(packet, len(packet), 64, 0, False, start_address)
        self.assertEqual(count, 0)

    def test_backward_chain_reaches_released_bytes(self):
        rng = random.Random(45)
        stored = random_bytes(rng, 1500)

        # lookups of the first 1000 bytes miss, as if evicted
        def drop(number, position):
            return number == 1 and position < 1000

        decoded, beats, encoder = round_trip([stored, stored], drop_anchor=drop)
        self.assertEqual(decoded, [stored, stored])
        self.assertEqual(encoder.matches, [model.Match(0, 1499, 0, 0)])
        self.assertEqual(sum(beat.token for beat in beats), 2)

    def test_literal_beats_stay_in_aligned_words(self):
        rng = random.Random(46)
        block = random_bytes(rng, 700)
        packets = [block, random_bytes(rng, 5) + block[:300] + random_bytes(rng, 3) + block[303:650],
                   block[11:420], random_bytes(rng, 77), block[1:]]
        decoded, beats, _ = round_trip(packets)
        self.assertEqual(decoded, packets)

        number = -1
        for beat in beats:
            if beat.start:
                number += 1
                position = 0
                count = 0
            count += 1
            if beat.token:
                if beat.data >> model.TOKEN_KIND_LSB == model.TOKEN_COPY:
                    position += (beat.data >> model.TOKEN_LENGTH_LSB) & 0xFFF
                continue
            last = position + beat.count - 1
            self.assertEqual(position // 8, last // 8)
            self.assertEqual(beat.data.to_bytes(8, 'little')[:beat.count], packets[number][position:last + 1])
            position = last + 1
            if beat.end:
                extra = 1 if number == 0 else 0
                self.assertLessEqual(count, -(-len(packets[number]) // 8) + extra)

    def test_one_beat_packets_behind_a_short_one(self):
        rng = random.Random(47)
        short = random_bytes(rng, 64)
        packets = [short] + [random_bytes(rng, 8) for _ in range(40)] + [short]
        decoded, _, encoder = round_trip(packets)
        self.assertEqual(decoded, packets)
        self.assertEqual(encoder.matches, [model.Match(0, 63, 0, 0)])
        per_copy = len(model.winnow(model.fingerprints(short)))
        self.assertEqual(encoder.counters['anchors_found'], 2 * per_copy)


def candidate(start, end, back_full=False, end_full=False, part=0, delta=0):
    return model.Candidate(start, end, part, delta, back_full, end_full)


class ResolverTest(unittest.TestCase):
    """Each chain step goes to empty partitions and counts 0, so every step shows in the counter."""

    def resolver(self, last=None, pushed_end=-1, region_end=1000):
        partitions = [model.Partition(index) for index in range(model.PARTITIONS)]
        resolver = model.Resolver(bytes(region_end), region_end, partitions, [0] * model.PARTITIONS, Counter())
        resolver.last = last
        resolver.pushed_end = pushed_end
        return resolver

    def spans(self, resolver):
        return [(match.start, match.end) for match in resolver.matches]

    def test_loser_below_last_is_pushed_at_once(self):
        resolver = self.resolver(candidate(300, 700))
        resolver.commit(candidate(150, 420))
        self.assertEqual(self.spans(resolver), [(150, 299)])
        self.assertEqual((resolver.last.start, resolver.last.end), (300, 700))
        self.assertEqual(resolver.floor, 300)
        resolver.finish()
        self.assertEqual(self.spans(resolver), [(150, 299), (300, 700)])

    def test_commit_examples(self):
        resolver = self.resolver(candidate(100, 300))
        resolver.commit(candidate(250, 500))
        self.assertEqual(self.spans(resolver), [(100, 249)])
        self.assertEqual((resolver.last.start, resolver.last.end), (250, 500))

        resolver = self.resolver(candidate(100, 400))
        resolver.commit(candidate(350, 420))
        self.assertEqual(self.spans(resolver), [])
        self.assertEqual((resolver.last.start, resolver.last.end), (100, 400))

        # the loser keeps 20 bytes below L, too few for a token
        resolver = self.resolver(candidate(300, 700))
        resolver.commit(candidate(280, 600))
        self.assertEqual(self.spans(resolver), [])

        # the floor cuts n first, so L wins the tie of 401 bytes
        resolver = self.resolver(candidate(300, 700), pushed_end=199)
        resolver.commit(candidate(150, 600))
        self.assertEqual(self.spans(resolver), [(200, 299)])

    def test_equal_ends_keep_either_forward_flag(self):
        for first, second in ((True, False), (False, True)):
            resolver = self.resolver()
            resolver.take(candidate(100, 200, end_full=first))
            resolver.take(candidate(150, 200, end_full=second))
            self.assertTrue(resolver.open.end_full)
            resolver.finish()
            self.assertEqual(resolver.counters['continuations'], 1)

        resolver = self.resolver()
        resolver.take(candidate(100, 200))
        resolver.take(candidate(150, 200))
        resolver.finish()
        self.assertEqual(resolver.counters['continuations'], 0)

    def test_backward_chain_only_above_floor(self):
        for pushed_end, start, steps in ((-1, 0, 0), (-1, 1, 1), (99, 100, 0), (99, 101, 1)):
            resolver = self.resolver(pushed_end=pushed_end)
            resolver.take(candidate(start, start + 40, back_full=True))
            self.assertEqual(resolver.counters['continuations'], steps, (pushed_end, start))

    def test_covered_packet_drops_later_candidates(self):
        for last, pushed_end in ((candidate(0, 999), -1), (candidate(300, 999), 299)):
            resolver = self.resolver(last, pushed_end)
            resolver.take(candidate(500, 560, back_full=True, end_full=True))
            self.assertIsNone(resolver.open)
            self.assertEqual(resolver.finish(), [model.Match(last.start, 999, 0, last.start)])
            self.assertEqual(resolver.counters['continuations'], 0)

        # one byte short of the region end still takes the candidate and its chain
        resolver = self.resolver(candidate(0, 998))
        resolver.take(candidate(500, 560, back_full=True))
        self.assertIsNotNone(resolver.open)
        self.assertEqual(resolver.counters['continuations'], 1)

    def test_hit_inside_a_committed_alignment_is_dropped(self):
        resolver = self.resolver()
        resolver.take(candidate(100, 400, part=2, delta=500))
        resolver.take(candidate(200, 260, part=1, delta=900))
        # partition 2's candidate went to commit, so a hit inside it in the same
        # alignment is dropped and leaves partition 1's candidate open
        resolver.take(candidate(300, 331, part=2, delta=500, back_full=True, end_full=True))
        self.assertEqual((resolver.open.part, resolver.open.start, resolver.open.end), (1, 200, 260))
        self.assertEqual(resolver.counters['continuations'], 0)

        # another delta, or bytes past the candidate's end, are taken as before
        for hit in (candidate(300, 331, part=2, delta=501), candidate(390, 421, part=2, delta=500)):
            resolver = self.resolver()
            resolver.take(candidate(100, 400, part=2, delta=500))
            resolver.take(candidate(200, 260, part=1, delta=900))
            resolver.take(hit)
            self.assertEqual((resolver.open.part, resolver.open.delta), (2, hit.delta))


class CacheResetTest(unittest.TestCase):
    def test_cleared_way_hits_address_zero(self):
        # every window of the zero packet has fingerprint 0, so set 0 and partial tag 0
        rng = random.Random(61)
        stored = random_bytes(rng, 100)
        encoder = model.Encoder()
        encoder.encode(stored)
        encoder.encode(bytes(200))
        position, results = encoder.lookups[0]
        self.assertEqual(position, 62)

        # partition 0 holds byte 0 already, the others have written nothing yet
        self.assertTrue(results[0].hit)
        self.assertEqual(results[0].address, 0)
        for result in results[1:]:
            self.assertEqual(result, model.Result(False, True, 0, 0, 0))

    def test_lowest_equal_way_decides(self):
        rng = random.Random(63)
        packets = [random_bytes(rng, 100), b'\x01', b'\x02', b'\x03', bytes(200)]
        encoder = model.Encoder()
        for packet in packets:
            encoder.encode(packet)
        (first, first_results), (second, second_results) = encoder.lookups[:2]
        self.assertEqual((first, second), (62, 94))
        self.assertTrue(first_results[0].hit)

        # the insert at 62 refreshes way 0 only, so ways 1 to 3 still name address 0
        self.assertEqual(second_results[0], model.Result(False, True, 112 + 62, 0, 0))
        self.assertEqual(encoder.partitions[0].cache[0][1:], [(0, 0)] * 3)

    def test_reset_clears_every_way(self):
        rng = random.Random(62)
        block = random_bytes(rng, 600)
        encoder = model.Encoder()
        encoder.encode(block)
        self.assertNotEqual(encoder.partitions[0].cache, model.Partition(0).cache)
        encoder.reset()
        for partition in encoder.partitions:
            self.assertTrue(all(way == (0, 0) for ways in partition.cache for way in ways))


class CounterTest(unittest.TestCase):
    def test_lookup_counters(self):
        rng = random.Random(71)
        block = random_bytes(rng, 600)
        _, encoder = model.encode([block, block])
        counters = encoder.counters
        issued = counters['anchors_issued']
        self.assertGreater(issued, 0)
        self.assertEqual(counters['lookups'], 4 * issued)
        self.assertEqual(counters['anchors_found'], issued + counters['anchors_dropped'])

        # the second copy hits in partition 0, the third in partitions 0 and 1
        _, encoder = model.encode([block, block, block])
        counters = encoder.counters
        self.assertEqual(counters['hits'], 2 * counters['anchors_issued'] // 3)

    def test_dropped_anchors_are_not_issued(self):
        rng = random.Random(72)
        block = random_bytes(rng, 600)
        _, full = model.encode([block, block])
        _, loaded = model.encode([block, block], drop_anchor=lambda number, position: position % 3 == 0)
        dropped = loaded.counters['anchors_dropped'] - full.counters['anchors_dropped']
        self.assertGreater(dropped, 0)
        self.assertEqual(loaded.counters['anchors_issued'], full.counters['anchors_issued'] - dropped)
        self.assertEqual(loaded.counters['lookups'], 4 * loaded.counters['anchors_issued'])


class WidthTest(unittest.TestCase):
    """The extension width E sets the lookup counts (0 to E each way) and the step length (2E)."""

    def test_width_range(self):
        for width in (15, 33):
            with self.assertRaises(ValueError):
                model.Encoder(ext_bytes=width)

    def forced_packet(self, rng, first, count, tail):
        """Random bytes with anchors at first + 16 * i, each with a smaller fingerprint than the one before."""
        while True:
            packet = bytearray(random_bytes(rng, first + 16 * (count - 1) + tail + 1))
            for index in range(count):
                position = first + 16 * index
                packet[position - 3:position + 1] = bytes(4)
                free = model.fingerprint(bytes(packet[position - 31:position + 1]))
                value = (count - index) * 0x0101
                packet[position - 3:position + 1] = (free ^ value).to_bytes(4, 'big')
            packet = bytes(packet)
            found = [position for position, _ in model.winnow(model.fingerprints(packet))]
            if found == [first + 16 * index for index in range(count)]:
                return packet

    def test_lookup_counts_and_steps_follow_width(self):
        # anchors 16 bytes apart, so that neighbouring results touch at every width
        first, count, tail = 62, 20, 31
        packet = self.forced_packet(random.Random(81), first, count, tail)
        last = first + 16 * (count - 1)
        steps = {}
        for width in (16, 20, 24, 28, 32):
            _, encoder = model.encode([packet, packet], ext_bytes=width)
            results = dict(encoder.lookups)
            self.assertEqual(results[first][0].back, width)
            self.assertEqual(results[last][0].forward, min(width, tail))
            self.assertTrue(all(result.back <= width and result.forward <= width
                                for lookup in results.values() for result in lookup))

            # one chain from the first lookup's start back to byte 0 and one from the last
            # lookup's end to the packet end, each in steps of 2E with the last one clipped
            span = 2 * width
            back_steps = -(-(first - width + 1) // span)
            forward_steps = -(-(tail - width) // span) if tail > width else 0
            steps[width] = encoder.counters['continuations']
            self.assertEqual(steps[width], back_steps + forward_steps, width)
            self.assertEqual(encoder.matches, [model.Match(0, len(packet) - 1, 0, 0)])
        self.assertEqual((steps[16], steps[24], steps[32]), (3, 2, 1))

    def test_short_repeat_needs_full_counts_at_16(self):
        # a 64-byte packet whose one anchor lies above byte 55, so it has under 8 bytes after it
        rng = random.Random(82)
        while True:
            packet = random_bytes(rng, 64)
            anchors = [position for position, _ in model.winnow(model.fingerprints(packet))]
            if anchors and min(anchors) > 55:
                break
        tail = 63 - min(anchors)
        expected = {32: 1, 24: 0, 16: 0}
        for width, matches in expected.items():
            _, encoder = model.encode([packet, packet], ext_bytes=width)
            results = [result for _, results in encoder.lookups[-len(anchors):] for result in results if result.hit]
            self.assertTrue(results)
            self.assertTrue(all(result.back + result.forward == width + tail for result in results))
            self.assertEqual(encoder.counters['matches'], matches, width)
            self.assertEqual(encoder.counters['bytes_replaced'], 64 * matches, width)


class DecoderCheckTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(51)
        block = random_bytes(rng, 800)
        self.packets = [block, random_bytes(rng, 30) + block[100:600]]
        self.beats, _ = model.encode(self.packets)
        self.token = next(index for index, beat in enumerate(self.beats)
                          if beat.token and beat.data >> model.TOKEN_KIND_LSB == model.TOKEN_COPY)

    def test_clean_stream_decodes(self):
        self.assertEqual(model.decode(self.beats), self.packets)

    def test_corrupted_token_is_caught(self):
        beats = list(self.beats)
        beats[self.token] = beats[self.token]._replace(data=beats[self.token].data + 1)
        self.assertNotEqual(model.decode(beats), self.packets)

    def test_token_into_unwritten_store_raises(self):
        beats = list(self.beats)
        beats[self.token] = beats[self.token]._replace(data=beats[self.token].data | 0x4000)
        with self.assertRaises(model.DecodeError):
            model.decode(beats)


class CaseFileTest(unittest.TestCase):
    def test_cases_are_repeatable_and_small(self):
        first = make_cases.build()
        second = make_cases.build()
        self.assertEqual([case[2:] for case in first], [case[2:] for case in second])
        self.assertLess(sum(len(packet) for case in first for packet in case[2]), make_cases.BYTE_BUDGET)
        names = [case[0] for case in first]
        self.assertEqual(names, ['repeat_1500', 'short_alias', 'long_9000', 'split_flows',
                                 'odd_lengths', 'equal_run', 'shifted_repeat'])

    def test_case_file_format(self):
        files = make_cases.case_files([b'\x01\xff', b'\x00'], (5, 1, 0xFFFFFFFF, 24))
        header = '// generated by model/make_cases.py --ext-bytes 24, do not edit'
        self.assertEqual(files['.pkts'].splitlines(), [header, '0002', '0001', '00ff', '0001', '0000', '0000'])
        self.assertEqual(files['.expect'].splitlines(), [header, '00000005', '00000001', 'ffffffff', '00000018'])

    def test_widths_share_packets(self):
        wide = make_cases.build(32)
        narrow = make_cases.build(16)
        self.assertEqual([case[2] for case in wide], [case[2] for case in narrow])
        self.assertEqual([case[3][3] for case in narrow], [16] * len(narrow))


if __name__ == '__main__':
    unittest.main()
