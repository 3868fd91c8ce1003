#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mpv_model.py  Reference model of the verifier slice
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Keccak-f[1600] (FIPS 202, section 3)
# ----------------------------------------------------------------------------


def _rc_bit(t):
    # FIPS 202, algorithm 5
    if t % 255 == 0:
        return 1
    r = 1
    for _ in range(t % 255):
        r <<= 1
        if r & 0x100:
            r ^= 0x171
    return r & 1


def _round_constant(round_index):
    rc = 0
    for j in range(7):
        rc |= _rc_bit(j + 7 * round_index) << ((1 << j) - 1)
    return rc


def _rho_offsets():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = [_round_constant(i) for i in range(24)]
RHO_OFFSETS     = _rho_offsets()


def _rotate(lane, amount):
    amount %= 64
    return ((lane << amount) | (lane >> (64 - amount))) & MASK64


def keccak_round(lanes, round_index):
    # Theta
    column = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20] for x in range(5)]
    effect = [column[(x - 1) % 5] ^ _rotate(column[(x + 1) % 5], 1) for x in range(5)]
    theta = [lanes[i] ^ effect[i % 5] for i in range(25)]

    # Rho and pi
    moved = [0] * 25
    for x in range(5):
        for y in range(5):
            moved[y + 5 * ((2 * x + 3 * y) % 5)] = _rotate(theta[x + 5 * y], RHO_OFFSETS[x + 5 * y])

    # Chi
    chi = [0] * 25
    for y in range(5):
        for x in range(5):
            a = moved[x + 5 * y]
            b = moved[(x + 1) % 5 + 5 * y]
            c = moved[(x + 2) % 5 + 5 * y]
            chi[x + 5 * y] = a ^ (~b & MASK64 & c)

    # Iota
    chi[0] ^= ROUND_CONSTANTS[round_index]
    return chi


def keccak_f1600(lanes):
    for round_index in range(24):
        lanes = keccak_round(lanes, round_index)
    return lanes


# ----------------------------------------------------------------------------
# SHA3-256 (FIPS 202, section 6.1)
# ----------------------------------------------------------------------------

SHA3_256_RATE = 136


def sha3_256(message):
    padded = bytearray(message)
    padded.append(0x06)
    while len(padded) % SHA3_256_RATE:
        padded.append(0)
    padded[-1] |= 0x80

    lanes = [0] * 25
    for start in range(0, len(padded), SHA3_256_RATE):
        block = padded[start:start + SHA3_256_RATE]
        for j in range(SHA3_256_RATE // 8):
            lanes[j] ^= int.from_bytes(block[8 * j:8 * j + 8], "little")
        lanes = keccak_f1600(lanes)

    return b"".join(lanes[j].to_bytes(8, "little") for j in range(4))


def parent_digest(left, right):
    return sha3_256(left + right)


# ----------------------------------------------------------------------------
# Packet types, status codes, field layout
# ----------------------------------------------------------------------------

PKT_CONFIG   = 0
PKT_LEAVES   = 1
PKT_SIBLINGS = 2
PKT_RESERVED = 3

PASS              = 0
ROOT_MISMATCH     = 1
BAD_DEPTH         = 2
BAD_LEAF_COUNT    = 3
BAD_INDEX_ORDER   = 4
BAD_INDEX_RANGE   = 5
BAD_SIBLING_COUNT = 6
BAD_LENGTH        = 7
BAD_TYPE          = 8

ROOT_SLOTS = 64
MAX_DEPTH  = 32
MAX_LEAVES = 256
INDEX_MASK = (1 << 32) - 1

# Header fields as (low bit, width)
HEADER_FIELDS = {
    "depth": (0, 6),
    "root_slot": (8, 6),
    "batch_id": (16, 16),
    "leaf_count": (32, 9),
    "load_count": (48, 7),
    "load_base": (56, 6),
}

HEADER_USED = 0
for _low, _width in HEADER_FIELDS.values():
    HEADER_USED |= ((1 << _width) - 1) << _low
HEADER_UNUSED = ((1 << 256) - 1) & ~HEADER_USED


def digest_to_word(digest):
    return int.from_bytes(digest, "little")


def word_to_digest(word):
    return (word & ((1 << 256) - 1)).to_bytes(32, "little")


def field(word, name):
    low, width = HEADER_FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


def header_word(depth, root_slot, batch_id, leaf_count, load_count, load_base, junk=0):
    word = junk & HEADER_UNUSED
    values = {
        "depth": depth,
        "root_slot": root_slot,
        "batch_id": batch_id,
        "leaf_count": leaf_count,
        "load_count": load_count,
        "load_base": load_base,
    }
    for name, value in values.items():
        low, width = HEADER_FIELDS[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def result_word(status, batch_id, nodes):
    word = status & 0xF
    word |= (batch_id & 0xFFFF) << 16
    if status in (PASS, ROOT_MISMATCH):
        word |= (nodes & 0xFFFF) << 32
    return word


def leaf_packet_beats(leaf_count):
    return leaf_count + (leaf_count + 7) // 8


# ----------------------------------------------------------------------------
# Level walk (section 4.2)
# ----------------------------------------------------------------------------


def sibling_need(depth, indices):
    """Siblings consumed and parents hashed over levels 0 to depth - 1."""
    level = list(indices)
    siblings = 0
    hashed = 0
    for _ in range(depth):
        parents = []
        position = 0
        while position < len(level):
            index = level[position]
            paired = position + 1 < len(level) and index % 2 == 0 and level[position + 1] == index + 1
            if paired:
                position += 2
            else:
                siblings += 1
                position += 1
            parents.append(index >> 1)
            hashed += 1
        level = parents
    return siblings, hashed, level


def hash_levels(depth, leaves, next_sibling):
    """Hash a batch. leaves is [(index, digest)], next_sibling() gives the
    next sibling digest. Returns (top level as [(index, digest)], hashed)."""
    level = list(leaves)
    hashed = 0
    for _ in range(depth):
        parents = []
        position = 0
        while position < len(level):
            index, digest = level[position]
            paired = (position + 1 < len(level) and index % 2 == 0
                      and level[position + 1][0] == index + 1)
            if paired:
                parent = parent_digest(digest, level[position + 1][1])
                position += 2
            else:
                sibling = next_sibling()
                if index & 1:
                    parent = parent_digest(sibling, digest)
                else:
                    parent = parent_digest(digest, sibling)
                position += 1
            parents.append((index >> 1, parent))
            hashed += 1
        level = parents
    return level, hashed


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------


class Beat:
    __slots__ = ("data", "tuser", "tlast")

    def __init__(self, data, tuser, tlast):
        self.data = data
        self.tuser = tuser
        self.tlast = tlast


def make_packet(words, tuser, last_at=None):
    """Beats of one packet. last_at moves in_tlast to another beat (a length
    fault); by default it is on the final beat."""
    if last_at is None:
        last_at = len(words) - 1
    return [Beat(word, tuser, position == last_at) for position, word in enumerate(words[:last_at + 1])]


def config_words(depth, root_slot, batch_id, leaf_count, roots=(), load_base=0, load_count=None, junk=0):
    if load_count is None:
        load_count = len(roots)
    words = [header_word(depth, root_slot, batch_id, leaf_count, load_count, load_base, junk)]
    words.extend(digest_to_word(root) if isinstance(root, bytes) else root for root in roots)
    return words


def leaf_words(indices, digests, lane_junk=()):
    words = []
    for group in range(0, len(indices), 8):
        index_word = 0
        members = indices[group:group + 8]
        for lane, index in enumerate(members):
            index_word |= (index & INDEX_MASK) << (32 * lane)
        for lane in range(len(members), 8):
            if lane_junk:
                index_word |= (lane_junk[lane] & INDEX_MASK) << (32 * lane)
        words.append(index_word)
        words.extend(digest_to_word(d) for d in digests[group:group + 8])
    return words


def sibling_words(count, digests, junk=0):
    header = (count & 0xFFFF) | ((junk << 16) & ((1 << 256) - 1) & ~0xFFFF)
    return [header] + [digest_to_word(d) for d in digests]


# ----------------------------------------------------------------------------
# Stream model of the slice (sections 3 and 4)
# ----------------------------------------------------------------------------


class Outcome:
    """Result of one batch: the word, and every status its faults allow."""

    def __init__(self, word, statuses):
        self.word = word
        self.statuses = set(statuses)

    @property
    def status(self):
        return self.word & 0xF

    @property
    def nodes(self):
        return (self.word >> 32) & 0xFFFF

    @property
    def mask(self):
        mask = 0
        for status in self.statuses:
            mask |= 1 << status
        return mask


class Slice:
    """Consumes ingress beats and gives result words, as the interface
    describes. Packets are delimited by in_tlast alone."""

    def __init__(self):
        self.roots = [None] * ROOT_SLOTS
        self.packet = []
        self.batch = None
        self.outcomes = []

    def reset_core(self):
        self.packet = []
        self.batch = None

    def beat(self, beat):
        self.packet.append(beat)
        if not beat.tlast:
            return None
        packet, self.packet = self.packet, []
        return self._packet_done(packet)

    def _packet_done(self, packet):
        if self.batch is None:
            if packet[0].tuser == PKT_CONFIG:
                self.batch = [packet]
                self._root_loads(packet)
            return None
        self.batch.append(packet)
        if len(self.batch) < 3:
            return None
        batch, self.batch = self.batch, None
        outcome = self.evaluate(batch)
        self.outcomes.append(outcome)
        return outcome

    def _root_loads(self, packet):
        # Roots are written as their beats arrive, whatever else is wrong,
        # and beats past load_count are dropped
        load_count = field(packet[0].data, "load_count")
        load_base = field(packet[0].data, "load_base")
        for position in range(1, min(load_count, len(packet) - 1) + 1):
            self.roots[(load_base + position - 1) % ROOT_SLOTS] = packet[position].data

    def evaluate(self, batch):
        config, leaves, siblings = batch
        header = config[0].data
        depth = field(header, "depth")
        root_slot = field(header, "root_slot")
        batch_id = field(header, "batch_id")
        leaf_count = field(header, "leaf_count")
        load_count = field(header, "load_count")
        faults = set()

        # Configuration packet
        if len(config) != load_count + 1:
            faults.add(BAD_LENGTH)
        if depth == 0 or depth > MAX_DEPTH:
            faults.add(BAD_DEPTH)
        if leaf_count == 0 or leaf_count > MAX_LEAVES:
            faults.add(BAD_LEAF_COUNT)

        # Packet order
        if leaves[0].tuser != PKT_LEAVES or siblings[0].tuser != PKT_SIBLINGS:
            faults.add(BAD_TYPE)

        # Leaf packet
        indices = []
        digests = []
        leaves_whole = leaves[0].tuser == PKT_LEAVES
        if leaves[0].tuser == PKT_LEAVES:
            if len(leaves) != leaf_packet_beats(leaf_count):
                faults.add(BAD_LENGTH)
                leaves_whole = len(leaves) > leaf_packet_beats(leaf_count)
            position = 0
            while position < len(leaves) and len(indices) < leaf_count:
                index_word = leaves[position].data
                position += 1
                for lane in range(8):
                    if len(indices) == leaf_count or position >= len(leaves):
                        break
                    indices.append((index_word >> (32 * lane)) & INDEX_MASK)
                    digests.append(word_to_digest(leaves[position].data))
                    position += 1
            for earlier, later in zip(indices, indices[1:]):
                if later <= earlier:
                    faults.add(BAD_INDEX_ORDER)
            if depth < 32 and any(index >= (1 << depth) for index in indices):
                faults.add(BAD_INDEX_RANGE)

        # Sibling packet
        count = siblings[0].data & 0xFFFF
        if siblings[0].tuser == PKT_SIBLINGS:
            if len(siblings) != count + 1:
                faults.add(BAD_LENGTH)
            # The count is judged only against a whole leaf set, and against
            # the sorted set where the order is wrong
            if leaves_whole:
                walk = sorted(set(indices)) if BAD_INDEX_ORDER in faults else indices
                need, _, _ = sibling_need(depth, walk)
                if need != count:
                    faults.add(BAD_SIBLING_COUNT)

        if faults:
            return Outcome(result_word(min(faults), batch_id, 0), faults)

        supply = iter(word_to_digest(beat.data) for beat in siblings[1:])
        top, hashed = hash_levels(depth, list(zip(indices, digests)), lambda: next(supply))
        assert len(top) == 1 and top[0][0] == 0
        root = self.roots[root_slot]
        if root is None:
            raise ValueError("batch %#x reads root slot %d, which was never loaded" % (batch_id, root_slot))
        status = PASS if digest_to_word(top[0][1]) == root else ROOT_MISMATCH
        return Outcome(result_word(status, batch_id, hashed), [status])


# ----------------------------------------------------------------------------
# Batch construction
# ----------------------------------------------------------------------------


class Batch:
    """A valid batch: leaves, siblings in consumption order and its root."""

    def __init__(self, depth, indices, random, batch_id=0, root_slot=0):
        self.depth = depth
        self.indices = list(indices)
        self.batch_id = batch_id
        self.root_slot = root_slot
        self.leaves = [random.randbytes(32) for _ in self.indices]
        self.siblings = []

        def supply():
            digest = random.randbytes(32)
            self.siblings.append(digest)
            return digest

        top, self.nodes = hash_levels(depth, list(zip(self.indices, self.leaves)), supply)
        assert len(top) == 1 and top[0][0] == 0, "indices do not form one tree"
        self.root = top[0][1]

    @property
    def leaf_count(self):
        return len(self.indices)
