#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ----------------------------------------------------------------------------

import hashlib
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mpv_model as m


def h(left, right):
    return hashlib.sha3_256(left + right).digest()


def digests(rng, count):
    return [rng.randbytes(32) for _ in range(count)]


class Source:
    def __init__(self, items):
        self.items = list(items)
        self.used = 0

    def __call__(self):
        self.used += 1
        return self.items[self.used - 1]


# ----------------------------------------------------------------------------
# Permutation and hash
# ----------------------------------------------------------------------------


class KeccakTest(unittest.TestCase):

    def test_zero_state(self):
        # Known answer of Keccak-f[1600] on the all-zero state
        lanes = m.keccak_f1600([0] * 25)
        self.assertEqual(lanes[0], 0xF1258F7940E1DDE7)
        self.assertEqual(lanes[1], 0x84D5CCF933C0478A)

    def test_constants(self):
        self.assertEqual(m.ROUND_CONSTANTS[0], 0x0000000000000001)
        self.assertEqual(m.ROUND_CONSTANTS[1], 0x0000000000008082)
        self.assertEqual(m.ROUND_CONSTANTS[23], 0x8000000080008008)
        self.assertEqual(m.RHO_OFFSETS[:5], [0, 1, 62, 28, 27])
        self.assertEqual(m.RHO_OFFSETS[24], 14)

    def test_sha3_abc(self):
        expected = "3a985da74fe225b2045c172d6bd390bd855f086e3e9d525b46bfe24511431532"
        self.assertEqual(m.sha3_256(b"abc").hex(), expected)
        self.assertEqual(m.sha3_256(b"").hex(),
                         "a7ffc6f8bf1ed76651c14756a061d662f580ff4de43b49fa82d80a4b80f8434a")

    def test_sha3_lengths(self):
        rng = random.Random(1)
        for length in list(range(0, 140)) + [200, 271, 272, 273, 1000]:
            message = rng.randbytes(length)
            self.assertEqual(m.sha3_256(message), hashlib.sha3_256(message).digest(), length)

    def test_parent(self):
        rng = random.Random(2)
        for _ in range(50):
            left, right = rng.randbytes(32), rng.randbytes(32)
            self.assertEqual(m.parent_digest(left, right), h(left, right))


# ----------------------------------------------------------------------------
# Level walk on hand-checked trees
# ----------------------------------------------------------------------------


class TreeTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(3)

    def walk(self, depth, indices, siblings):
        leaves = digests(self.rng, len(indices))
        source = Source(siblings)
        top, hashed = m.hash_levels(depth, list(zip(indices, leaves)), source)
        return leaves, top, hashed, source.used

    def test_pair_at_depth_1(self):
        leaves, top, hashed, used = self.walk(1, [0, 1], [])
        self.assertEqual(top, [(0, h(leaves[0], leaves[1]))])
        self.assertEqual((hashed, used), (1, 0))

    def test_right_leaf_at_depth_1(self):
        sibling = digests(self.rng, 1)
        leaves, top, hashed, used = self.walk(1, [1], sibling)
        self.assertEqual(top, [(0, h(sibling[0], leaves[0]))])
        self.assertEqual((hashed, used), (1, 1))

    def test_leaves_0_2_at_depth_2(self):
        s = digests(self.rng, 2)
        leaves, top, hashed, used = self.walk(2, [0, 2], s)
        level1 = [h(leaves[0], s[0]), h(leaves[1], s[1])]
        self.assertEqual(top, [(0, h(level1[0], level1[1]))])
        self.assertEqual((hashed, used), (3, 2))

    def test_leaves_4_5_9_at_depth_4(self):
        s = digests(self.rng, 5)
        leaves, top, hashed, used = self.walk(4, [4, 5, 9], s)
        node_1_2 = h(leaves[0], leaves[1])
        node_1_4 = h(s[0], leaves[2])
        node_2_1 = h(node_1_2, s[1])
        node_2_2 = h(node_1_4, s[2])
        node_3_0 = h(s[3], node_2_1)
        node_3_1 = h(node_2_2, s[4])
        self.assertEqual(top, [(0, h(node_3_0, node_3_1))])
        self.assertEqual((hashed, used), (7, 5))

    def test_dense_depth_2(self):
        leaves, top, hashed, used = self.walk(2, [0, 1, 2, 3], [])
        expected = h(h(leaves[0], leaves[1]), h(leaves[2], leaves[3]))
        self.assertEqual(top, [(0, expected)])
        self.assertEqual((hashed, used), (3, 0))

    def test_odd_neighbours_do_not_pair(self):
        s = digests(self.rng, 3)
        leaves, top, hashed, used = self.walk(2, [1, 2], s)
        level1 = [h(s[0], leaves[0]), h(leaves[1], s[1])]
        self.assertEqual(top, [(0, h(level1[0], level1[1]))])
        self.assertEqual(used, 2)

    def test_workload_shape(self):
        indices = [(block << 8) | 17 for block in range(256)]
        siblings, hashed, top = m.sibling_need(16, indices)
        self.assertEqual((siblings, hashed, top), (2048, 2303, [0]))


# ----------------------------------------------------------------------------
# Packets and result words
# ----------------------------------------------------------------------------


def stream(slice_, packets):
    outcomes = []
    for packet in packets:
        for beat in packet:
            outcome = slice_.beat(beat)
            if outcome is not None:
                outcomes.append(outcome)
    return outcomes


class PacketTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(4)

    def test_header_layout(self):
        word = m.header_word(17, 33, 0xBEEF, 256, 64, 63)
        self.assertEqual(word & 0x3F, 17)
        self.assertEqual((word >> 8) & 0x3F, 33)
        self.assertEqual((word >> 16) & 0xFFFF, 0xBEEF)
        self.assertEqual((word >> 32) & 0x1FF, 256)
        self.assertEqual((word >> 48) & 0x7F, 64)
        self.assertEqual((word >> 56) & 0x3F, 63)

    def test_digest_bytes(self):
        digest = bytes(range(32))
        word = m.digest_to_word(digest)
        self.assertEqual(word & 0xFF, 0)
        self.assertEqual((word >> 64) & 0xFF, 8)
        self.assertEqual(m.word_to_digest(word), digest)

    def test_leaf_layout(self):
        indices = list(range(100, 110))
        leaves = digests(self.rng, 10)
        words = m.leaf_words(indices, leaves)
        self.assertEqual(len(words), m.leaf_packet_beats(10))
        self.assertEqual((words[0] >> 32 * 7) & 0xFFFFFFFF, 107)
        self.assertEqual(words[9] & 0xFFFFFFFF, 108)
        self.assertEqual(words[11], m.digest_to_word(leaves[9]))

    def test_result_word(self):
        self.assertEqual(m.result_word(m.PASS, 0x1234, 7), 0x0000000712340000)
        self.assertEqual(m.result_word(m.BAD_TYPE, 0xFFFF, 7), 0x00000000FFFF0008)

    def batch_packets(self, batch, batch_id, slot, **change):
        config = m.make_packet(m.config_words(batch.depth, slot, batch_id, batch.leaf_count, [batch.root], slot),
                               m.PKT_CONFIG)
        leaves = m.make_packet(m.leaf_words(batch.indices, batch.leaves), m.PKT_LEAVES)
        siblings = m.make_packet(m.sibling_words(len(batch.siblings), batch.siblings), m.PKT_SIBLINGS)
        return [config, leaves, siblings]

    def test_pass_and_mismatch(self):
        slice_ = m.Slice()
        batch = m.Batch(4, [4, 5, 9], self.rng)
        outcomes = stream(slice_, self.batch_packets(batch, 0x55, 3))
        self.assertEqual([o.word for o in outcomes], [m.result_word(m.PASS, 0x55, 7)])
        other = m.Batch(4, [4, 5, 9], self.rng)
        packets = self.batch_packets(other, 0x56, 3)
        packets[0] = m.make_packet(m.config_words(4, 3, 0x56, 3, []), m.PKT_CONFIG)
        outcomes = stream(slice_, packets)
        self.assertEqual([o.word for o in outcomes], [m.result_word(m.ROOT_MISMATCH, 0x56, 7)])

    def test_stray_and_types(self):
        slice_ = m.Slice()
        batch = m.Batch(2, [0, 2], self.rng)
        good = self.batch_packets(batch, 9, 1)
        stray = m.make_packet([1, 2], m.PKT_SIBLINGS)
        self.assertEqual(stream(slice_, [stray]), [])
        outcomes = stream(slice_, [good[0], good[2], good[2]])
        self.assertEqual(outcomes[0].statuses, {m.BAD_TYPE})
        outcomes = stream(slice_, [good[0], good[1], good[0]])
        self.assertEqual(outcomes[0].statuses, {m.BAD_TYPE})
        outcomes = stream(slice_, good)
        self.assertEqual(outcomes[0].statuses, {m.PASS})

    def test_single_faults(self):
        slice_ = m.Slice()
        batch = m.Batch(3, [1, 2, 6], self.rng)
        config, leaves, siblings = self.batch_packets(batch, 7, 2)
        stream(slice_, [config, leaves, siblings])

        def run(packets):
            return stream(slice_, packets)[0].statuses

        def header(**fields):
            values = dict(depth=3, root_slot=2, batch_id=7, leaf_count=3, load_count=0, load_base=0)
            values.update(fields)
            return m.make_packet([m.header_word(**values)], m.PKT_CONFIG)

        self.assertEqual(run([header(depth=0), leaves, siblings]),
                         {m.BAD_DEPTH, m.BAD_INDEX_RANGE, m.BAD_SIBLING_COUNT})
        self.assertEqual(run([header(leaf_count=4), leaves, siblings]), {m.BAD_LENGTH})
        swapped = m.make_packet(m.leaf_words([2, 1, 6], batch.leaves), m.PKT_LEAVES)
        self.assertEqual(run([header(), swapped, siblings]), {m.BAD_INDEX_ORDER})
        self.assertEqual(run([header(depth=2), leaves, siblings]), {m.BAD_INDEX_RANGE})
        fewer = m.make_packet(m.sibling_words(len(batch.siblings) - 1, batch.siblings[:-1]), m.PKT_SIBLINGS)
        self.assertEqual(run([header(), leaves, fewer]), {m.BAD_SIBLING_COUNT})
        short = m.make_packet(m.sibling_words(len(batch.siblings), batch.siblings), m.PKT_SIBLINGS, 1)
        self.assertEqual(run([header(), leaves, short]), {m.BAD_LENGTH})
        long_config = m.make_packet([m.header_word(3, 2, 7, 3, 1, 2), 5, 6], m.PKT_CONFIG)
        self.assertEqual(run([long_config, leaves, siblings]), {m.BAD_LENGTH})
        self.assertEqual(slice_.roots[2], 5)
        self.assertIsNone(slice_.roots[3])


if __name__ == "__main__":
    unittest.main()
