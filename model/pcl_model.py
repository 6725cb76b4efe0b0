# Sortie-PCL reference model

TUPLE_TABLES = 3
SLICES = 4
ROWS = 256
ACTIONS = 4096
BITMAP_ROWS = 64

# commands
CMD_INSERT = 0x1
CMD_TUPLE_WRITE = 0x2
CMD_TUPLE_DELETE = 0x3
CMD_LEAF_WRITE = 0x4
CMD_NODE_WRITE = 0x5
CMD_MASK_WRITE = 0x6
CMD_ROOT_WRITE = 0x7
CMD_ACTION_WRITE = 0x8
CMD_DEFAULT_WRITE = 0x9
CMD_HIT_READ_CLEAR = 0xA

# error codes
ERR_NONE = 0
ERR_ILLEGAL = 1
ERR_OCCUPIED = 2
ERR_CORE_RESET = 3

# register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CMD = 0x008
ADDR_RESULT = 0x00C
ADDR_HITS_LO = 0x010
ADDR_HITS_HI = 0x014
ADDR_KEY0 = 0x020
ADDR_RULE = 0x030
ADDR_MASK = 0x034
ADDR_DATA0 = 0x040
ID_VALUE = 0x50434C00 + TUPLE_TABLES

# staging registers in the order the testbench numbers them
STAGING = ([ADDR_KEY0 + 4 * i for i in range(4)] + [ADDR_RULE, ADDR_MASK]
           + [ADDR_DATA0 + 4 * i for i in range(12)])

# key fields: (lsb, width)
VNI = (104, 24)
SRC = (72, 32)
DST = (40, 32)
SPORT = (24, 16)
DPORT = (8, 16)
PROTO = (0, 8)
CUT_FIELDS = [VNI, SRC, DST, SPORT, DPORT, PROTO]

MASK_VNI = 1 << 12
MASK_SPORT = 1 << 13
MASK_DPORT = 1 << 14
MASK_PROTO = 1 << 15


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def key_field(key, field):
    return bits(key, *field)


def make_key(vni=0, src=0, dst=0, sport=0, dport=0, proto=0):
    return (vni << 104) | (src << 72) | (dst << 40) | (sport << 24) | (dport << 8) | proto


def crc16(data, crc=0xFFFF):
    for byte in data:
        for i in range(7, -1, -1):
            top = ((crc >> 15) ^ (byte >> i)) & 1
            crc = (crc << 1) & 0xFFFF
            if top:
                crc ^= 0x1021
    return crc


def key_hash(masked_key):
    return crc16(masked_key.to_bytes(16, "big"))


def prefix_keep(length):
    length = min(length, 32)
    return ((1 << length) - 1) << (32 - length)


def mask_bits(mask):
    keep = 0
    if mask & MASK_VNI:
        keep |= ((1 << 24) - 1) << VNI[0]
    keep |= prefix_keep(bits(mask, 0, 6)) << SRC[0]
    keep |= prefix_keep(bits(mask, 6, 6)) << DST[0]
    if mask & MASK_SPORT:
        keep |= 0xFFFF << SPORT[0]
    if mask & MASK_DPORT:
        keep |= 0xFFFF << DPORT[0]
    if mask & MASK_PROTO:
        keep |= 0xFF << PROTO[0]
    return keep


def apply_mask(key, mask):
    return key & mask_bits(mask)


def make_mask(src_len=0, dst_len=0, vni=False, sport=False, dport=False, proto=False):
    return (src_len | (dst_len << 6) | (MASK_VNI if vni else 0) | (MASK_SPORT if sport else 0)
            | (MASK_DPORT if dport else 0) | (MASK_PROTO if proto else 0))


def rule_word(priority, rule_id, valid=1):
    return (valid << 33) | (priority << 17) | (rule_id << 5)


# cut settings, shared by the root cut and the node
def make_cut(base=0, field0=6, offset0=0, width0=0, field1=6, offset1=0, width1=0):
    return (base | (field0 << 8) | (offset0 << 11) | (width0 << 16) | (field1 << 20)
            | (offset1 << 23) | (width1 << 28))


def cut_value(key, field, offset, width):
    width = min(width, 8)
    value = key_field(key, CUT_FIELDS[field]) if field < 6 else 0
    return (value >> offset) & ((1 << width) - 1)


def cut_index(settings, key):
    base = bits(settings, 0, 8)
    cut0 = cut_value(key, bits(settings, 8, 3), bits(settings, 11, 5), bits(settings, 16, 4))
    width1 = min(bits(settings, 28, 4), 8)
    cut1 = cut_value(key, bits(settings, 20, 3), bits(settings, 23, 5), width1)
    return (base + (cut0 << width1) + cut1) % 256


def make_node(cut, vni=0, vni_enable=False, valid=True):
    return cut | (vni << 32) | ((1 if vni_enable else 0) << 56) | ((1 if valid else 0) << 63)


def make_range_rule(priority, rule_id, src=0, src_len=0, dst=0, dst_len=0,
                    sport=(0, 0xFFFF), dport=(0, 0xFFFF), proto=0, proto_any=True, valid=True):
    return (((1 if valid else 0) << 191) | (priority << 175) | (rule_id << 163) | (src << 131)
            | (src_len << 125) | (dst << 93) | (dst_len << 87) | (sport[0] << 71) | (sport[1] << 55)
            | (dport[0] << 39) | (dport[1] << 23) | (proto << 15) | ((1 if proto_any else 0) << 14))


def range_fields(rule):
    return {
        "valid": bits(rule, 191, 1),
        "priority": bits(rule, 175, 16),
        "rule_id": bits(rule, 163, 12),
        "src": bits(rule, 131, 32),
        "src_len": bits(rule, 125, 6),
        "dst": bits(rule, 93, 32),
        "dst_len": bits(rule, 87, 6),
        "sport": (bits(rule, 71, 16), bits(rule, 55, 16)),
        "dport": (bits(rule, 39, 16), bits(rule, 23, 16)),
        "proto": bits(rule, 15, 8),
        "proto_any": bits(rule, 14, 1),
    }


def range_match(rule, key):
    f = range_fields(rule)
    if not f["valid"]:
        return False
    src_keep = prefix_keep(f["src_len"])
    dst_keep = prefix_keep(f["dst_len"])
    if (key_field(key, SRC) ^ f["src"]) & src_keep:
        return False
    if (key_field(key, DST) ^ f["dst"]) & dst_keep:
        return False
    if not f["sport"][0] <= key_field(key, SPORT) <= f["sport"][1]:
        return False
    if not f["dport"][0] <= key_field(key, DPORT) <= f["dport"][1]:
        return False
    return bool(f["proto_any"]) or key_field(key, PROTO) == f["proto"]


def better(a, b):
    """True when candidate a = (priority, rule_id, slice) beats b."""
    if b is None:
        return True
    if a[0] != b[0]:
        return a[0] > b[0]
    if a[1] != b[1]:
        return a[1] < b[1]
    return a[2] < b[2]


class Slice:
    def __init__(self):
        self.clear()

    def clear(self):
        self.masks = [0] * TUPLE_TABLES
        self.tuple_key = [[0] * ROWS for _ in range(TUPLE_TABLES)]
        self.tuple_word = [[0] * ROWS for _ in range(TUPLE_TABLES)]
        self.node = [0] * ROWS
        self.leaf = [0] * ROWS
        self.root = 0

    def tuple_hits(self, key):
        hits = []
        for t in range(TUPLE_TABLES):
            masked = apply_mask(key, self.masks[t])
            row = key_hash(masked) & 0xFF
            word = self.tuple_word[t][row]
            if self.tuple_key[t][row] == masked and bits(word, 33, 1):
                hits.append((bits(word, 17, 16), bits(word, 5, 12), t, row))
        return hits

    def tree_path(self, key):
        node_index = cut_index(self.root, key)
        node = self.node[node_index]
        if not bits(node, 63, 1):
            return node_index, None
        if bits(node, 56, 1) and bits(node, 32, 24) != key_field(key, VNI):
            return node_index, None
        return node_index, cut_index(node & 0xFFFFFFFF, key)

    def range_hits(self, key):
        node_index, leaf_index = self.tree_path(key)
        if leaf_index is None:
            return []
        bucket = self.leaf[leaf_index]
        hits = []
        for half in range(2):
            rule = bits(bucket, 192 * half, 192)
            if range_match(rule, key):
                hits.append((bits(rule, 175, 16), bits(rule, 163, 12), leaf_index, half))
        return hits

    def lookup(self, key):
        """Best hit of the slice as (priority, rule_id, source), source naming where it came from."""
        best = None
        source = None
        for prio, rid, t, row in self.tuple_hits(key):
            if better((prio, rid, 0), best):
                best, source = (prio, rid, 0), ("tuple", t, row)
        for prio, rid, leaf, half in self.range_hits(key):
            if better((prio, rid, 0), best):
                best, source = (prio, rid, 0), ("leaf", leaf, half)
        if best is None:
            return None
        return best[0], best[1], source


class Result:
    __slots__ = ("hit", "rule_id", "action", "slice", "source")

    def __init__(self, hit, rule_id, action, slice_=None, source=None):
        self.hit = hit
        self.rule_id = rule_id
        self.action = action
        self.slice = slice_
        self.source = source

    def key(self):
        return (self.hit, self.rule_id, self.action)


class Classifier:
    """Port-level state of sortie_pcl: tables, update engine and the command registers."""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.core_reset()

    def core_reset(self):
        for s in self.slices:
            s.clear()
        self.actions = [0] * ACTIONS
        self.default_action = 0
        self.bitmap = [0] * BITMAP_ROWS
        self.occupied = [[[False] * ROWS for _ in range(TUPLE_TABLES)] for _ in range(SLICES)]

    # lookups
    def lookup(self, key, record=True):
        best = None
        winner = None
        for s, sl in enumerate(self.slices):
            found = sl.lookup(key)
            if found and better((found[0], found[1], s), best):
                best = (found[0], found[1], s)
                winner = found[2]
        if best is None:
            return Result(0, 0, self.default_action)
        rule_id = best[1]
        if record:
            self.bitmap[rule_id >> 6] |= 1 << (rule_id & 63)
        return Result(1, rule_id, self.actions[rule_id], best[2], winner)

    # commands
    def execute(self, cmd, staged):
        """Carry out one command. Returns (RESULT word, update slots taken, HITS or None)."""
        opcode = bits(cmd, 0, 4)
        s = bits(cmd, 4, 2)
        t = bits(cmd, 6, 2)
        row = bits(cmd, 8, 10)
        sl = self.slices[s]
        key = staged.get("key")
        rule = staged.get("rule")
        mask = staged.get("mask")
        data = staged.get("data")

        if opcode in (CMD_TUPLE_WRITE, CMD_TUPLE_DELETE, CMD_MASK_WRITE) and t >= TUPLE_TABLES:
            return ERR_ILLEGAL, 0, None

        if opcode == CMD_INSERT:
            mask16 = mask & 0xFFFF
            masked = apply_mask(key, mask16)
            crc = key_hash(masked)
            hash_row = crc & 0xFF
            for table in range(TUPLE_TABLES):
                if sl.masks[table] == mask16 and not self.occupied[s][table][hash_row]:
                    sl.tuple_key[table][hash_row] = masked
                    sl.tuple_word[table][hash_row] = rule_word(bits(rule, 0, 16), bits(rule, 16, 12))
                    self.occupied[s][table][hash_row] = True
                    return (1 << 2) | (table << 3) | (hash_row << 8) | (crc << 16), 1, None
            leaf = row & 0xFF
            assert row < ROWS, "leaf row out of range"
            sl.leaf[leaf] = data
            return (leaf << 8) | (crc << 16), 1, None

        if opcode == CMD_TUPLE_WRITE:
            assert row < ROWS
            sl.tuple_key[t][row] = apply_mask(key, sl.masks[t])
            sl.tuple_word[t][row] = rule_word(bits(rule, 0, 16), bits(rule, 16, 12))
            self.occupied[s][t][row] = True
            return ERR_NONE, 1, None

        if opcode == CMD_TUPLE_DELETE:
            assert row < ROWS
            sl.tuple_key[t][row] = 0
            sl.tuple_word[t][row] = 0
            self.occupied[s][t][row] = False
            return ERR_NONE, 1, None

        if opcode == CMD_LEAF_WRITE:
            assert row < ROWS
            sl.leaf[row] = data
            return ERR_NONE, 1, None

        if opcode == CMD_NODE_WRITE:
            assert row < ROWS
            sl.node[row] = data & ((1 << 64) - 1)
            return ERR_NONE, 1, None

        if opcode == CMD_MASK_WRITE:
            # A refused mask write writes no table entry, so it takes no slot.
            if any(self.occupied[s][t]):
                return ERR_OCCUPIED, 0, None
            sl.masks[t] = mask & 0xFFFF
            return ERR_NONE, 1, None

        if opcode == CMD_ROOT_WRITE:
            sl.root = data & 0xFFFFFFFF
            return ERR_NONE, 1, None

        if opcode == CMD_ACTION_WRITE:
            for w in range(4):
                self.actions[4 * row + w] = bits(data, 64 * w, 64)
            return ERR_NONE, 1, None

        if opcode == CMD_DEFAULT_WRITE:
            self.default_action = data & ((1 << 64) - 1)
            return ERR_NONE, 1, None

        # The first slot reads the row and the second clears it, with no key between them.
        if opcode == CMD_HIT_READ_CLEAR:
            hit_row = row & 0x3F
            hits = self.bitmap[hit_row]
            self.bitmap[hit_row] = 0
            return ERR_NONE, 2, hits

        return ERR_ILLEGAL, 0, None

    def read_clear(self, hit_row):
        hits = self.bitmap[hit_row]
        self.bitmap[hit_row] = 0
        return hits


# staged registers each command reads
def staging_used(opcode):
    key = [0, 1, 2, 3]
    rule = [4]
    mask = [5]
    data = list(range(6, 18))
    return {
        CMD_INSERT: key + rule + mask + data,
        CMD_TUPLE_WRITE: key + rule,
        CMD_LEAF_WRITE: data,
        CMD_NODE_WRITE: data[:2],
        CMD_MASK_WRITE: mask,
        CMD_ROOT_WRITE: data[:1],
        CMD_ACTION_WRITE: data[:8],
        CMD_DEFAULT_WRITE: data[:2],
    }.get(opcode, [])


def staging_words(key, rule, mask, data):
    """The eighteen staging words in testbench order, None where unknown."""
    words = [None] * 18
    if key is not None:
        for i in range(4):
            words[i] = bits(key, 32 * i, 32)
    if rule is not None:
        words[4] = rule & 0xFFFFFFFF
    if mask is not None:
        words[5] = mask & 0xFFFFFFFF
    if data is not None:
        for i in range(12):
            words[6 + i] = bits(data, 32 * i, 32)
    return words
