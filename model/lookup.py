"""Lookup semantics and table builder"""

import random

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1

HIT = 0
MISS = 1
ERROR = 2

CRC_POLY = 0x04C11DB7
TRIE_LAST_OFFSET = 124


# build the byte table for the MSB-first CRC
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLY) & MASK32
            else:
                crc = (crc << 1) & MASK32
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32_key(key, seed):
    crc = seed & MASK32
    for shift in range(120, -8, -8):
        byte = (key >> shift) & 0xFF
        crc = ((crc << 8) & MASK32) ^ _CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc32_bits(key, seed):
    crc = seed & MASK32
    for bit in range(127, -1, -1):
        feedback = ((crc >> 31) ^ (key >> bit)) & 1
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def popcount(value):
    return bin(value).count("1")


class Descriptor:
    def __init__(self, kind="hash", base=0, log2_buckets=4, seed=MASK32):
        self.kind = kind
        self.base = base & MASK24
        self.log2_buckets = log2_buckets
        self.seed = seed & MASK32


# first access of a lookup
def first_access(descriptor, key, root):
    if descriptor.kind == "hash":
        bucket = crc32_key(key, descriptor.seed) & ((1 << descriptor.log2_buckets) - 1)
        vault = bucket & 0xF
        node = (descriptor.base + (bucket >> 4)) & MASK24
        return vault, node
    stride = (key >> 112) & 0xFFFF
    vault = stride & 0xF
    node = (root + (stride >> 4)) & MASK24
    return vault, node


class Walk:
    """Context of one lookup between node reads"""

    __slots__ = ("kind", "key", "offset", "best", "best_valid", "node")

    def __init__(self, kind, key, node):
        self.kind = kind
        self.key = key
        self.offset = 16
        self.best = 0
        self.best_valid = False
        self.node = node


# node step: returns ("next", node) or ("end", status, value)
def hash_step(walk, flit0, flit1):
    value = flit1 & ((1 << 30) - 1)
    next_node = (flit1 >> 32) & MASK24
    next_valid = (flit1 >> 56) & 1
    entry_valid = (flit1 >> 57) & 1
    if entry_valid and flit0 == walk.key:
        return ("end", HIT, value)
    if next_valid:
        walk.node = next_node
        return ("next", next_node)
    return ("end", MISS, 0)


def trie_step(walk, flit0, flit1):
    internal = flit0 & ((1 << 63) - 1)
    external = (flit0 >> 63) & ((1 << 64) - 1)
    child_base = flit1 & MASK24
    result_base = (flit1 >> 24) & MASK24
    offset = walk.offset

    # take the chunk and the prefix lengths to try
    if offset == TRIE_LAST_OFFSET:
        chunk = (walk.key & 0xF) << 2
        longest = 4
    else:
        chunk = (walk.key >> (122 - offset)) & 0x3F
        longest = 5

    # longest internal match
    for length in range(longest, -1, -1):
        index = (1 << length) - 1 + (chunk >> (6 - length))
        if (internal >> index) & 1:
            below = popcount(internal & ((1 << index) - 1))
            walk.best = (result_base + below) & MASK24
            walk.best_valid = True
            break

    # descend or end
    if offset != TRIE_LAST_OFFSET and (external >> chunk) & 1:
        rank = popcount(external & ((1 << chunk) - 1))
        walk.node = (child_base + rank) & MASK24
        walk.offset = offset + 6
        return ("next", walk.node)
    if walk.best_valid:
        return ("end", HIT, walk.best)
    return ("end", MISS, 0)


def node_step(walk, flit0, flit1):
    if walk.kind == "hash":
        return hash_step(walk, flit0, flit1)
    return trie_step(walk, flit0, flit1)


class VaultMemory:
    """Node store of the 16 vaults; an unwritten node reads as zero"""

    def __init__(self):
        self.nodes = [dict() for _ in range(16)]

    def write(self, vault, node, flit0, flit1):
        self.nodes[vault][node & MASK24] = (flit0 & MASK128, flit1 & MASK128)

    def read(self, vault, node):
        return self.nodes[vault].get(node & MASK24, (0, 0))


# whole lookup as the interface gives it
def lookup(memory, descriptor, key, root):
    vault, node = first_access(descriptor, key, root)
    walk = Walk(descriptor.kind, key, node)
    path = []
    while True:
        path.append(node)
        flit0, flit1 = memory.read(vault, node)
        outcome = node_step(walk, flit0, flit1)
        if outcome[0] == "end":
            return outcome[1], outcome[2], vault, path
        node = outcome[1]


class HashBuilder:
    def __init__(self, descriptor, overflow_start=None):
        self.descriptor = descriptor
        self.entries = {}
        buckets = 1 << descriptor.log2_buckets
        if overflow_start is None:
            overflow_start = descriptor.base + (buckets >> 4)
        self.overflow_start = overflow_start

    def add(self, key, value):
        self.entries[key & MASK128] = value & ((1 << 30) - 1)

    def build(self, memory):
        chains = {}
        for key, value in self.entries.items():
            vault, node = first_access(self.descriptor, key, 0)
            chains.setdefault((vault, node), []).append((key, value))
        cursor = [self.overflow_start] * 16
        for (vault, node), chain in sorted(chains.items()):
            nodes = [node]
            for _ in chain[1:]:
                nodes.append(cursor[vault] & MASK24)
                cursor[vault] += 1
            for position, (key, value) in enumerate(chain):
                flit1 = value | (1 << 57)
                if position + 1 < len(chain):
                    flit1 |= (nodes[position + 1] << 32) | (1 << 56)
                memory.write(vault, nodes[position], key, flit1)


class _TrieNode:
    __slots__ = ("internal", "children")

    def __init__(self):
        self.internal = {}
        self.children = set()


class TrieBuilder:
    """Tree-bitmap trie: 16-bit first stride, then stride 6"""

    def __init__(self, root=0, start=None, seed=1):
        self.root = root & MASK24
        self.start = start if start is not None else self.root + 4096
        self.rng = random.Random(seed)
        self.nodes = {}
        self.results = []

    def _node(self, offset, path):
        node = self.nodes.get((offset, path))
        if node is None:
            node = _TrieNode()
            self.nodes[(offset, path)] = node
        return node

    def _mark(self, offset, path, length, bits, prefix_length, payload):
        node = self._node(offset, path)
        index = (1 << length) - 1 + bits
        held = node.internal.get(index)
        if held is None or held[0] < prefix_length:
            node.internal[index] = (prefix_length, payload)

    # prefix is the key with the top `length` bits meaningful
    def add(self, prefix, length, payload):
        prefix &= MASK128
        if length < 16:
            top = prefix >> (128 - length) if length else 0
            span = 16 - length
            for low in range(1 << span):
                self._mark(16, (top << span) | low, 0, 0, length, payload)
            return
        offset = 16 + 6 * ((length - 16) // 6)
        if offset > TRIE_LAST_OFFSET:
            offset = TRIE_LAST_OFFSET
        inner = length - offset
        bits = (prefix >> (128 - length)) & ((1 << inner) - 1)
        for depth in range(16, offset, 6):
            parent = self._node(depth, prefix >> (128 - depth))
            parent.children.add((prefix >> (122 - depth)) & 0x3F)
        self._mark(offset, prefix >> (128 - offset), inner, bits, length, payload)

    def build(self, memory):
        """Lay out the nodes; child blocks get a random bank offset"""
        cursor = [self.start] * 16
        placed = {}
        pending = []
        for (offset, path) in self.nodes:
            if offset == 16:
                vault = path & 0xF
                placed[(offset, path)] = (vault, (self.root + (path >> 4)) & MASK24)
                pending.append((offset, path))
        pending.sort()
        while pending:
            offset, path = pending.pop()
            vault, index = placed[(offset, path)]
            node = self.nodes[(offset, path)]

            # result block in internal bit order
            result_base = len(self.results)
            internal = 0
            for bit in sorted(node.internal):
                internal |= 1 << bit
                self.results.append(node.internal[bit][1])

            # child block in chunk order
            external = 0
            child_base = 0
            if node.children:
                cursor[vault] += self.rng.randrange(16)
                child_base = cursor[vault] & MASK24
                cursor[vault] += len(node.children)
                for rank, chunk in enumerate(sorted(node.children)):
                    external |= 1 << chunk
                    child = (offset + 6, (path << 6) | chunk)
                    placed[child] = (vault, (child_base + rank) & MASK24)
                    pending.append(child)
            flit0 = internal | (external << 63)
            flit1 = child_base | (result_base << 24)
            memory.write(vault, index, flit0, flit1)
        return self.results


# longest-prefix match straight from the prefix list
def reference_match(prefixes, key):
    best = None
    for prefix, length, payload in prefixes:
        if length == 0 or (prefix >> (128 - length)) == (key >> (128 - length)):
            if best is None or length > best[0]:
                best = (length, payload)
    return best


def self_test():
    # check the CRC against CRC-32/MPEG-2 on "123456789"
    message = int.from_bytes(b"123456789", "big")
    crc = MASK32
    for byte in message.to_bytes(9, "big"):
        crc = ((crc << 8) & MASK32) ^ _CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    assert crc == 0x0376E6E7, hex(crc)
    rng = random.Random(7)
    for _ in range(50):
        key = rng.getrandbits(128)
        seed = rng.getrandbits(32)
        assert crc32_key(key, seed) == crc32_bits(key, seed)

    # check trie lookups against a linear longest match
    prefixes = []
    builder = TrieBuilder(root=0x100, seed=3)
    anchors = [rng.getrandbits(128) for _ in range(8)]
    for number in range(400):
        length = rng.choice([0, 4, 12, 16, 17, 21, 22, 23, 40, 64, 100, 123, 124, 127, 128])
        prefix = anchors[number % 8] ^ (rng.getrandbits(128) >> rng.randrange(14, 128))
        if length < 128:
            prefix &= ~((1 << (128 - length)) - 1) & MASK128
        prefixes.append((prefix, length, number))
        builder.add(prefix, length, number)
    memory = VaultMemory()
    results = builder.build(memory)
    descriptor = Descriptor("trie")
    checked = 0
    for number in range(600):
        key = anchors[number % 8] ^ (rng.getrandbits(128) >> rng.randrange(14, 129))
        expected = reference_match(prefixes, key)
        status, value, _, path = lookup(memory, descriptor, key, 0x100)
        assert len(path) <= 19
        if expected is None:
            assert status == MISS, (hex(key), status)
        else:
            assert status == HIT and results[value] == expected[1], (hex(key), value)
        checked += 1

    # check hash lookups with chains and a key that differs in key[127:112]
    descriptor = Descriptor("hash", base=0x2000, log2_buckets=6, seed=0x1234ABCD)
    hashes = HashBuilder(descriptor)
    keys = [rng.getrandbits(128) for _ in range(300)]
    for number, key in enumerate(keys):
        hashes.add(key, number)
    memory = VaultMemory()
    hashes.build(memory)
    for number, key in enumerate(keys):
        status, value, _, _ = lookup(memory, descriptor, key, 0)
        assert status == HIT and value == number
        status, value, _, _ = lookup(memory, descriptor, key ^ (1 << 120), 0)
        assert status == MISS and value == 0
    return checked


if __name__ == "__main__":
    print("lookup self-test: %d trie keys checked, pass" % self_test())
