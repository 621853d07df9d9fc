"""Reference model of the redundancy-elimination encoder and of its decoder.

The encoder fingerprints every 32-byte window of a packet, picks anchors by
robust winnowing, looks them up in the four partitions and turns confirmed
byte runs into copy tokens, resolved longest first. The decoder rebuilds the
packets from the egress beats with its own store.
"""

import argparse
import functools
import sys
from collections import Counter, namedtuple

BEAT_BYTES = 8
WINDOW_BYTES = 32
WINNOW_SPAN = 32
FIRST_WINDOW = WINDOW_BYTES - 1
FIRST_SELECTION = FIRST_WINDOW + WINNOW_SPAN - 1
ANCHORS_PER_BEAT = 2
EXT_BYTES = 32
EXT_BYTES_RANGE = range(16, 33)
MIN_MATCH = 32
MATCHABLE_BYTES = 2048

PARTITIONS = 4
CACHE_SETS = 256
CACHE_WAYS = 4
CHUNK_BYTES = 16
STORE_BYTES = 1 << 15
STORE_SPACE = 1 << 18

FP_DEGREE = 32
FP_POLY = 0x0040_0007
FP_FULL = (1 << FP_DEGREE) | FP_POLY
FP_MASK = (1 << FP_DEGREE) - 1

TOKEN_COPY = 0
TOKEN_RESET = 1
TOKEN_PART_LSB = 15
TOKEN_LENGTH_LSB = 17
TOKEN_KIND_LSB = 62


# GF(2) polynomial arithmetic, bit i is the coefficient of x^i

def poly_mod(value, modulus):
    degree = modulus.bit_length()
    while value.bit_length() >= degree:
        value ^= modulus << (value.bit_length() - degree)
    return value


def poly_mulmod(left, right, modulus):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return poly_mod(product, modulus)


def poly_gcd(left, right):
    while right:
        left, right = right, poly_mod(left, right)
    return left


def prime_factors(number):
    factors = []
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            factors.append(divisor)
            while number % divisor == 0:
                number //= divisor
        divisor += 1
    if number > 1:
        factors.append(number)
    return factors


def is_irreducible(poly):
    """Rabin's test: x^(2^n) = x mod P, and gcd(x^(2^(n/q)) - x, P) = 1 for every prime q dividing n."""
    degree = poly.bit_length() - 1
    if degree < 1:
        return False
    x = poly_mod(0b10, poly)

    def frobenius(steps):
        power = x
        for _ in range(steps):
            power = poly_mulmod(power, power, poly)
        return power

    if frobenius(degree) != x:
        return False
    for factor in prime_factors(degree):
        if poly_gcd(poly, frobenius(degree // factor) ^ x) != 1:
            return False
    return True


# Fingerprint

@functools.lru_cache(maxsize=1 << 17)
def fingerprint(window):
    """Remainder of the window's bits modulo P(x), one bit a step.

    This is the serial shift-register division of Kemnitz, "Test und
    Verlässlichkeit von Rechnern", section 4.1.2.3, started from a zero
    register. The first byte enters first and each byte enters MSB first, so
    the first bit is the highest power.
    """
    remainder = 0
    for byte in window:
        for bit in range(7, -1, -1):
            feedback = remainder >> (FP_DEGREE - 1)
            remainder = ((remainder << 1) & FP_MASK) | ((byte >> bit) & 1)
            if feedback:
                remainder ^= FP_POLY
    return remainder


def fingerprints(region):
    """Fingerprint of every window ending at p, None where the window starts before the packet."""
    values = [None] * len(region)
    for position in range(FIRST_WINDOW, len(region)):
        values[position] = fingerprint(bytes(region[position - FIRST_WINDOW:position + 1]))
    return values


# Winnowing

def winnow(values):
    """Robust winnowing, returns (p, q) for every anchor p first selected at q."""
    anchors = []
    selected = None
    for last in range(FIRST_SELECTION, len(values)):
        if selected is not None and selected >= last - WINNOW_SPAN + 1:
            if values[last] < values[selected]:
                selected = last
                anchors.append((selected, last))
            continue
        choice = last - WINNOW_SPAN + 1
        for position in range(choice + 1, last + 1):
            if values[position] <= values[choice]:
                choice = position
        selected = choice
        anchors.append((selected, last))
    return anchors


def rate_limit(anchors):
    """Keep the two lowest new anchors whose selecting position lies in each beat."""
    kept = []
    per_beat = Counter()
    for position, last in anchors:
        beat = last // BEAT_BYTES
        if per_beat[beat] < ANCHORS_PER_BEAT:
            kept.append((position, last))
        per_beat[beat] += 1
    return kept


# Partition

Result = namedtuple('Result', 'hit stale address back forward')


class Partition:
    def __init__(self, index, ext_bytes=EXT_BYTES):
        if ext_bytes not in EXT_BYTES_RANGE:
            raise ValueError('extension width %d outside 16 to 32' % ext_bytes)
        self.index = index
        self.ext_bytes = ext_bytes
        self.span_bytes = 2 * ext_bytes
        self.store = bytearray(STORE_BYTES)
        self.reset()

    def reset(self):
        # A core reset writes every cache way with zero (tag 0 at address 0), so a
        # lookup with partial tag 0 can hit address 0 once that byte is usable. The
        # store keeps its contents.
        self.cache = [[(0, 0)] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.write_address = 0
        self.advanced = 0
        self.round_robin = 0

    def store_packet(self, region):
        padded = -(-len(region) // CHUNK_BYTES) * CHUNK_BYTES
        data = bytes(region) + bytes(padded - len(region))
        for offset, byte in enumerate(data):
            self.store[(self.write_address + offset) % STORE_BYTES] = byte
        self.write_address = (self.write_address + padded) % STORE_SPACE
        self.advanced = min(self.advanced + padded, STORE_BYTES)

    def usable(self, address, start_address):
        # The chunk at the write address is not written yet, so a byte must lie at
        # least one byte behind it, also once the ring has lapped.
        behind_start = (start_address - address) % STORE_SPACE
        behind_write = (self.write_address - address) % STORE_SPACE
        lapped = self.advanced >= STORE_BYTES
        return (1 <= behind_start <= STORE_BYTES
                and 1 <= behind_write <= STORE_BYTES
                and (lapped or address < self.write_address))

    def count(self, packet, region_end, offset, address, step, limit, start_address):
        matched = 0
        while matched < limit:
            position = offset + step * matched
            location = (address + step * matched) % STORE_SPACE
            if not 0 <= position < region_end:
                break
            if not self.usable(location, start_address):
                break
            if packet[position] != self.store[location % STORE_BYTES]:
                break
            matched += 1
        return matched

    def lookup(self, packet, region_end, position, value, start_address):
        tag = (value >> 8) & 0xFFFF
        equal = [address for way_tag, address in self.cache[value & 0xFF] if way_tag == tag]
        if not equal:
            return Result(False, False, 0, 0, 0)

        # Only the lowest equal way is judged. After a reset the higher zero ways
        # also hold tag 0, and they must not turn a stale lookup into a hit.
        address = equal[0]
        if not self.usable(address, start_address):
            return Result(False, True, address, 0, 0)
        back = self.count(packet, region_end, position, address, -1, self.ext_bytes, start_address)
        forward = self.count(packet, region_end, position + 1, address + 1, 1, self.ext_bytes, start_address)
        return Result(True, False, address, back, forward)

    def insert(self, value, address):
        ways = self.cache[value & 0xFF]
        tag = (value >> 8) & 0xFFFF
        for way, entry in enumerate(ways):
            if entry[0] == tag:
                ways[way] = (tag, address % STORE_SPACE)
                return
        ways[self.round_robin] = (tag, address % STORE_SPACE)
        self.round_robin = (self.round_robin + 1) % CACHE_WAYS

    def widen(self, pointer):
        last = self.write_address - 1
        return (last - ((last - pointer) % STORE_BYTES)) % STORE_SPACE

    def continuation(self, packet, region_end, offset, pointer, forward, start_address):
        address = self.widen(pointer)
        if forward:
            return self.count(packet, region_end, offset + 1, address + 1, 1, self.span_bytes, start_address)
        return self.count(packet, region_end, offset - 1, address - 1, -1, self.span_bytes, start_address)


# Resolution

Match = namedtuple('Match', 'start end part address')


class Candidate:
    __slots__ = ('start', 'end', 'part', 'delta', 'back_full', 'end_full')

    def __init__(self, start, end, part, delta, back_full, end_full):
        self.start = start
        self.end = end
        self.part = part
        self.delta = delta
        self.back_full = back_full
        self.end_full = end_full

    @property
    def length(self):
        return self.end - self.start + 1


class Resolver:
    def __init__(self, packet, region_end, partitions, start_addresses, counters):
        self.packet = packet
        self.region_end = region_end
        self.partitions = partitions
        self.start_addresses = start_addresses
        self.counters = counters
        self.span_bytes = partitions[0].span_bytes
        self.open = None
        self.last = None
        self.pushed_end = -1
        self.matches = []
        self.seen = {}

    @property
    def floor(self):
        return self.pushed_end + 1

    def covered(self):
        return (self.last is not None and self.last.start <= self.floor
                and self.last.end >= self.region_end - 1)

    def take(self, hit):
        if self.open is not None and self.joins(hit):
            self.join(hit)
            return

        # A hit inside the last candidate that its partition sent to commit, in
        # the same alignment, compares bytes that were compared already.
        if self.was_seen(hit):
            return

        if self.open is not None:
            if self.forward_due(self.open):
                self.extend_forward(self.open)
                if self.joins(hit):
                    self.join(hit)
                    return
            self.commit(self.open)
            self.open = None

        # Once L runs from the floor to the region end, any later candidate would
        # end up inside L, so it is dropped before it can start a chain.
        if not self.covered():
            self.begin(hit)

    def finish(self):
        if self.open is not None:
            if self.forward_due(self.open):
                self.extend_forward(self.open)
            self.commit(self.open)
            self.open = None
        if self.last is not None:
            self.push(self.last)
            self.last = None
        return self.matches

    # Once L reaches the region end, a candidate that starts inside L ends
    # inside it whatever a forward chain finds, so it gets none.
    def forward_due(self, candidate):
        if not candidate.end_full or candidate.end >= self.region_end - 1:
            return False
        last = self.last
        return last is None or candidate.start < last.start or last.end < self.region_end - 1

    def was_seen(self, hit):
        if hit.part not in self.seen:
            return False
        delta, start, end = self.seen[hit.part]
        return hit.delta == delta and hit.start >= start and hit.end <= end

    def begin(self, hit):
        self.open = hit
        if hit.back_full and hit.start > self.floor:
            self.extend_back(hit)

    def joins(self, hit):
        return (hit.part == self.open.part
                and hit.delta == self.open.delta
                and hit.start <= self.open.end + 1)

    def join(self, hit):
        candidate = self.open
        candidate.start = min(candidate.start, hit.start)
        if hit.end > candidate.end:
            candidate.end = hit.end
            candidate.end_full = hit.end_full
        elif hit.end == candidate.end:
            candidate.end_full = candidate.end_full or hit.end_full

    def step(self, candidate, offset, forward):
        self.counters['continuations'] += 1
        pointer = (offset + candidate.delta) % STORE_BYTES
        partition = self.partitions[candidate.part]
        return partition.continuation(self.packet, self.region_end, offset, pointer, forward,
                                      self.start_addresses[candidate.part])

    def extend_back(self, candidate):
        while candidate.start > 0:
            length = min(self.span_bytes, candidate.start)
            matched = self.step(candidate, candidate.start, False)
            candidate.start -= matched
            if matched < length:
                break

    def extend_forward(self, candidate):
        while candidate.end < self.region_end - 1:
            length = min(self.span_bytes, self.region_end - 1 - candidate.end)
            matched = self.step(candidate, candidate.end, True)
            candidate.end += matched
            if matched < length:
                break
        candidate.end_full = False

    def commit(self, new):
        self.seen[new.part] = (new.delta, new.start, new.end)
        new.start = max(new.start, self.floor)
        if new.length < MIN_MATCH:
            return
        last = self.last
        if last is None:
            self.last = new
            return
        if new.start > last.end:
            self.push(last)
            self.last = new
            return
        if new.end < last.start:
            self.push(new)
            return

        # overlap, longest first and ties to L
        if new.start >= last.start and new.end <= last.end:
            return
        if new.length > last.length:
            if new.start > last.start:
                last.end = new.start - 1
                if last.length >= MIN_MATCH:
                    self.push(last)
            self.last = new
            return
        if new.end > last.end:
            new.start = last.end + 1
            if new.length >= MIN_MATCH:
                self.push(last)
                self.last = new
            return

        # A loser that keeps bytes below L goes out at once and becomes K, and L stays.
        new.end = last.start - 1
        if new.length >= MIN_MATCH:
            self.push(new)

    def push(self, candidate):
        address = (candidate.start + candidate.delta) % STORE_BYTES
        self.matches.append(Match(candidate.start, candidate.end, candidate.part, address))
        self.pushed_end = candidate.end


# Egress beats

Beat = namedtuple('Beat', 'start end token count data')


def copy_token(match):
    length = match.end - match.start + 1
    return (match.address
            | match.part << TOKEN_PART_LSB
            | length << TOKEN_LENGTH_LSB
            | TOKEN_COPY << TOKEN_KIND_LSB)


def literal_beats(packet, first, stop):
    beats = []
    while first < stop:
        word_end = min(stop, (first // BEAT_BYTES + 1) * BEAT_BYTES)
        chunk = bytes(packet[first:word_end])
        beats.append(Beat(False, False, False, len(chunk), int.from_bytes(chunk, 'little')))
        first = word_end
    return beats


def format_packet(packet, matches, reset_token):
    beats = []
    if reset_token:
        beats.append(Beat(False, False, True, 0, TOKEN_RESET << TOKEN_KIND_LSB))
    position = 0
    for match in matches:
        beats += literal_beats(packet, position, match.start)
        beats.append(Beat(False, False, True, 0, copy_token(match)))
        position = match.end + 1
    beats += literal_beats(packet, position, len(packet))
    beats[0] = beats[0]._replace(start=True)
    beats[-1] = beats[-1]._replace(end=True)
    return beats


# Encoder

def never(number, position):
    return False


class Encoder:
    """Untimed model of the encoder, one packet at a time.

    We resolve each packet as if it had closed before its first hit, so the
    region end is always min(length, 2048), and every operation is issued
    and answered in order. What depends on timing is left out: anchors
    dropped at a full anchor queue, hits lost at a full hit FIFO or behind a
    held close marker, and operations skipped because their bytes have left
    the copies (no ops_skipped counter). The continuations counter holds only
    the steps that decide the match, and the floor for a backward chain is
    taken after the previous candidate's commit, so the RTL can issue more
    steps. The owner's store write of a packet is taken as complete before
    the packet's operations read the store, which can only narrow the usable
    region against a timed design. With packets sent with gaps its tokens
    equal the RTL's, except for a pointer that lies less than the packet's
    length above the oldest byte of a lapped store ring. The hooks
    drop_anchor and lose_hit (packet number, anchor position) remove single
    lookups or hits to mimic a loaded system. ext_bytes is the extension
    width, the bytes a lookup compares each way.
    """

    def __init__(self, drop_anchor=never, lose_hit=never, ext_bytes=EXT_BYTES):
        self.drop_anchor = drop_anchor
        self.lose_hit = lose_hit
        self.ext_bytes = ext_bytes
        self.partitions = [Partition(index, ext_bytes) for index in range(PARTITIONS)]
        self.counters = Counter()
        self.lookups = []
        self.matches = []
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.packet_number = 0
        self.reset_token = True

    def encode(self, packet):
        number = self.packet_number
        owner = self.partitions[number % PARTITIONS]
        region_end = min(len(packet), MATCHABLE_BYTES)
        region = packet[:region_end]
        start_addresses = [partition.write_address for partition in self.partitions]
        owner.store_packet(region)

        counters = self.counters
        counters['packets_in'] += 1
        counters['bytes_in'] += len(packet)
        counters['long_bytes'] += len(packet) - region_end

        # anchors
        values = fingerprints(region)
        found = winnow(values)
        issued = rate_limit(found)
        counters['anchors_found'] += len(found)
        counters['anchors_dropped'] += len(found) - len(issued)

        # lookups and resolution
        resolver = Resolver(packet, region_end, self.partitions, start_addresses, counters)
        self.lookups = []
        for position, _ in issued:
            if self.drop_anchor(number, position):
                counters['anchors_dropped'] += 1
                continue
            value = values[position]
            results = [partition.lookup(packet, region_end, position, value, start_addresses[index])
                       for index, partition in enumerate(self.partitions)]
            owner.insert(value, start_addresses[owner.index] + position)
            self.lookups.append((position, results))
            counters['anchors_issued'] += 1
            counters['lookups'] += len(results)
            counters['hits'] += any(result.hit for result in results)
            counters['stale_hits'] += sum(result.stale for result in results)

            best = None
            for index, result in enumerate(results):
                if result.hit and (best is None or result.back + result.forward > results[best].back + results[best].forward):
                    best = index
            if best is None or results[best].back + results[best].forward < MIN_MATCH:
                continue
            if self.lose_hit(number, position):
                counters['hits_lost'] += 1
                continue
            result = results[best]
            delta = (result.address - position) % STORE_BYTES
            resolver.take(Candidate(position - result.back + 1, position + result.forward, best, delta,
                                    result.back == self.ext_bytes, result.forward == self.ext_bytes))
        self.matches = resolver.finish()

        beats = format_packet(packet, self.matches, self.reset_token)
        self.reset_token = False
        self.packet_number += 1
        counters['packets_out'] += 1
        counters['bytes_out'] += len(packet)
        counters['matches'] += len(self.matches)
        counters['bytes_replaced'] += sum(match.end - match.start + 1 for match in self.matches)
        return beats


def encode(packets, **hooks):
    encoder = Encoder(**hooks)
    beats = []
    for packet in packets:
        beats += encoder.encode(packet)
    return beats, encoder


# Decoder

class DecodeError(Exception):
    pass


class Decoder:
    def __init__(self):
        self.stores = None
        self.current = None

    def reset(self):
        self.stores = [bytearray(STORE_BYTES) for _ in range(PARTITIONS)]
        self.written = [bytearray(STORE_BYTES) for _ in range(PARTITIONS)]
        self.write_addresses = [0] * PARTITIONS
        self.packet_number = 0

    def feed(self, beat):
        kind = beat.data >> TOKEN_KIND_LSB
        is_reset = beat.token and kind == TOKEN_RESET
        if beat.start:
            if self.current is not None and not is_reset:
                raise DecodeError('packet start inside an open packet')
            self.current = bytearray()
        elif self.current is None:
            raise DecodeError('beat outside a packet')

        if is_reset:
            if not beat.start or beat.data != TOKEN_RESET << TOKEN_KIND_LSB:
                raise DecodeError('malformed reset token')
            self.reset()
        elif beat.token:
            self.copy(beat, kind)
        else:
            if not 1 <= beat.count <= BEAT_BYTES:
                raise DecodeError('literal beat with %d bytes' % beat.count)
            self.current += beat.data.to_bytes(BEAT_BYTES, 'little')[:beat.count]

        if not beat.end:
            return None
        packet = bytes(self.current)
        self.current = None
        self.store(packet)
        return packet

    def copy(self, beat, kind):
        if self.stores is None:
            raise DecodeError('copy token before a reset token')
        if kind != TOKEN_COPY or beat.count != 0:
            raise DecodeError('unknown token')
        address = beat.data & (STORE_BYTES - 1)
        part = (beat.data >> TOKEN_PART_LSB) & 0x3
        length = (beat.data >> TOKEN_LENGTH_LSB) & 0xFFF
        if beat.data >> 29 & ((1 << 33) - 1):
            raise DecodeError('token with nonzero reserved bits')
        if not MIN_MATCH <= length <= MATCHABLE_BYTES:
            raise DecodeError('token length %d' % length)
        for offset in range(length):
            location = (address + offset) % STORE_BYTES
            if not self.written[part][location]:
                raise DecodeError('token reads unwritten store byte %d of partition %d' % (location, part))
            self.current.append(self.stores[part][location])

    def store(self, packet):
        region = packet[:MATCHABLE_BYTES]
        padded = -(-len(region) // CHUNK_BYTES) * CHUNK_BYTES
        part = self.packet_number % PARTITIONS
        data = region + bytes(padded - len(region))
        for offset, byte in enumerate(data):
            location = (self.write_addresses[part] + offset) % STORE_BYTES
            self.stores[part][location] = byte
            self.written[part][location] = 1
        self.write_addresses[part] = (self.write_addresses[part] + padded) % STORE_BYTES
        self.packet_number += 1


def decode(beats):
    decoder = Decoder()
    packets = []
    for beat in beats:
        packet = decoder.feed(beat)
        if packet is not None:
            packets.append(packet)
    return packets


# Case files

def read_packets(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    packets = []
    index = 0
    while words[index] != 0:
        length = words[index]
        packets.append(bytes(words[index + 1:index + 1 + length]))
        index += 1 + length
    return packets


def main(arguments):
    parser = argparse.ArgumentParser(description='Encodes and decodes case files and prints their counters.')
    parser.add_argument('--ext-bytes', type=int, default=EXT_BYTES, help='extension width, 16 to 32')
    parser.add_argument('paths', nargs='+', metavar='PKTS')
    options = parser.parse_args(arguments)
    for path in options.paths:
        packets = read_packets(path)
        beats, encoder = encode(packets, ext_bytes=options.ext_bytes)
        if decode(beats) != packets:
            print('%s: decoded packets differ from the input' % path)
            return 1
        print(path)
        for name in sorted(encoder.counters):
            print('  %-16s %d' % (name, encoder.counters[name]))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
