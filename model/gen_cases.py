#!/usr/bin/env python3
# Testbench case generator

import argparse
import copy
import os
import random

from pcl_model import *

COMMAND_LINE = "python3 model/gen_cases.py --out tests/cases"

# plan steps
STEP_END = 0
STEP_CASE = 1
STEP_LOAD = 2
STEP_KEYS = 3
STEP_PASS = 4
STEP_CMD = 5
STEP_STOP = 6
STEP_CORE_RESET = 7
STEP_FABRIC_RESET = 8
STEP_AHB = 9
STEP_SCAN = 11

# traffic flags
KEYS_CYCLE = 0x01
KEYS_MEASURE = 0x02
KEYS_SWITCH_SLOT = 0x04
KEYS_SWITCH_RESET = 0x08

# command flags
CMD_SLOT = 0x01
CMD_BUSY = 0x02
CMD_HITS = 0x04
CMD_PROBE = 0x08
CMD_STALL = 0x10

# core reset flags
CORE_PENDING = 0x01

# fabric reset flags
FABRIC_PENDING = 0x01
FABRIC_FIRST_CMD = 0x02
FABRIC_FIRST_AHB = 0x04
FABRIC_IN_ERROR = 0x08
FABRIC_EARLY = 0x10

# AHB records
AHB_XFER = 1
AHB_WRITE = 0x01
AHB_ERROR = 0x02
AHB_CHECK = 0x04
AHB_SEL = 0x08

TRANS_IDLE = 0
TRANS_BUSY = 1
TRANS_NONSEQ = 2
TRANS_SEQ = 3
SIZE_WORD = 2

PROBE_CMD = 18
ALL = 0xFFFFFFFF

# records that each testbench array holds
BENCH_DEPTH = {"plan": 2048, "cmd": 4096, "stage": 16384, "key": 16384, "ahb": 1024}


def hexline(value, width_bits):
    return f"{value:0{width_bits // 4}x}"


def name_bits(text):
    raw = text.encode("ascii")[:16].ljust(16, b"\0")
    return int.from_bytes(raw, "big")


class Builder:
    """Collects the plan, commands, keys and AHB transfers of one testbench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Classifier()
        self.plan = []
        self.cmds = []
        self.stage = []
        self.keys = []
        self.ahb = []
        self.staged = [None] * 18
        self.cmd_reg = 0
        self.result_reg = 0
        self.hits_reg = 0
        self.tag = 0
        self.cycling = False

    # plan records
    def step(self, kind, flags=0, a=0, b=0, c=0, d=0, e=0, f=0, name=""):
        fields = [(kind, 255, 8), (flags, 247, 8), (a, 239, 16), (b, 223, 16), (c, 207, 16),
                  (d, 191, 16), (e, 175, 16), (f, 159, 16)]
        word = name_bits(name)
        for value, msb, width in fields:
            assert 0 <= value < (1 << width), (kind, value)
            word |= value << (msb - width + 1)
        self.plan.append(word)

    def case(self, name):
        self.step(STEP_CASE, name=name)

    def keys_step(self, flags, first, count):
        self.step(STEP_KEYS, flags=flags, a=first, b=count)
        self.cycling = bool(flags & KEYS_CYCLE)

    def quiet(self):
        """Stop cycling traffic before tables change outside a window."""
        if self.cycling:
            self.step(STEP_STOP)
            self.cycling = False

    # commands
    def command(self, opcode, slice_=0, sub=0, row=0, key=None, rule=None, mask=None, data=None,
                flags=0, probe=None, apply=True, result=None, effect=True):
        cmd = opcode | (slice_ << 4) | (sub << 6) | (row << 8)
        words = staging_words(key, rule, mask, data)
        first = len(self.stage)
        for j in staging_used(opcode):
            if words[j] is None:
                words[j] = self.staged[j] if self.staged[j] is not None else 0
            if words[j] != self.staged[j]:
                self.stage.append((j << 32) | words[j])
                self.staged[j] = words[j]
        staged = self.staged_values()
        if apply and not effect:
            code, slots, hits = copy.deepcopy(self.model).execute(cmd, staged)
        elif apply:
            code, slots, hits = self.model.execute(cmd, staged)
        else:
            code, slots, hits = ERR_CORE_RESET, 0, None
        if result is not None:
            code = result
        if code & 3 == ERR_ILLEGAL:
            flags &= ~CMD_PROBE
        else:
            flags |= CMD_BUSY
        if slots:
            flags |= CMD_SLOT
        if hits is not None:
            flags |= CMD_HITS
            self.hits_reg = hits
        if probe is None:
            probe = PROBE_CMD
        assert probe == PROBE_CMD or self.staged[probe] is not None, "probe of an unknown staging register"
        self.cmd_reg = cmd
        self.result_reg = code
        probe_value = self.word(probe) if probe < PROBE_CMD else cmd
        record = ((flags << 248) | (probe << 240) | (first << 216) | ((len(self.stage) - first) << 208)
                  | (cmd << 176) | (code << 144) | ((hits or 0) << 80) | (probe_value << 48))
        self.cmds.append(record)
        return len(self.cmds) - 1, code

    def word(self, j):
        """A staged register as software last wrote it, zero where it never did."""
        return self.staged[j] if self.staged[j] is not None else 0

    def staged_values(self):
        key = sum(self.word(i) << (32 * i) for i in range(4))
        data = sum(self.word(6 + i) << (32 * i) for i in range(12))
        return {"key": key, "rule": self.word(4), "mask": self.word(5), "data": data}

    def load(self, commands):
        """Run commands with no traffic; each entry is a dict of command() arguments."""
        first = len(self.cmds)
        for spec in commands:
            self.command(**spec)
        if len(self.cmds) > first:
            self.quiet()
            self.step(STEP_LOAD, a=first, b=len(self.cmds) - first)

    def run(self, **spec):
        index, code = self.command(**spec)
        self.quiet()
        self.step(STEP_CMD, a=index)
        return code

    # keys
    def add_keys(self, keys, before, after, gaps=None):
        first = len(self.keys)
        for i, key in enumerate(keys):
            gap = gaps[i] if gaps else 0
            record = ((gap << 312) | (self.tag << 296) | (key << 168)
                      | (self.expect(before[i]) << 80) | self.expect(after[i]))
            self.tag = (self.tag + 1) & 0xFFFF
            self.keys.append(record)
        return first

    @staticmethod
    def expect(result):
        return (result.hit << 76) | (result.rule_id << 64) | result.action

    def lookups(self, keys):
        return [self.model.lookup(k) for k in keys]

    def gaps(self, count, spread):
        if not spread:
            return None
        return [self.rng.choice([0, 0, 0, 1, 2, spread]) for _ in range(count)]

    def traffic(self, keys, measure=False, spread=0, cycle=False):
        results = self.lookups(keys)
        first = self.add_keys(keys, results, results, self.gaps(len(keys), spread))
        flags = (KEYS_MEASURE if measure else 0) | (KEYS_CYCLE if cycle else 0)
        self.keys_step(flags, first, len(keys))
        self.step(STEP_PASS)
        return results

    def window(self, keys, spread=0, **spec):
        """Keys sent around one command's slot: old results before it, new results after."""
        before = self.lookups(keys)
        index, code = self.command(**spec)
        after = self.lookups(keys)
        first = self.add_keys(keys, before, after, self.gaps(len(keys), spread))
        self.keys_step(KEYS_CYCLE | KEYS_SWITCH_SLOT, first, len(keys))
        self.step(STEP_PASS)
        self.step(STEP_CMD, a=index)
        self.step(STEP_PASS)
        return code, before, after

    def stop(self):
        self.step(STEP_STOP)

    # AHB transfers
    def xfer(self, addr, write=False, wdata=0, error=False, expect=None, mask=ALL, sel=True,
             trans=TRANS_NONSEQ, size=SIZE_WORD, stall=0):
        flags = ((AHB_WRITE if write else 0) | (AHB_ERROR if error else 0)
                 | (AHB_CHECK if expect is not None else 0) | (AHB_SEL if sel else 0))
        record = ((AHB_XFER << 152) | (flags << 144) | (((trans << 4) | size) << 136) | (stall << 128)
                  | (addr << 112) | (wdata << 80) | (((expect or 0) & mask) << 48) | (mask << 16))
        self.ahb.append(record)

    def write(self, addr, value, error=False, **kw):
        self.xfer(addr, write=True, wdata=value, error=error, **kw)
        if error or kw.get("trans", TRANS_NONSEQ) < TRANS_NONSEQ or not kw.get("sel", True):
            return
        if addr in STAGING:
            self.staged[STAGING.index(addr)] = value
        if addr == ADDR_CMD:
            self.cmd_reg = value

    def read(self, addr, expect=None, mask=ALL, error=False, **kw):
        self.xfer(addr, error=error, expect=None if error else expect, mask=mask, **kw)

    def ahb_block(self, build):
        """Run AHB records that build() adds, as one plan step."""
        first = len(self.ahb)
        build()
        self.step(STEP_AHB, a=first, b=len(self.ahb) - first)

    def ahb_range(self, build):
        first = len(self.ahb)
        build()
        return first, len(self.ahb) - first

    def check_staging(self):
        for j, addr in enumerate(STAGING):
            if self.staged[j] is not None:
                self.read(addr, self.staged[j])

    def clear_sticky(self):
        self.write(ADDR_STATUS, 0x4)
        self.read(ADDR_STATUS, 0x0)

    # output
    def finish(self, out):
        self.step(STEP_END)
        files = {
            "plan": (self.plan, 256),
            "cmd": (self.cmds, 256),
            "stage": (self.stage, 40),
            "key": (self.keys, 320),
            "ahb": (self.ahb, 160),
        }
        for kind, (records, width) in files.items():
            assert len(records) <= BENCH_DEPTH[kind], f"{self.name}: {len(records)} {kind} records"
            path = os.path.join(out, f"{self.name}_{kind}.hex")
            with open(path, "w") as handle:
                handle.write(f"// generated by {COMMAND_LINE}\n")
                for record in records:
                    handle.write(hexline(record, width) + "\n")
        print(f"{self.name}: {len(self.plan)} steps, {len(self.cmds)} commands, "
              f"{len(self.keys)} keys, {len(self.ahb)} transfers")


# keys and rules
def random_key(rng):
    return rng.getrandbits(128)


def key_for_tuple(rng, rule_key, mask):
    keep = mask_bits(mask)
    return (rule_key & keep) | (rng.getrandbits(128) & ~keep & ((1 << 128) - 1))


def key_with_row(rng, mask, row, template=None, vary=None):
    """A random key whose masked hash selects the given row."""
    while True:
        key = rng.getrandbits(128) if template is None else template ^ (rng.getrandbits(128) & vary)
        if key_hash(apply_mask(key, mask)) & 0xFF == row:
            return key


def random_in_prefix(rng, value, length):
    keep = prefix_keep(length)
    return (value & keep) | (rng.getrandbits(32) & ~keep & 0xFFFFFFFF)


def key_for_range(rng, rule, vni, vni_bits=None):
    f = range_fields(rule)
    if vni is None:
        vni = rng.getrandbits(24)
        if vni_bits is not None:
            vni = (vni & ~0x3) | vni_bits
    return make_key(
        vni=vni,
        src=random_in_prefix(rng, f["src"], f["src_len"]),
        dst=random_in_prefix(rng, f["dst"], f["dst_len"]),
        sport=rng.randint(*f["sport"]),
        dport=rng.randint(*f["dport"]),
        proto=rng.getrandbits(8) if f["proto_any"] else f["proto"],
    )


def cut_values(rule, field, offset, width):
    """Values that a cut can take for keys matching a range rule."""
    width = min(width, 8)
    size = 1 << width
    f = range_fields(rule)
    if field >= 6 or width == 0:
        return {0}
    if field in (1, 2):
        value, length = (f["src"], f["src_len"]) if field == 1 else (f["dst"], f["dst_len"])
        keep = prefix_keep(length)
        found = set()
        for c in range(size):
            bits_c = (c << offset) & 0xFFFFFFFF
            window = (((1 << width) - 1) << offset) & 0xFFFFFFFF
            if ((bits_c ^ value) & keep & window) == 0 and (c >> max(0, 32 - offset)) == 0:
                found.add(c)
        return found
    if field in (3, 4):
        low, high = f["sport"] if field == 3 else f["dport"]
        if high - low + 1 >= (1 << (offset + width)):
            return set(range(size))
        return {(x >> offset) & (size - 1) for x in range(low, high + 1)}
    if field == 5:
        return set(range(size)) if f["proto_any"] else {(f["proto"] >> offset) & (size - 1)}
    return set(range(size))


def rule_leaves(node_cut, rule):
    base = bits(node_cut, 0, 8)
    f0, o0, w0 = bits(node_cut, 8, 3), bits(node_cut, 11, 5), min(bits(node_cut, 16, 4), 8)
    f1, o1, w1 = bits(node_cut, 20, 3), bits(node_cut, 23, 5), min(bits(node_cut, 28, 4), 8)
    return sorted({(base + (c0 << w1) + c1) % 256
                   for c0 in cut_values(rule, f0, o0, w0) for c1 in cut_values(rule, f1, o1, w1)})


def random_range_rule(rng, priority, rule_id):
    src_len = rng.choice([0, 0, 8, 16, 24])
    dst_len = rng.choice([0, 2, 8, 16])
    sport = rng.choice([(0, 0xFFFF), (1024, 0xFFFF), (0, 1023)])
    low = rng.choice([0, 80, 443, 1000, 5000])
    dport = rng.choice([(0, 0xFFFF), (low, low), (low, low + rng.randint(1, 3000))])
    proto_any = rng.random() < 0.5
    return make_range_rule(priority, rule_id, src=rng.getrandbits(32) & prefix_keep(src_len), src_len=src_len,
                           dst=rng.getrandbits(32) & prefix_keep(dst_len), dst_len=dst_len, sport=sport,
                           dport=dport, proto=rng.choice([6, 17, 1]), proto_any=proto_any)


class Tables:
    """A rule set spread over every slice, its subtables and its tree."""

    SLICE_MASKS = [
        [make_mask(32, 32, vni=True, sport=True, dport=True, proto=True),
         make_mask(24, 24, proto=True), make_mask(0, 16, vni=True)],
        [make_mask(32, 32, sport=True, dport=True, proto=True),
         make_mask(16, 32, dport=True), make_mask(8, 8)],
        [make_mask(32, 32, vni=True, dport=True, proto=True),
         make_mask(32, 0, vni=True), make_mask(0, 24, dport=True, proto=True)],
        [make_mask(28, 28, vni=True, sport=True, proto=True),
         make_mask(32, 32), make_mask(20, 12, vni=True)],
    ]

    NODE_CUTS = [
        dict(field0=2, offset0=30, width0=2),
        dict(field0=3, offset0=14, width0=2, field1=5, offset1=0, width1=1),
        dict(field0=1, offset0=31, width0=1, field1=4, offset1=0, width1=2),
        dict(field0=2, offset0=27, width0=3),
    ]

    def __init__(self, rng, tuple_rules, range_rules, first_id=16):
        self.rng = rng
        self.tuple_rules = []   # (slice, table, key, mask, rule id)
        self.range_rules = []   # (slice, node, rule, vni, vni bits)
        self.next_id = first_id
        self.tuple_count = tuple_rules
        self.range_count = range_rules
        self.vnis = {}

    def new_id(self):
        rid = self.next_id
        self.next_id += 1
        return rid

    def commands(self):
        rng = self.rng
        cmds = []
        for s in range(SLICES):
            for t, mask in enumerate(self.SLICE_MASKS[s]):
                cmds.append(dict(opcode=CMD_MASK_WRITE, slice_=s, sub=t, mask=mask))
            cmds.append(dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=4 * s, field0=0, offset0=0, width0=2)))

        # tree: four nodes a slice picked by VNI bits [1:0], VNI check on three of them
        for s in range(SLICES):
            buckets = {}
            for n in range(4):
                node_index = 4 * s + n
                leaf_base = 64 * n + 8 * s
                cut = make_cut(base=leaf_base, **self.NODE_CUTS[n])
                vni_enable = n != 3
                vni = (rng.getrandbits(22) << 2) | n
                self.vnis[(s, n)] = (vni if vni_enable else None, n)
                cmds.append(dict(opcode=CMD_NODE_WRITE, slice_=s, row=node_index,
                                 data=make_node(cut, vni=vni, vni_enable=vni_enable)))
                placed = 0
                tries = 0
                while placed < self.range_count and tries < 200:
                    tries += 1
                    rid = self.new_id()
                    rule = random_range_rule(rng, rng.randint(1, 400), rid)
                    leaves = rule_leaves(cut, rule)
                    if any(len(buckets.get(leaf, [])) >= 2 for leaf in leaves) or len(leaves) > 4:
                        self.next_id -= 1
                        continue
                    for leaf in leaves:
                        buckets.setdefault(leaf, []).append(rule)
                    self.range_rules.append((s, n, rule, vni if vni_enable else None, n))
                    placed += 1
            for leaf, rules in sorted(buckets.items()):
                data = rules[0] | ((rules[1] << 192) if len(rules) > 1 else 0)
                cmds.append(dict(opcode=CMD_LEAF_WRITE, slice_=s, row=leaf, data=data))

        # tuple rules by INSERT, keeping away from rows already taken
        taken = set()
        for s in range(SLICES):
            for t, mask in enumerate(self.SLICE_MASKS[s]):
                for _ in range(self.tuple_count):
                    while True:
                        key = random_key(rng)
                        if mask & MASK_VNI == 0:
                            key = key & ~(((1 << 24) - 1) << 104)
                        row = key_hash(apply_mask(key, mask)) & 0xFF
                        if (s, t, row) not in taken:
                            break
                    taken.add((s, t, row))
                    rid = self.new_id()
                    cmds.append(dict(opcode=CMD_INSERT, slice_=s, key=key, rule=(rid << 16) | rng.randint(1, 400),
                                     mask=mask))
                    self.tuple_rules.append((s, t, key, mask, rid))

        # two rules that tie on priority across slices, one that ties on rule ID
        tie_key = random_key(rng) & ~(((1 << 24) - 1) << 104)
        tie_mask = self.SLICE_MASKS[1][2]
        tie_row = key_hash(apply_mask(tie_key, tie_mask)) & 0xFF
        if (1, 2, tie_row) not in taken and (3, 1, key_hash(apply_mask(tie_key, make_mask(32, 32))) & 0xFF) not in taken:
            low_id, high_id = self.new_id(), self.new_id()
            cmds.append(dict(opcode=CMD_INSERT, slice_=3, key=tie_key, rule=(high_id << 16) | 500, mask=make_mask(32, 32)))
            cmds.append(dict(opcode=CMD_INSERT, slice_=1, key=tie_key, rule=(low_id << 16) | 500, mask=tie_mask))
            self.tuple_rules.append((1, 2, tie_key, tie_mask, low_id))
            self.tuple_rules.append((3, 1, tie_key, make_mask(32, 32), high_id))

        # actions of every rule and the default
        for row in range(0, (self.next_id + 3) // 4):
            data = sum(((0xAC << 56) | (rng.getrandbits(40) << 12) | (4 * row + w)) << (64 * w) for w in range(4))
            cmds.append(dict(opcode=CMD_ACTION_WRITE, row=row, data=data))
        cmds.append(dict(opcode=CMD_DEFAULT_WRITE, data=0xDEFA_0000_0000_0000 | rng.getrandbits(32)))
        return cmds

    def hit_key(self):
        rng = self.rng
        if rng.random() < 0.55 and self.tuple_rules:
            s, t, key, mask, rid = rng.choice(self.tuple_rules)
            return key_for_tuple(rng, key, mask)
        s, n, rule, vni, vni_bits = rng.choice(self.range_rules)
        return key_for_range(rng, rule, vni, vni_bits)


def coverage(results):
    slices = {r.slice for r in results if r.hit}
    tables = {(r.slice, r.source[1]) for r in results if r.hit and r.source[0] == "tuple"}
    leaves = {r.slice for r in results if r.hit and r.source[0] == "leaf"}
    return slices, tables, leaves


def bring_up(b):
    b.case("bring-up")
    b.ahb_block(lambda: (b.read(ADDR_ID, ID_VALUE), b.clear_sticky()))


def build_workload(out, seed):
    b = Builder("workload", seed)
    rng = b.rng
    bring_up(b)
    tables = Tables(rng, tuple_rules=10, range_rules=3)
    b.case("load")
    b.load(tables.commands())

    # sustained traffic, one key a clock, with no slots
    keys = []
    for i in range(2500):
        keys.append(tables.hit_key() if rng.random() < 0.8 else random_key(rng))
    b.case("traffic")
    results = b.traffic(keys, measure=True)
    slices, tabs, leaves = coverage(results)
    assert slices == set(range(SLICES)), slices
    assert tabs == {(s, t) for s in range(SLICES) for t in range(TUPLE_TABLES)}, tabs
    assert leaves == set(range(SLICES)), leaves
    hits = sum(r.hit for r in results)
    print(f"workload: {hits} hits of {len(keys)} keys")

    # read and clear a few bitmap rows after the window
    b.case("hit bitmap")
    for row in (0, 1, (tables.next_id - 1) >> 6, 0):
        b.load([dict(opcode=CMD_HIT_READ_CLEAR, row=row)])
    b.finish(out)


def build_updates(out, seed):
    b = Builder("updates", seed)
    rng = b.rng
    bring_up(b)
    tables = Tables(rng, tuple_rules=3, range_rules=2)
    b.case("load")
    b.load(tables.commands())
    background = [tables.hit_key() for _ in range(40)] + [random_key(rng) for _ in range(8)]
    b.case("traffic")
    b.traffic(background, spread=3)

    def mixed(keys, count=4):
        """Entry keys with a background key after every second one."""
        out = []
        extra = [rng.choice(background) for _ in range(count)]
        for i, key in enumerate(keys):
            out.append(key)
            if i % 2 == 1 and extra:
                out.append(extra.pop())
        return out + extra

    # INSERT into a subtable
    b.case("insert tuple")
    mask0 = Tables.SLICE_MASKS[0][0]
    key_a = key_with_row(rng, mask0, 0x31)
    rid_a = 0x7A0
    b.load([dict(opcode=CMD_ACTION_WRITE, row=rid_a >> 2, data=sum((0xA0000 + w) << (64 * w) for w in range(4)))])
    code, _, after = b.window(mixed([key_a] * 3 + [key_for_tuple(rng, key_a, mask0)]), opcode=CMD_INSERT, slice_=0,
                              key=key_a, rule=(rid_a << 16) | 900, mask=mask0, row=9, flags=CMD_PROBE)
    assert code & 0x4 and after[0].rule_id == rid_a, hex(code)
    row_a = (code >> 8) & 0xFF

    # ACTION_WRITE under the rule
    b.case("action write")
    b.window(mixed([key_a] * 4), opcode=CMD_ACTION_WRITE, row=rid_a >> 2,
             data=sum((0xB0000 + w) << (64 * w) for w in range(4)), spread=2)

    # TUPLE_WRITE at a new priority, beaten by a tree rule first
    s, n, rule, vni, vni_bits = tables.range_rules[0]
    tree_key = key_for_range(rng, rule, vni, vni_bits)
    tree_prio = range_fields(rule)["priority"]
    b.case("tuple write")
    mask_t = Tables.SLICE_MASKS[s][0]
    tree_row = key_hash(apply_mask(tree_key, mask_t)) & 0xFF
    if b.model.occupied[s][0][tree_row]:
        tree_row = None
    if tree_row is not None:
        b.window(mixed([tree_key] * 4), opcode=CMD_TUPLE_WRITE, slice_=s, sub=0, row=tree_row, key=tree_key,
                 rule=(0x7B0 << 16) | max(tree_prio - 1, 0), flags=CMD_PROBE, probe=4)
        b.window(mixed([tree_key] * 4), opcode=CMD_TUPLE_WRITE, slice_=s, sub=0, row=tree_row, key=tree_key,
                 rule=(0x7B0 << 16) | (tree_prio + 1))
        b.case("equal priority")
        b.window(mixed([tree_key] * 4), opcode=CMD_TUPLE_WRITE, slice_=s, sub=0, row=tree_row, key=tree_key,
                 rule=(0x001 << 16) | tree_prio)
        b.case("tuple delete")
        b.window(mixed([tree_key] * 4), opcode=CMD_TUPLE_DELETE, slice_=s, sub=0, row=tree_row, spread=2)

    # TUPLE_DELETE of the inserted rule, then INSERT it again
    b.case("delete reinsert")
    b.window(mixed([key_a] * 4), opcode=CMD_TUPLE_DELETE, slice_=0, sub=0, row=row_a)
    code, _, _ = b.window(mixed([key_a] * 4), opcode=CMD_INSERT, slice_=0, key=key_a, rule=(rid_a << 16) | 901,
                          mask=mask0, row=9)
    assert code & 0x4

    # INSERT that collides everywhere and falls back to a leaf
    b.case("insert to leaf")
    s, n = 1, 0
    mask1 = Tables.SLICE_MASKS[1][0]
    occupied_rows = [r for r in range(ROWS) if b.model.occupied[1][0][r]]
    row_c = occupied_rows[0]
    node_vni, _ = tables.vnis[(1, 0)]
    # steer the colliding key to node 4 leaf 8 + dst top bits
    template = make_key(vni=node_vni, dst=0x40000000, sport=1234, dport=53, proto=17)
    vary = make_key(src=0xFFFFFFFF, dst=0x3FFFFFFF)
    key_c = key_with_row(rng, mask1, row_c, template, vary)
    leaf_c = cut_index(make_cut(base=8, **Tables.NODE_CUTS[0]), key_c)
    range_c = make_range_rule(950, 0x7C0, dst=key_field(key_c, DST), dst_len=32, dport=(53, 53), proto=17,
                              proto_any=False)
    bucket = bits(b.model.slices[1].leaf[leaf_c], 0, 192) | (range_c << 192)
    code, _, after = b.window(mixed([key_c] * 4), opcode=CMD_INSERT, slice_=1, key=key_c,
                              rule=(0x7C0 << 16) | 950, mask=mask1, row=leaf_c, data=bucket)
    assert code & 0x4 == 0 and after[0].rule_id == 0x7C0, (hex(code), after[0].rule_id)

    # LEAF_WRITE: a new bucket, then a rewrite that drops a rule
    b.case("leaf write")
    s, n, rule, vni, vni_bits = tables.range_rules[-1]
    leaf_keys = [key_for_range(rng, rule, vni, vni_bits) for _ in range(3)]
    node = b.model.slices[s].node[4 * s + n]
    leaf = cut_index(node & 0xFFFFFFFF, leaf_keys[0])
    leaf_keys = [k for k in leaf_keys if cut_index(node & 0xFFFFFFFF, k) == leaf]
    new_rule = make_range_rule(990, 0x7D1, proto_any=True)
    b.window(mixed(leaf_keys * 2), opcode=CMD_LEAF_WRITE, slice_=s, row=leaf,
             data=bits(b.model.slices[s].leaf[leaf], 0, 192) | (new_rule << 192), spread=1)
    b.window(mixed(leaf_keys * 2), opcode=CMD_LEAF_WRITE, slice_=s, row=leaf, data=0, flags=CMD_PROBE, probe=10)

    # NODE_WRITE: move the node to another tenant, then back
    b.case("node write")
    moved_vni = vni ^ 0x100 if vni is not None else 0x5500 | vni_bits
    moved = [k ^ ((key_field(k, VNI) ^ moved_vni) << 104) for k in leaf_keys]
    old_node = node
    b.window(mixed(leaf_keys + moved), opcode=CMD_NODE_WRITE, slice_=s, row=4 * s + n,
             data=(node & ~(((1 << 25) - 1) << 32)) | (moved_vni << 32) | (1 << 56))
    b.window(mixed(leaf_keys + moved), opcode=CMD_NODE_WRITE, slice_=s, row=4 * s + n, data=old_node & ~(1 << 63))
    b.window(mixed(leaf_keys + moved), opcode=CMD_NODE_WRITE, slice_=s, row=4 * s + n, data=old_node)

    # ROOT_WRITE: shift the root so that tenants reach other nodes
    b.case("root write")
    tree_keys = [tables.hit_key() for _ in range(12)]
    b.window(tree_keys, opcode=CMD_ROOT_WRITE, slice_=2, data=make_cut(base=9, field0=0, offset0=0, width0=2))
    b.window(tree_keys, opcode=CMD_ROOT_WRITE, slice_=2, data=make_cut(base=8, field0=0, offset0=0, width0=2),
             flags=CMD_PROBE, probe=6)

    # MASK_WRITE: refused while occupied, accepted once the subtable is empty
    b.case("mask write")
    b.window(mixed([key_a] * 2), opcode=CMD_MASK_WRITE, slice_=0, sub=0, mask=0)
    occupied = [r for r in range(ROWS) if b.model.occupied[3][2][r]]
    for r in occupied:
        b.load([dict(opcode=CMD_TUPLE_DELETE, slice_=3, sub=2, row=r)])
    new_mask = make_mask(32, 32, dport=True)
    b.window(mixed([]), opcode=CMD_MASK_WRITE, slice_=3, sub=2, mask=new_mask, flags=CMD_PROBE, probe=5)
    key_m = random_key(rng)
    code, _, _ = b.window(mixed([key_m, key_for_tuple(rng, key_m, new_mask)]), opcode=CMD_INSERT, slice_=3,
                          key=key_m, rule=(0x7E0 << 16) | 999, mask=new_mask, row=0)
    assert code & 0x4 and (code >> 3) & 3 == 2, hex(code)

    # DEFAULT_WRITE seen by misses
    b.case("default write")
    misses = [random_key(rng) for _ in range(6)]
    b.window(mixed(misses, 2), opcode=CMD_DEFAULT_WRITE, data=0x0123_4567_89AB_CDEF, spread=1)

    # HIT_READ_CLEAR of the inserted rule's row under traffic, twice
    b.case("read and clear")
    row_hits = rid_a >> 6
    b.window(mixed([key_a] * 3), opcode=CMD_HIT_READ_CLEAR, row=row_hits, flags=CMD_PROBE)
    b.window(mixed([key_a] * 3), opcode=CMD_HIT_READ_CLEAR, row=row_hits)
    b.window(mixed([key_m] * 3), opcode=CMD_HIT_READ_CLEAR, row=0x7E0 >> 6)

    # illegal commands take no slot
    b.case("illegal")
    for opcode, sub in ((0x0, 0), (0xB, 0), (0xF, 0), (CMD_TUPLE_WRITE, 3), (CMD_TUPLE_DELETE, 3),
                        (CMD_MASK_WRITE, 3)):
        code, _, _ = b.window(mixed([key_a]), opcode=opcode, slice_=2, sub=sub, row=3)
        assert code == ERR_ILLEGAL

    # the last action row and rule 4095
    b.case("action 4095")
    key_z = key_with_row(rng, Tables.SLICE_MASKS[2][0], 0xFE)
    b.load([dict(opcode=CMD_INSERT, slice_=2, key=key_z, rule=(0xFFF << 16) | 0xFFFF,
                 mask=Tables.SLICE_MASKS[2][0])])
    b.window(mixed([key_z] * 3), opcode=CMD_ACTION_WRITE, row=1023,
             data=sum(((0xFFFF_0000_0000_0000 | w) ^ (ALL << 32)) << (64 * w) for w in range(4)))
    b.window(mixed([key_z] * 3), opcode=CMD_HIT_READ_CLEAR, row=63)
    b.stop()
    b.finish(out)


def build_core_reset(out, seed):
    b = Builder("core_reset", seed)
    rng = b.rng
    bring_up(b)
    tables = Tables(rng, tuple_rules=3, range_rules=2)
    b.case("load")
    b.load(tables.commands())
    keys = [tables.hit_key() for _ in range(24)] + [random_key(rng) for _ in range(4)]

    # reset in mid-traffic with the engine idle
    b.case("reset idle")
    before = b.lookups(keys)
    b.model.core_reset()
    after = b.lookups(keys)
    first = b.add_keys(keys, before, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, first, len(keys))
    b.step(STEP_PASS)
    during = b.ahb_range(lambda: (b.read(ADDR_STATUS, 0x6, mask=0x7), b.write(ADDR_CMD, 0x9, error=True),
                                  b.read(ADDR_CMD, b.cmd_reg)))
    right_after = b.ahb_range(lambda: (b.write(ADDR_CMD, 0x9, error=True), b.read(ADDR_STATUS, 0x6, mask=0x7)))
    b.step(STEP_CORE_RESET, a=40, c=during[0], d=during[1], e=right_after[0], f=right_after[1])
    b.step(STEP_PASS)
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0x4), b.clear_sticky()))

    # reload, then reset with a command pending
    b.case("reload")
    b.load(tables.commands())
    b.case("reset pending")
    keys2 = [tables.hit_key() for _ in range(16)]
    before = b.lookups(keys2)
    pending, _ = b.command(opcode=CMD_DEFAULT_WRITE, data=0x5555_0000_1111_2222, apply=False)
    b.model.core_reset()
    after = b.lookups(keys2)
    first = b.add_keys(keys2, before, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, first, len(keys2))
    b.step(STEP_PASS)
    right_after = b.ahb_range(lambda: b.read(ADDR_STATUS, 0x6, mask=0x7))
    b.step(STEP_CORE_RESET, flags=CORE_PENDING, a=30, b=pending, e=right_after[0], f=right_after[1])
    b.step(STEP_PASS)
    b.ahb_block(lambda: (b.read(ADDR_RESULT, ERR_CORE_RESET), b.clear_sticky()))

    # masks and root cuts read zero after initialisation
    b.case("init clears")
    for s in range(SLICES):
        key = random_key(rng)
        code = b.run(opcode=CMD_INSERT, slice_=s, key=key, rule=((0x600 + s) << 16) | (40 + s), mask=0, row=0)
        assert code & 0x7 == 0x4, hex(code)
        results = b.traffic([key, random_key(rng)])
        assert results[0].rule_id == 0x600 + s
        b.load([dict(opcode=CMD_TUPLE_DELETE, slice_=s, sub=0, row=key_hash(0) & 0xFF),
                dict(opcode=CMD_NODE_WRITE, slice_=s, row=0, data=make_node(make_cut(base=7 * s + 1))),
                dict(opcode=CMD_LEAF_WRITE, slice_=s, row=7 * s + 1, data=make_range_rule(20 + s, 0x610 + s,
                                                                                       proto_any=True))])
        results = b.traffic([key, key ^ (1 << 127)])
        assert results[0].rule_id == 0x610 + s

    # the tables are empty after initialisation; load a few rules and look again
    b.case("after reset")
    small = Tables(rng, tuple_rules=2, range_rules=1)
    b.load(small.commands())
    keys3 = [small.hit_key() for _ in range(20)]
    b.traffic(keys3, spread=2)

    # a reset of two cycles, with a key held across it
    b.case("short reset")
    before = b.lookups(keys3)
    b.model.core_reset()
    after = b.lookups(keys3)
    first = b.add_keys(keys3, before, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, first, len(keys3))
    b.step(STEP_PASS)
    b.step(STEP_CORE_RESET, a=2)
    b.step(STEP_PASS)
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0x4), b.clear_sticky()))
    b.stop()
    b.finish(out)


def build_fabric_reset(out, seed):
    b = Builder("fabric_reset", seed)
    rng = b.rng
    bring_up(b)
    tables = Tables(rng, tuple_rules=3, range_rules=2)
    b.case("load")
    b.load(tables.commands())
    keys = [tables.hit_key() for _ in range(24)]

    def after_reset(cmd_word=0):
        b.read(ADDR_STATUS, cmd_word and 0x1, mask=0x6 if cmd_word else ALL)
        b.read(ADDR_RESULT, 0)
        b.read(ADDR_HITS_LO, 0)
        b.read(ADDR_HITS_HI, 0)

    # fabric reset alone in mid-traffic; lookups go on
    b.case("reset idle")
    seen = b.traffic(keys)
    hot_row = next(r.rule_id >> 6 for r in seen if r.hit)
    b.load([dict(opcode=CMD_HIT_READ_CLEAR, row=hot_row), dict(opcode=0xC)])
    assert b.hits_reg and b.result_reg == ERR_ILLEGAL
    results = b.lookups(keys)
    first = b.add_keys(keys, results, results)
    b.keys_step(KEYS_CYCLE, first, len(keys))
    b.step(STEP_PASS)
    b.cmd_reg = 0
    b.hits_reg = 0
    first_edge = b.ahb_range(lambda: (b.write(ADDR_KEY0 + 4, 0x1234_5678), b.read(ADDR_CMD, 0), after_reset(),
                                      b.read(ADDR_KEY0 + 4, 0x1234_5678), b.check_staging()))
    b.step(STEP_FABRIC_RESET, flags=FABRIC_FIRST_AHB, a=4, d=first_edge[0], e=first_edge[1])
    b.step(STEP_PASS)

    # a one-cycle reset that lands in an ERROR response
    b.case("reset in error")
    first_edge = b.ahb_range(lambda: (b.read(ADDR_STATUS, 0), b.read(ADDR_ID, ID_VALUE)))
    b.step(STEP_FABRIC_RESET, flags=FABRIC_FIRST_AHB | FABRIC_IN_ERROR, a=1, d=first_edge[0], e=first_edge[1])
    b.step(STEP_PASS)

    # fabric reset with a command pending; a new command in the first cycle after
    for label, early in (("reset pending", 0), ("reset at write", FABRIC_EARLY)):
        b.case(label)
        s, t, key, mask, rid = tables.tuple_rules[0 if not early else 3]
        row = key_hash(apply_mask(key, mask)) & 0xFF
        probe_keys = [key_for_tuple(rng, key, mask) for _ in range(4)] + [tables.hit_key() for _ in range(4)]
        before = b.lookups(probe_keys)
        rule = (rid << 16) | (0xF000 + rng.getrandbits(8))
        pending, _ = b.command(opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key, rule=rule)
        again, _ = b.command(opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key, rule=rule)
        after = b.lookups(probe_keys)
        assert after[0].key() != before[0].key() or before[0].rule_id == rid
        first = b.add_keys(probe_keys, before, after)
        b.keys_step(KEYS_CYCLE | KEYS_SWITCH_SLOT, first, len(probe_keys))
        b.step(STEP_PASS)
        b.step(STEP_FABRIC_RESET, flags=FABRIC_PENDING | FABRIC_FIRST_CMD | early, a=3, b=pending, c=again)
        b.step(STEP_PASS)
        b.ahb_block(lambda: (b.read(ADDR_CMD, b.cmd_reg), b.read(ADDR_STATUS, 0)))

    # staged data survives a fabric reset and serves the next command
    b.case("staging kept")
    leaf_rule = make_range_rule(2000, 0x7F0, proto_any=True)
    s, n, rule, vni, vni_bits = tables.range_rules[0]
    node = b.model.slices[s].node[4 * s + n]
    tree_keys = [key_for_range(rng, rule, vni, vni_bits) for _ in range(4)]
    leaf = cut_index(node & 0xFFFFFFFF, tree_keys[0])
    b.load([dict(opcode=CMD_ACTION_WRITE, row=0x7F0 >> 2, data=0x77 << 64)])
    b.ahb_block(lambda: [b.write(ADDR_DATA0 + 4 * i, bits(leaf_rule, 32 * i, 32)) for i in range(12)])
    first_edge = b.ahb_range(lambda: (b.check_staging(),))
    b.step(STEP_FABRIC_RESET, flags=FABRIC_FIRST_AHB, a=2, d=first_edge[0], e=first_edge[1])
    b.window(tree_keys + [random_key(rng)], opcode=CMD_LEAF_WRITE, slice_=s, row=leaf, data=leaf_rule)
    b.stop()
    b.finish(out)


def build_ahb_errors(out, seed):
    b = Builder("ahb_errors", seed)
    rng = b.rng
    bring_up(b)
    tables = Tables(rng, tuple_rules=2, range_rules=1)
    b.case("load")
    b.load(tables.commands())

    # register reads and writes that complete with OKAY
    b.case("okay")

    def okay():
        b.read(ADDR_ID, ID_VALUE)
        b.read(ADDR_STATUS, 0)
        b.read(ADDR_RESULT, b.result_reg)
        for j, addr in enumerate(STAGING):
            value = rng.getrandbits(32)
            if addr == ADDR_RULE:
                value &= 0x0FFF_FFFF
            if addr == ADDR_MASK:
                value &= 0xFFFF
            b.write(addr, value)
            b.read(addr, value)
        b.write(ADDR_STATUS, 0xFFFF_FFFB)
        b.read(ADDR_STATUS, 0)
        b.write(ADDR_KEY0, 0xCAFE_0001)
        b.write(ADDR_KEY0 + 4, 0xCAFE_0002)
        b.read(ADDR_KEY0, 0xCAFE_0001)
        b.read(ADDR_KEY0 + 4, 0xCAFE_0002)
        b.write(ADDR_MASK, 0x0000_8820)
        b.read(ADDR_MASK, 0x0000_8820)
    b.ahb_block(okay)

    # every error case in turn
    b.case("errors")

    def errors():
        for size in (0, 1, 3, 4):
            b.write(ADDR_KEY0, 0xBAD0_0000 | size, error=True, size=size)
            b.read(ADDR_KEY0, error=True, size=size)
        for offset in (1, 2, 3):
            b.write(ADDR_KEY0 + offset, 0xBAD1_0000 | offset, error=True)
            b.read(ADDR_STATUS + offset, error=True)
        for addr in (0x018, 0x01C, 0x038, 0x03C, 0x070, 0x074, 0x0FC, 0x100, 0x800, 0xFFC):
            b.write(addr, 0xBAD2_0000 | addr, error=True)
            b.read(addr, error=True)
        for addr in (ADDR_ID, ADDR_RESULT, ADDR_HITS_LO, ADDR_HITS_HI):
            b.write(addr, 0xBAD3_0000 | addr, error=True)
            b.read(addr, {ADDR_ID: ID_VALUE, ADDR_RESULT: b.result_reg, ADDR_HITS_LO: b.hits_reg & ALL,
                          ADDR_HITS_HI: b.hits_reg >> 32}[addr])
        b.read(ADDR_KEY0, 0xCAFE_0001)
        b.read(ADDR_STATUS, 0)
    b.ahb_block(errors)

    # IDLE and BUSY transfers, other slaves' transfers, and a wait state elsewhere
    b.case("idle busy")

    def quiet():
        b.write(ADDR_CMD, 0x9, trans=TRANS_IDLE)
        b.write(ADDR_CMD, 0x9, trans=TRANS_BUSY)
        b.write(ADDR_KEY0, 0x1111_1111, trans=TRANS_IDLE)
        b.write(ADDR_KEY0, 0x2222_2222, sel=False)
        b.write(ADDR_ID, 0x3333_3333, sel=False)
        b.read(ADDR_KEY0, 0xCAFE_0001)
        b.read(ADDR_CMD, b.cmd_reg)
        b.read(ADDR_STATUS, 0)
        b.write(ADDR_KEY0, 0x4444_4444, stall=3)
        b.read(ADDR_KEY0, 0x4444_4444, stall=2)
        b.write(ADDR_KEY0 + 12, 0x5555_5555, trans=TRANS_SEQ)
        b.read(ADDR_KEY0 + 12, 0x5555_5555, trans=TRANS_SEQ)
    b.ahb_block(quiet)

    # staging and CMD writes while busy
    b.case("busy")
    s, t, key, mask, rid = tables.tuple_rules[0]
    row = key_hash(apply_mask(key, mask)) & 0xFF
    keys = [key_for_tuple(rng, key, mask) for _ in range(3)] + [tables.hit_key() for _ in range(3)]
    for probe in (PROBE_CMD, 0, 3, 4, 5, 6, 13, 17):
        b.window(keys, opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key,
                 rule=(rid << 16) | rng.randint(1, 0xFFFF), flags=CMD_PROBE, probe=probe)

    # a CMD write held by another slave's wait state is taken once
    b.case("stalled write")
    b.window(keys, opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key, rule=(rid << 16) | 0x4321,
             flags=CMD_STALL)
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0), b.check_staging(), b.read(ADDR_CMD, b.cmd_reg)))

    # accesses during core reset and initialisation, and a command that the reset drops
    b.case("core down")
    results = b.lookups(keys)
    pending, _ = b.command(opcode=CMD_HIT_READ_CLEAR, row=1, apply=False)
    b.model.core_reset()
    after = b.lookups(keys)
    first = b.add_keys(keys, results, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, first, len(keys))
    b.step(STEP_PASS)

    def during():
        b.read(ADDR_STATUS, 0x6, mask=0x7)
        b.write(ADDR_CMD, 0x7, error=True)
        b.read(ADDR_CMD, b.cmd_reg)
        b.write(ADDR_KEY0 + 8, 0x6666_6666)
        b.read(ADDR_KEY0 + 8, 0x6666_6666)
        b.read(ADDR_ID, ID_VALUE)
        b.read(ADDR_RESULT, ERR_CORE_RESET)
        b.write(ADDR_STATUS, 0x4)
        b.read(ADDR_STATUS, 0x2, mask=0x3)
        b.write(ADDR_RESULT, 1, error=True)
        b.write(ADDR_CMD, 0x1, error=True, size=1)
    cmd_word = b.cmds[pending] >> 176 & ALL
    b.cmd_reg = cmd_word
    during_range = b.ahb_range(during)

    def init():
        b.write(ADDR_CMD, 0x9, error=True)
        b.read(ADDR_STATUS, 0x2, mask=0x3)
        b.read(ADDR_HITS_LO, b.hits_reg & ALL)
        b.write(ADDR_DATA0, 0x7777_7777)
        b.read(ADDR_DATA0, 0x7777_7777)
    init_range = b.ahb_range(init)
    b.step(STEP_CORE_RESET, flags=CORE_PENDING, a=60, b=pending, c=during_range[0], d=during_range[1],
           e=init_range[0], f=init_range[1])
    b.step(STEP_PASS)
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0x0, mask=0x3), b.read(ADDR_RESULT, ERR_CORE_RESET), b.clear_sticky(),
                         b.read(ADDR_CMD, cmd_word)))
    b.case("after init")
    b.load([dict(opcode=CMD_DEFAULT_WRITE, data=0x1357_9BDF_0246_8ACE)])
    b.traffic(keys)
    b.stop()
    b.finish(out)


def build_review_ops(out, seed):
    b = Builder("review_ops", seed)
    rng = b.rng
    bring_up(b)

    # O1: back-to-back keys on rows 10 and 20 of one subtable, and on different leaves
    b.case("O1")
    mask = make_mask(32, 32, vni=True, sport=True, dport=True, proto=True)
    k1 = key_with_row(rng, mask, 10)
    k2 = key_with_row(rng, mask, 20)
    node_cut = make_cut(base=40, field0=2, offset0=30, width0=2)
    leaf_a = make_range_rule(300, 0x300, dst=0x00000000, dst_len=2, dport=(1, 100)) | \
        (make_range_rule(310, 0x310, dst=0, dst_len=2, dport=(50, 60), proto=6, proto_any=False) << 192)
    leaf_b = make_range_rule(200, 0x200, dst=0x40000000, dst_len=2, sport=(7, 7))
    setup = [dict(opcode=CMD_MASK_WRITE, slice_=2, sub=0, mask=mask),
             dict(opcode=CMD_TUPLE_WRITE, slice_=2, sub=0, row=10, key=k1, rule=(100 << 16) | 1000),
             dict(opcode=CMD_TUPLE_WRITE, slice_=2, sub=0, row=20, key=k2, rule=(200 << 16) | 2000),
             dict(opcode=CMD_ROOT_WRITE, slice_=2, data=make_cut(base=5, field0=0, offset0=0, width0=1)),
             dict(opcode=CMD_NODE_WRITE, slice_=2, row=5, data=make_node(node_cut, vni=0x10, vni_enable=True)),
             dict(opcode=CMD_NODE_WRITE, slice_=2, row=6, data=make_node(node_cut, vni=0x11, vni_enable=True)),
             dict(opcode=CMD_LEAF_WRITE, slice_=2, row=40, data=leaf_a),
             dict(opcode=CMD_LEAF_WRITE, slice_=2, row=41, data=leaf_b),
             dict(opcode=CMD_ACTION_WRITE, row=100 >> 2, data=0x1000 << 0),
             dict(opcode=CMD_ACTION_WRITE, row=200 >> 2, data=0x2000 << 0),
             dict(opcode=CMD_ACTION_WRITE, row=0x300 >> 2, data=0x3000),
             dict(opcode=CMD_ACTION_WRITE, row=0x310 >> 2, data=0x3100),
             dict(opcode=CMD_ACTION_WRITE, row=0x200 >> 2, data=0x2200),
             dict(opcode=CMD_DEFAULT_WRITE, data=0xD0D0)]
    b.load(setup)
    la1 = make_key(vni=0x10, dst=0x01020304, dport=55, proto=6)
    la2 = make_key(vni=0x10, dst=0x01020304, dport=55, proto=17)
    lb = make_key(vni=0x10, dst=0x41020304, sport=7, dport=9)
    lc = make_key(vni=0x11, dst=0x01020304, dport=55, proto=6)
    ld = make_key(vni=0x12, dst=0x01020304, dport=55, proto=6)
    keys = [k1, k2, k1, k2, la1, lb, la2, lb, la1, ld, lc, ld, k1, la1, k2, lb, lc]
    results = b.traffic(keys * 3)
    expected = [r.rule_id for r in results[:len(keys)]]
    assert expected[:4] == [100, 200, 100, 200] and expected[4:9] == [0x310, 0x200, 0x300, 0x200, 0x310], expected

    # O2: delete then look up, rewrite a bucket and an action row
    b.case("O2")
    b.window([k1, k2, k1, k1], opcode=CMD_TUPLE_DELETE, slice_=2, sub=0, row=10, spread=1)
    b.window([la1, la2, lb, la1], opcode=CMD_LEAF_WRITE, slice_=2, row=40,
             data=make_range_rule(305, 0x300, dst=0, dst_len=2, dport=(1, 100), proto=17, proto_any=False))
    b.window([k2, k2, k2], opcode=CMD_ACTION_WRITE, row=200 >> 2, data=0xFFFF_FFFF_FFFF_FFFF << 0)
    b.window([k2, lb, k2], opcode=CMD_ACTION_WRITE, row=200 >> 2, data=0x1 | (0x2 << 128))
    b.window([la1, lb, la2], opcode=CMD_LEAF_WRITE, slice_=2, row=41, data=0)
    b.window([lc, la1], opcode=CMD_NODE_WRITE, slice_=2, row=6, data=make_node(node_cut, vni=0x11, valid=False))

    # O3: a rule with the destination wildcarded goes into all four leaves of node 5
    b.case("O3")
    wild = make_range_rule(700, 0x700, dport=(443, 443), proto=6, proto_any=False)
    leaf_keys = [make_key(vni=0x10, dst=(q << 30) | rng.getrandbits(30), dport=443, proto=6) for q in range(4)]
    leaf_keys.append(make_key(vni=0x10, dst=0xC0A80001, dport=443, proto=6))
    b.load([dict(opcode=CMD_ACTION_WRITE, row=0x700 >> 2, data=0x7777)])
    for leaf in (40, 41, 42, 43):
        old = b.model.slices[2].leaf[leaf]
        bucket = (bits(old, 0, 192) | (wild << 192)) if bits(old, 191, 1) else wild
        b.window(leaf_keys, opcode=CMD_LEAF_WRITE, slice_=2, row=leaf, data=bucket)
    assert b.model.lookup(leaf_keys[-1], record=False).rule_id == 0x700

    # O4: read and clear of one row under sustained hits to it
    b.case("O4")
    mask4 = make_mask(0, 32, dport=True)
    rules4 = [321, 322, 330, 383]
    keys4 = []
    for rid in rules4:
        key = random_key(rng)
        if b.model.slices[rid & 3].masks[1] != mask4:
            b.load([dict(opcode=CMD_MASK_WRITE, slice_=rid & 3, sub=1, mask=mask4)])
        b.load([dict(opcode=CMD_INSERT, slice_=rid & 3, key=key, rule=(rid << 16) | 50, mask=mask4, row=0)])
        keys4.append(key_for_tuple(rng, key, mask4))
    for i in range(4):
        b.window(keys4[:1 + i] + keys4[:1 + i], opcode=CMD_HIT_READ_CLEAR, row=5)
    b.window([k2], opcode=CMD_HIT_READ_CLEAR, row=5)

    # O5: two subtables that differ only in VNI enable
    b.case("O5")
    base = make_mask(24, 32, dport=True)
    tenant = make_key(vni=0, src=0x0A0B0C00, dst=0x0A000001, dport=8080)
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=3, sub=0, mask=base | MASK_VNI),
            dict(opcode=CMD_MASK_WRITE, slice_=3, sub=2, mask=base),
            dict(opcode=CMD_ACTION_WRITE, row=0x500 >> 2, data=0x5000 | (0x5001 << 64))])
    vkeys = [tenant | (v << 104) | rng.getrandbits(8) for v in (0, 7, 0, 0x123456, 7)]
    code, _, _ = b.window(vkeys, opcode=CMD_INSERT, slice_=3, key=tenant, rule=(0x500 << 16) | 60,
                          mask=base | MASK_VNI, row=0)
    assert code & 0x4 and (code >> 3) & 3 == 0
    code, _, after = b.window(vkeys, opcode=CMD_INSERT, slice_=3, key=tenant | (7 << 104),
                              rule=(0x501 << 16) | 40, mask=base, row=0)
    assert code & 0x4 and (code >> 3) & 3 == 2
    assert [r.rule_id for r in after] == [0x500, 0x501, 0x500, 0x501, 0x501], [r.rule_id for r in after]
    b.window(vkeys, opcode=CMD_TUPLE_WRITE, slice_=3, sub=2, row=(code >> 8) & 0xFF, key=tenant,
             rule=(0x501 << 16) | 80)
    b.stop()
    b.finish(out)


def build_review_limits(out, seed):
    b = Builder("review_limits", seed)
    rng = b.rng
    bring_up(b)

    # L1: AHB accesses while the core is in reset and initialising; a short reset with no access
    b.case("L1")
    b.load([dict(opcode=CMD_DEFAULT_WRITE, data=0x1111)])
    during = b.ahb_range(lambda: (b.read(ADDR_STATUS, 0x6, mask=0x7), b.write(ADDR_CMD, 0x9, error=True),
                                  b.read(ADDR_STATUS, 0x6, mask=0x7), b.read(ADDR_ID, ID_VALUE)))
    init = b.ahb_range(lambda: (b.write(ADDR_CMD, 0x9, error=True), b.read(ADDR_STATUS, 0x6, mask=0x7)))
    b.model.core_reset()
    b.step(STEP_CORE_RESET, a=50, c=during[0], d=during[1], e=init[0], f=init[1])
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0x4), b.clear_sticky()))
    b.traffic([random_key(rng) for _ in range(8)])
    b.step(STEP_CORE_RESET, a=2)
    b.ahb_block(lambda: (b.read(ADDR_STATUS, 0x4), b.clear_sticky()))

    # L2: insert, delete, reinsert at a new priority; a full row; a mask write to an occupied subtable
    b.case("L2")
    mask = make_mask(32, 16, proto=True)
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=1, sub=t, mask=mask) for t in range(3)]
           + [dict(opcode=CMD_ACTION_WRITE, row=1, data=sum((0x700 + w) << (64 * w) for w in range(4))),
              dict(opcode=CMD_ACTION_WRITE, row=2, data=sum((0x800 + w) << (64 * w) for w in range(4)))])
    k7 = key_with_row(rng, mask, 0x66)
    same_row = [key_with_row(rng, mask, 0x66) for _ in range(3)]
    probe7 = [key_for_tuple(rng, k7, mask) for _ in range(2)] + [key_for_tuple(rng, k, mask) for k in same_row]
    code, _, _ = b.window(probe7, opcode=CMD_INSERT, slice_=1, key=k7, rule=(7 << 16) | 10, mask=mask, row=3)
    assert code & 0x4 and (code >> 3) & 3 == 0
    b.window(probe7, opcode=CMD_TUPLE_DELETE, slice_=1, sub=0, row=0x66)
    code, _, _ = b.window(probe7, opcode=CMD_INSERT, slice_=1, key=k7, rule=(7 << 16) | 30, mask=mask, row=3)
    assert code & 0x4 and (code >> 3) & 3 == 0
    for i, k in enumerate(same_row[:2]):
        code, _, _ = b.window(probe7, opcode=CMD_INSERT, slice_=1, key=k, rule=((8 + i) << 16) | 20, mask=mask, row=3)
        assert code & 0x4 and (code >> 3) & 3 == 1 + i
    spill = make_range_rule(25, 10, dst=key_field(same_row[2], DST), dst_len=16,
                            proto=key_field(same_row[2], PROTO), proto_any=False)
    b.load([dict(opcode=CMD_NODE_WRITE, slice_=1, row=0, data=make_node(make_cut(base=3)))])
    code, _, after = b.window(probe7, opcode=CMD_INSERT, slice_=1, key=same_row[2], rule=(10 << 16) | 25, mask=mask,
                              row=3, data=spill)
    assert code & 0x4 == 0 and (code >> 8) & 0xFF == 3 and after[-1].rule_id == 10
    b.window(probe7, opcode=CMD_MASK_WRITE, slice_=1, sub=1, mask=0)
    b.window(probe7, opcode=CMD_TUPLE_DELETE, slice_=1, sub=1, row=0x66)
    b.window(probe7, opcode=CMD_MASK_WRITE, slice_=1, sub=1, mask=make_mask(8, 8))

    # L2: fill every row of a subtable, so that a second key on each row goes to the next subtable and a
    # third to a leaf. The L3 core reset below empties them.
    b.case("L2 full")
    full_mask = make_mask(32, 32, dport=True)
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=2, sub=t, mask=full_mask) for t in range(2)])
    by_row = [[] for _ in range(ROWS)]
    while any(len(keys) < 3 for keys in by_row):
        key = random_key(rng)
        row = key_hash(apply_mask(key, full_mask)) & 0xFF
        if len(by_row[row]) < 3:
            by_row[row].append(key)
    full_keys = []
    for layer in range(3):
        specs = []
        for row, keys in enumerate(by_row):
            if layer == 2 and row % 32:
                continue
            rid = 0x100 + ((layer * ROWS + row) & 0x3FF)
            specs.append(dict(opcode=CMD_INSERT, slice_=2, key=keys[layer], rule=(rid << 16) | (10 + layer),
                              mask=full_mask, row=row, data=make_range_rule(5, rid, proto_any=True)))
            full_keys.append(keys[layer])
        first = len(b.cmds)
        b.load(specs)
        codes = [bits(record, 144, 32) for record in b.cmds[first:]]
        assert all(code & 0x1F == (0x4 | (layer << 3) if layer < 2 else 0) for code in codes), layer
    results = b.traffic(full_keys)
    assert all(r.hit for r in results[:2 * ROWS])

    # L3: an AHB write in the first cycle after ahb_hresetn rises; keys around core_rst_n falling
    b.case("L3")
    first = b.ahb_range(lambda: (b.write(ADDR_RULE, 0x0ABC_0123), b.read(ADDR_RULE, 0x0ABC_0123)))
    b.step(STEP_FABRIC_RESET, flags=FABRIC_FIRST_AHB, a=2, d=first[0], e=first[1])
    before = b.lookups(probe7)
    b.model.core_reset()
    after = b.lookups(probe7)
    start = b.add_keys(probe7, before, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, start, len(probe7))
    b.step(STEP_PASS)
    b.step(STEP_CORE_RESET, a=20)
    b.step(STEP_PASS)
    b.ahb_block(lambda: b.clear_sticky())

    # L4: read and clear with hits just before its read slot and just after its clear slot
    b.case("L4")
    mask4 = make_mask(16, 16)
    key4 = random_key(rng)
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=0, sub=0, mask=mask4),
            dict(opcode=CMD_INSERT, slice_=0, key=key4, rule=(0x145 << 16) | 9, mask=mask4, row=0)])
    hot = [key_for_tuple(rng, key4, mask4) for _ in range(6)]
    for _ in range(3):
        b.window(hot, opcode=CMD_HIT_READ_CLEAR, row=0x145 >> 6)

    # L5: fill a row of every subtable, reset with the engine idle, insert again
    b.case("L5")
    mask5 = make_mask(32, 32, sport=True)
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=3, sub=t, mask=mask5) for t in range(3)])
    fill = [key_with_row(rng, mask5, 0x9C) for _ in range(3)]
    for i, k in enumerate(fill):
        index, code = b.command(opcode=CMD_INSERT, slice_=3, key=k, rule=((0x20 + i) << 16) | 5, mask=mask5, row=1)
        b.step(STEP_CMD, a=index)
        assert code & 0x4 and (code >> 3) & 3 == i
    fill_keys = [key_for_tuple(rng, k, mask5) for k in fill]
    before = b.lookups(fill_keys)
    b.model.core_reset()
    after = b.lookups(fill_keys)
    start = b.add_keys(fill_keys, before, after)
    b.keys_step(KEYS_CYCLE | KEYS_SWITCH_RESET, start, len(fill_keys))
    b.step(STEP_PASS)
    b.step(STEP_CORE_RESET, a=10)
    b.step(STEP_PASS)
    b.ahb_block(lambda: b.clear_sticky())
    b.load([dict(opcode=CMD_MASK_WRITE, slice_=3, sub=t, mask=mask5) for t in range(3)])
    for i, k in enumerate(fill):
        code, _, _ = b.window(fill_keys, opcode=CMD_INSERT, slice_=3, key=k, rule=((0x30 + i) << 16) | 6,
                              mask=mask5, row=1)
        assert code & 0x4 and (code >> 3) & 3 == i, hex(code)
    b.stop()
    b.finish(out)


# The length steps below take every lane through every length, so the shared-key phases need only a few.
PHASE_LENGTHS = [(31, 16), (0, 7), (32, 24), (21, 8)]
ENABLE_PATTERNS = [0x0, 0x5, 0xA, 0xF]
PARKED = make_cut(base=255)


def lane_mask(s, t, phase):
    """Masks that give each subtable every enable pattern, none included, over the phases."""
    src, dst = PHASE_LENGTHS[phase]
    return src | (dst << 6) | (ENABLE_PATTERNS[(t + phase + s) % 4] << 12)


# Every prefix length, and two above 32, so that each bit of each unrolled length compare meets the
# value on either side of its threshold. Every lane keeps at least one exact field, so that rules of
# different lanes never match each other's keys.
LENGTH_STEPS = list(range(33)) + [40, 63]
LANE_ENABLES = [0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0x7, 0xB, 0xD, 0xE, 0xF]


def carry_marks(a, b):
    """The carry runs of a + b over 8 bits. For each run of bits j to k below bit 7, whether a carry leaves
    it, and, when bit j - 1 makes a carry, whether that carry passes through, dies, or is made again."""
    marks = set()
    for j in range(8):
        for k in range(j, 7):
            through = all(((a ^ b) >> i) & 1 for i in range(j, k + 1))
            made = 0
            for i in range(j, k + 1):
                made = ((a & b) >> i) & 1 | (((a ^ b) >> i) & 1 & made)
            marks.add(("leaves" if made else "stays", j, k))
            if j > 0 and ((a & b) >> (j - 1)) & 1:
                marks.add(("through" if through else "again" if made else "dies", j, k))
    return marks


def carry_bases(targets):
    """Bases whose sums onto the target rows, over all cut values, show every carry run that they can."""
    found = {base: set().union(*(carry_marks(base, (t - base) % 256) for t in targets)) for base in range(256)}
    left = set().union(*found.values())
    bases = []
    while left:
        best = max(range(256), key=lambda base: (len(found[base] & left), -base))
        bases.append(best)
        left -= found[best]
    return bases


def cut_room(settings, which):
    """Key bits that cut 0 or cut 1 can take: its width, less what runs past the end of its field."""
    field, offset, width = bits(settings, 8 + 12 * which, 3), bits(settings, 11 + 12 * which, 5), \
        min(bits(settings, 16 + 12 * which, 4), 8)
    if field >= 6:
        return 0
    return max(0, min(width, CUT_FIELDS[field][1] - offset))


def key_with_cut(rng, settings, value):
    """A random key whose cuts under the settings give value. Cut 0 is left random when cut 1 shifts it out."""
    key = random_key(rng)
    width1 = min(bits(settings, 28, 4), 8)
    parts = [(1, value & ((1 << width1) - 1))]
    if width1 < 8:
        parts.append((0, value >> width1))
    for which, part in parts:
        room = cut_room(settings, which)
        assert part >> room == 0, (hex(settings), value)
        if room:
            lsb = CUT_FIELDS[bits(settings, 8 + 12 * which, 3)][0] + bits(settings, 11 + 12 * which, 5)
            key = (key & ~(((1 << room) - 1) << lsb)) | (part << lsb)
    assert (cut_index(settings, key) - bits(settings, 0, 8)) % 256 == value
    return key


def some_cut(rng, settings):
    """A cut value with a nonzero part in every cut that has room, so that a lost offset term shows."""
    width1 = min(bits(settings, 28, 4), 8)
    parts = [rng.randrange(1, 1 << room) if room else 0 for room in (cut_room(settings, 0), cut_room(settings, 1))]
    return (0 if width1 >= 8 else parts[0] << width1) + parts[1] & 0xFF


def wide_field(offset, width, pick, allowed=(1, 2, 0, 3, 4, 5), other=None):
    """A field code other than the other cut's that holds the whole window at offset, else src or dst."""
    fits = [f for f in allowed if CUT_FIELDS[f][1] >= offset + width and f != other]
    fits = fits or [f for f in (1, 2) if f != other]
    return fits[pick % len(fits)]


# Rows 0 to 31 of the root-cut case and two high rows, so that carries that stop in bits 5 and 6 show.
CARRY_TARGETS = list(range(32)) + [0x60, 0xE0]
CARRY_BASES = carry_bases(CARRY_TARGETS) + [0xFF, 0x80]
CARRY_CUTS = [
    dict(field0=1, offset0=3, width0=5, field1=2, offset1=20, width1=3),
    dict(field0=3, offset0=8, width0=4, field1=4, offset1=0, width1=4),
    dict(field0=0, offset0=3, width0=5, field1=2, offset1=24, width1=12),
    dict(field0=0, offset0=16, width0=2, field1=5, offset1=2, width1=6),
    dict(field0=4, offset0=9, width0=7, field1=1, offset1=31, width1=1),
    dict(field0=5, offset0=0, width0=3, field1=3, offset1=11, width1=5),
    dict(field0=1, offset0=24, width0=6, field1=0, offset1=5, width1=2),
    dict(field0=2, offset0=0, width0=1, field1=4, offset1=8, width1=7),
]


def length_mask(s, t, step):
    """Masks that take each lane through every length on both addresses over the steps."""
    count = len(LENGTH_STEPS)
    src = LENGTH_STEPS[(step + 5 * s + 11 * t) % count]
    dst = LENGTH_STEPS[(step + 13 * s + 3 * t + 17) % count]
    return src | (dst << 6) | (LANE_ENABLES[(step + 2 * s + 5 * t) % len(LANE_ENABLES)] << 12)


def solo_keys(rng, count):
    """Keys with both addresses all ones, apart from each other in every exact field."""
    vnis = rng.sample(range(1 << 24), count)
    sports = rng.sample(range(1 << 16), count)
    dports = rng.sample(range(1 << 16), count)
    protos = rng.sample(range(1 << 8), count)
    return [make_key(vni=vnis[i], src=0xFFFFFFFF, dst=0xFFFFFFFF, sport=sports[i], dport=dports[i], proto=protos[i])
            for i in range(count)]


def prefix_bit(length, lsb):
    """Bits just inside and just outside a prefix of an address at lsb."""
    length = min(length, 32)
    inside = (1 << (lsb + 32 - length)) if length > 0 else None
    outside = (1 << (lsb + 31 - length)) if length < 32 else None
    return inside, outside


def near_keys(rng, key, mask):
    keys = []
    for length, lsb in ((bits(mask, 0, 6), SRC[0]), (bits(mask, 6, 6), DST[0])):
        for flip in prefix_bit(length, lsb):
            if flip is not None:
                keys.append(key ^ flip)
    for lsb, width in (VNI, SPORT, DPORT, PROTO):
        keys.append(key ^ (1 << (lsb + rng.randrange(width))))
    return keys


def catch_all(priority, rule_id):
    return make_range_rule(priority, rule_id, proto_any=True)


def exact_range(priority, rule_id, key):
    return make_range_rule(priority, rule_id, src=key_field(key, SRC), src_len=32, sport=(key_field(key, SPORT),) * 2,
                           dport=(key_field(key, DPORT),) * 2, proto_any=True)


def build_match_logic(out, seed):
    b = Builder("match_logic", seed)
    rng = b.rng
    bring_up(b)
    b.load([dict(opcode=CMD_DEFAULT_WRITE, data=0x00DE_FA17_0000_0001)])

    # one key hitting all three subtables of every slice, each subtable winning once, then a tie
    for phase in range(len(PHASE_LENGTHS)):
        b.case(f"masks {phase}")
        bases = [random_key(rng) for _ in range(SLICES)]
        b.load([dict(opcode=CMD_MASK_WRITE, slice_=s, sub=t, mask=lane_mask(s, t, phase))
                for s in range(SLICES) for t in range(TUPLE_TABLES)])
        rows = []
        for s in range(SLICES):
            for t in range(TUPLE_TABLES):
                mask = lane_mask(s, t, phase)
                # rotate the winning subtable; every fourth phase ties all three on priority
                rank = (t - phase - s) % TUPLE_TABLES
                tie = phase % 4 == 3
                priority = 300 if tie else 300 - 20 * rank
                rid = 0x100 + 16 * phase + 4 * s + (TUPLE_TABLES - 1 - t if tie else t)
                code = b.run(opcode=CMD_INSERT, slice_=s, key=bases[s], rule=(rid << 16) | priority, mask=mask, row=0)
                assert code & 0x1F == 0x4 | (t << 3), (hex(code), s, t)
                rows.append((s, t, (code >> 8) & 0xFF))
        keys = []
        for s in range(SLICES):
            keys.append(bases[s])
            for t in range(TUPLE_TABLES):
                keys += near_keys(rng, bases[s], lane_mask(s, t, phase))
        rng.shuffle(keys)
        b.traffic(keys, spread=1)
        b.load([dict(opcode=CMD_TUPLE_DELETE, slice_=s, sub=t, row=row) for s, t, row in rows])

    # every prefix length on both addresses of every subtable, each rule seen on its own key
    for step in range(len(LENGTH_STEPS)):
        b.case(f"lengths {step}")
        lanes = [(s, t) for s in range(SLICES) for t in range(TUPLE_TABLES)]
        keys = solo_keys(rng, len(lanes))
        b.load([dict(opcode=CMD_MASK_WRITE, slice_=s, sub=t, mask=length_mask(s, t, step)) for s, t in lanes])
        rows = []
        probes = []
        for (s, t), key in zip(lanes, keys):
            mask = length_mask(s, t, step)
            rid = 0x400 + 16 * (step % 8) + 4 * s + t
            code = b.run(opcode=CMD_INSERT, slice_=s, key=key, rule=(rid << 16) | (500 + step), mask=mask, row=0)
            assert code & 0x1F == 0x4 | (t << 3), (hex(code), s, t)
            rows.append((s, t, (code >> 8) & 0xFF))
            probes += [key] + near_keys(rng, key, mask)
        rng.shuffle(probes)
        results = b.traffic(probes, spread=1)
        solo = {r.rule_id for r in results if r.hit and r.source[0] == "tuple"}
        assert len(solo) == len(lanes), (step, len(solo))
        b.load([dict(opcode=CMD_TUPLE_DELETE, slice_=s, sub=t, row=row) for s, t, row in rows])

    # a subtable that misses on a hash collision must not win with the rule word of its row
    b.case("collisions")
    for s in range(SLICES):
        masks = [lane_mask(s, t, 0) for t in range(TUPLE_TABLES)]
        specs = [dict(opcode=CMD_MASK_WRITE, slice_=s, sub=t, mask=m) for t, m in enumerate(masks)]
        specs += [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=11)),
                  dict(opcode=CMD_NODE_WRITE, slice_=s, row=11, data=make_node(make_cut(base=200))),
                  dict(opcode=CMD_LEAF_WRITE, slice_=s, row=200, data=catch_all(20, 0x9F0 + s))]
        b.load(specs)
        blockers = []
        for t, mask in enumerate(masks):
            key = random_key(rng)
            rid = 0x980 + 16 * s + t
            code = b.run(opcode=CMD_INSERT, slice_=s, key=key, rule=(rid << 16) | (900 if t != 1 else 30),
                         mask=mask, row=0)
            assert code & 0x1F == 0x4 | (t << 3)
            blockers.append((code >> 8) & 0xFF)
        keys = []
        for j, mask in enumerate(masks):
            # a key on the blocked row of subtable j that hits a weaker rule in subtable k, or only the leaf
            for k in [t for t in range(TUPLE_TABLES) if t != j] + [None]:
                while True:
                    key = random_key(rng)
                    if key_hash(apply_mask(key, mask)) & 0xFF != blockers[j]:
                        continue
                    if k is None or not b.model.occupied[s][k][key_hash(apply_mask(key, masks[k])) & 0xFF]:
                        break
                if k is not None:
                    rid = 0x9A0 + 16 * s + 4 * j + k
                    b.load([dict(opcode=CMD_INSERT, slice_=s, key=key, rule=(rid << 16) | 30, mask=masks[k], row=0)])
                keys.append(key)
        results = b.traffic(keys * 2, spread=1)
        assert all(r.rule_id < 0x980 or r.rule_id >= 0x9A0 for r in results[:len(keys)] if r.hit)
        b.load([dict(opcode=CMD_TUPLE_DELETE, slice_=s, sub=t, row=r) for t in range(TUPLE_TABLES)
                for r in range(ROWS) if b.model.occupied[s][t][r]] + [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=PARKED)])

    # priority and rule ID compares, one bit apart: tuple against leaf in each slice, slice against slice
    b.case("compares")
    exact = make_mask(32, 32, sport=True, dport=True)
    specs = [dict(opcode=CMD_MASK_WRITE, slice_=s, sub=2, mask=exact) for s in range(SLICES)]
    pairs = [(0x5555 ^ (1 << bit), 0x3A5, 0x5555, 0x3A5 ^ 0x800) for bit in range(16)]
    pairs += [(0x2AAA, 0x5A5 ^ (1 << bit), 0x2AAA, 0x5A5) for bit in range(12)]
    keys = []
    taken = set()
    for s in range(SLICES):
        specs.append(dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=0, field0=4, offset0=0, width0=4)))
        buckets = {}
        for i, (prio_t, id_t, prio_l, id_l) in enumerate(pairs):
            while True:
                key = make_key(vni=rng.getrandbits(24), src=(0x0A000000 | (s << 16) | rng.getrandbits(16)),
                               dst=rng.getrandbits(32), sport=0x100 + i, dport=i % 16, proto=rng.getrandbits(8))
                row = key_hash(apply_mask(key, exact)) & 0xFF
                if (s, row) not in taken:
                    break
            taken.add((s, row))
            if i % 2:
                prio_t, id_t, prio_l, id_l = prio_l, id_l, prio_t, id_t
            specs.append(dict(opcode=CMD_TUPLE_WRITE, slice_=s, sub=2, row=row, key=key, rule=(id_t << 16) | prio_t))
            buckets.setdefault(i % 16, []).append(exact_range(prio_l, id_l, key))
            keys += [key, key ^ (1 << SPORT[0])]
        for leaf, rules in buckets.items():
            specs.append(dict(opcode=CMD_NODE_WRITE, slice_=s, row=leaf, data=make_node(make_cut(base=leaf))))
            specs.append(dict(opcode=CMD_LEAF_WRITE, slice_=s, row=leaf,
                              data=rules[0] | ((rules[1] << 192) if len(rules) > 1 else 0)))
    b.load(specs)
    rng.shuffle(keys)
    b.traffic(keys)

    b.case("merge")
    merge_keys = []
    rows = []
    slice_pairs = [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2)]
    specs = [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=PARKED) for s in range(SLICES)]
    for number, (a, c) in enumerate(slice_pairs):
        for i, (prio_a, id_a, prio_c, id_c) in enumerate(pairs):
            if number >= 2 and i % 2 != number % 2:
                continue
            while True:
                key = make_key(src=0x0B000000 | rng.getrandbits(24), dst=rng.getrandbits(32), sport=i, dport=a * 4 + c)
                row = key_hash(apply_mask(key, exact)) & 0xFF
                if (a, row) not in taken and (c, row) not in taken:
                    break
            taken.update({(a, row), (c, row)})
            if i % 2:
                prio_a, id_a, prio_c, id_c = prio_c, id_c, prio_a, id_a
            specs.append(dict(opcode=CMD_TUPLE_WRITE, slice_=a, sub=2, row=row, key=key, rule=(id_a << 16) | prio_a))
            specs.append(dict(opcode=CMD_TUPLE_WRITE, slice_=c, sub=2, row=row, key=key, rule=(id_c << 16) | prio_c))
            merge_keys.append(key)
    b.load(specs)
    rng.shuffle(merge_keys)
    b.traffic(merge_keys)

    # root cuts with every offset on both cuts; node n leads to leaf n, whose rule names it
    b.case("root cuts")
    for s in range(SLICES):
        specs = []
        for n in range(32):
            specs.append(dict(opcode=CMD_NODE_WRITE, slice_=s, row=n, data=make_node(make_cut(base=n))))
            specs.append(dict(opcode=CMD_LEAF_WRITE, slice_=s, row=n, data=catch_all(40 + s, 0x800 + 32 * s + n)))
        b.load(specs)
        for step in range(32):
            offset1 = (13 * step + 5) % 32
            field0 = wide_field(step, 3, step + s)
            root = make_cut(base=0, field0=field0, offset0=step, width0=3,
                            field1=wide_field(offset1, 2, step + s + 3, other=field0), offset1=offset1, width1=2)
            b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=root)])
            keys = [key_with_cut(rng, root, some_cut(rng, root)) for _ in range(2)]
            b.traffic(keys + [random_key(rng) for _ in range(4)])

        # carry the base-plus-cuts sum across every run of bits, at the root and at a node
        b.load([spec for n, rid in zip(CARRY_TARGETS[32:], (0x880 + 4 * s, 0x881 + 4 * s))
                for spec in (dict(opcode=CMD_NODE_WRITE, slice_=s, row=n, data=make_node(make_cut(base=n))),
                             dict(opcode=CMD_LEAF_WRITE, slice_=s, row=n, data=catch_all(40 + s, rid)))])
        for i, base in enumerate(CARRY_BASES):
            root = make_cut(base=base, **CARRY_CUTS[(i + s) % len(CARRY_CUTS)])
            b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=root)])
            keys = [key_with_cut(rng, root, (target - base) % 256) for target in CARRY_TARGETS]
            results = b.traffic(keys)
            assert all(r.hit and r.source == ("leaf", target, 0) for r, target in zip(results, CARRY_TARGETS))
        specs = [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=0x40, field0=0, offset0=21, width0=3))]
        assert len(CARRY_BASES) <= 8
        cuts = []
        for i, base in enumerate(CARRY_BASES):
            cut = make_cut(base=base, **CARRY_CUTS[(i + s + 3) % len(CARRY_CUTS)])
            specs.append(dict(opcode=CMD_NODE_WRITE, slice_=s, row=0x40 + i, data=make_node(cut)))
            cuts.append(cut)
        b.load(specs)
        keys = []
        for i, (base, cut) in enumerate(zip(CARRY_BASES, cuts)):
            for target in CARRY_TARGETS:
                key = key_with_cut(rng, cut, (target - base) % 256)
                keys.append((key & ~(0x7 << (VNI[0] + 21))) | (i << (VNI[0] + 21)))
        results = b.traffic(keys)
        assert all(r.hit and r.source[1] == target for r, target in zip(results, CARRY_TARGETS * len(CARRY_BASES)))
        b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=PARKED)])

    # node cuts with every offset on both cuts, reached through the source port; each leaf's rule names it
    b.case("node cuts")
    for s in range(SLICES):
        specs = [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=64, field0=3, offset0=0, width0=5))]
        keys = []
        made_keys = []
        leaves = set()
        for n in range(32):
            enable = n % 3 == 0
            allowed = (1, 2, 4, 5) if enable else (1, 2, 0, 4, 5)
            offset1 = (7 * n + 3) % 32
            field0 = wide_field(n, 1 + n % 8, n + s, allowed)
            cut = make_cut(base=rng.getrandbits(8), field0=field0, offset0=n, width0=1 + n % 8,
                           field1=wide_field(offset1, 1 + n % 4, n + s + 1, allowed, field0), offset1=offset1,
                           width1=1 + n % 4)
            vni = rng.getrandbits(24)
            specs.append(dict(opcode=CMD_NODE_WRITE, slice_=s, row=64 + n,
                              data=make_node(cut, vni=vni, vni_enable=enable)))
            for made in (True, True, False):
                key = key_with_cut(rng, cut, some_cut(rng, cut)) if made else random_key(rng)
                key = (key & ~(0x1F << SPORT[0])) | (n << SPORT[0])
                if enable:
                    key = (key & ~(((1 << 24) - 1) << VNI[0])) | (vni << VNI[0])
                if made:
                    leaves.add(cut_index(cut, key))
                    made_keys.append(len(keys))
                keys += [key, key ^ (1 << (VNI[0] + rng.randrange(24)))]
        specs += [dict(opcode=CMD_LEAF_WRITE, slice_=s, row=leaf, data=catch_all(30 + s, 0xC00 | (s << 8) | leaf))
                  for leaf in sorted(leaves)]
        b.load(specs)
        results = b.traffic(keys, spread=1)
        assert all(results[i].hit and results[i].rule_id >> 8 == 0xC | s for i in made_keys)
        b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=PARKED)])

    # range rules at their bounds, through both comparators of a leaf
    for round_ in range(2):
        for s in range(SLICES):
            b.case(f"ranges {round_} {s}")
            lengths = [1, 2, 4, 8, 16, 31, 32, 3, 12, 40, 0, 24]
            rules = []
            for half in range(2):
                src_len = lengths[(4 * round_ + 2 * s + half) % len(lengths)]
                dst_len = lengths[(5 * round_ + 3 * s + 7 * half + 1) % len(lengths)]
                low = rng.randrange(1, 0xF000)
                high = low + rng.choice([0, 1, 7, 300])
                dlow = rng.randrange(1, 0xF000)
                dhigh = dlow + rng.choice([0, 2, 64])
                rules.append(make_range_rule(60 + 10 * half + s, 0x700 + 32 * round_ + 4 * s + half,
                                             src=rng.getrandbits(32) & prefix_keep(src_len), src_len=src_len,
                                             dst=rng.getrandbits(32) & prefix_keep(dst_len), dst_len=dst_len,
                                             sport=(low, high), dport=(dlow, dhigh), proto=rng.getrandbits(8),
                                             proto_any=half == 1 and round_ == 1))
            leaf = rng.randrange(256)
            b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=9)),
                    dict(opcode=CMD_NODE_WRITE, slice_=s, row=9, data=make_node(make_cut(base=leaf))),
                    dict(opcode=CMD_LEAF_WRITE, slice_=s, row=leaf, data=rules[0] | (rules[1] << 192))])
            probes = []
            for rule in rules:
                f = range_fields(rule)
                base = key_for_range(rng, rule, None)
                probes.append(base)
                for field, (low, high) in ((SPORT, f["sport"]), (DPORT, f["dport"])):
                    for value in (low - 1, low, high, high + 1):
                        if 0 <= value <= 0xFFFF:
                            probes.append((base & ~(0xFFFF << field[0])) | (value << field[0]))
                for length, lsb in ((f["src_len"], SRC[0]), (f["dst_len"], DST[0])):
                    for flip in prefix_bit(length, lsb):
                        if flip is not None:
                            probes.append(base ^ flip)
                probes.append(base ^ (1 << rng.randrange(8)))
            b.traffic(probes, spread=1)
            b.load([dict(opcode=CMD_ROOT_WRITE, slice_=s, data=PARKED)])

    # tables keep their contents while scan_mode is high
    b.case("scan mode")
    specs = []
    keys = []
    scan_mask = make_mask(32, 32)
    for s in range(SLICES):
        specs += [dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=3)),
                  dict(opcode=CMD_NODE_WRITE, slice_=s, row=3, data=make_node(make_cut(base=77))),
                  dict(opcode=CMD_LEAF_WRITE, slice_=s, row=77, data=catch_all(5 + s, 0x020 + s))]
        for t in range(TUPLE_TABLES):
            specs.append(dict(opcode=CMD_MASK_WRITE, slice_=s, sub=t, mask=scan_mask | (t << 12)))
    for macro in range(4):
        specs.append(dict(opcode=CMD_ACTION_WRITE, row=(macro << 8) | 4,
                          data=sum((0x5CA0 + 16 * macro + w) << (64 * w) for w in range(4))))
    b.load(specs)
    tuples = []
    for s in range(SLICES):
        for t in range(TUPLE_TABLES):
            key = random_key(rng) & ~(((1 << 24) - 1) << VNI[0]) if t == 0 else random_key(rng)
            mask = scan_mask | (t << 12)
            rid = ((t + s) % 4 << 10) | 16 | s
            code = b.run(opcode=CMD_INSERT, slice_=s, key=key, rule=(rid << 16) | (100 + 10 * t + s), mask=mask, row=0)
            tuples.append((s, t, (code >> 8) & 0xFF, key, rid))
            keys.append(key)
    keys += [random_key(rng) for _ in range(4)]
    b.traffic(keys)
    b.step(STEP_SCAN, a=1)
    specs = [dict(opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key, rule=((rid ^ 1) << 16) | 0xFFFF,
                  effect=False) for s, t, row, key, rid in tuples]
    for s in range(SLICES):
        specs += [dict(opcode=CMD_NODE_WRITE, slice_=s, row=3, data=0, effect=False),
                  dict(opcode=CMD_LEAF_WRITE, slice_=s, row=77, data=0, effect=False)]
    specs += [dict(opcode=CMD_ACTION_WRITE, row=(macro << 8) | 4, data=0x1111, effect=False) for macro in range(4)]
    b.load(specs)
    b.step(STEP_SCAN, a=0)
    results = b.traffic(keys)
    assert all(r.hit for r in results) and results[-1].rule_id == 0x23

    # each priority bit of each subtable one step above or below a leaf rule, so that the bit decides
    b.case("priority bits")
    rivals = (0x5555, 0xAAAA)
    specs = []
    for s in range(SLICES):
        specs.append(dict(opcode=CMD_ROOT_WRITE, slice_=s, data=make_cut(base=100, field0=3, offset0=0, width0=1)))
        for kind, rival in enumerate(rivals):
            specs += [dict(opcode=CMD_NODE_WRITE, slice_=s, row=100 + kind, data=make_node(make_cut(base=100 + kind))),
                      dict(opcode=CMD_LEAF_WRITE, slice_=s, row=100 + kind, data=catch_all(rival, 0x800))]
    keys = []
    count = 0
    for s in range(SLICES):
        for t in range(TUPLE_TABLES):
            mask = b.model.slices[s].masks[t]
            used = {r for r in range(ROWS) if b.model.occupied[s][t][r]}
            for bit in range(16):
                for raise_ in (True, False):
                    # A raised bit must win over the rival and a lowered one lose, by that bit alone. The rule
                    # IDs send the tie that a stuck bit would make toward the other side.
                    kind = ((rivals[1] >> bit) & 1) ^ raise_
                    rival = rivals[kind]
                    priority = rival | (1 << bit) if raise_ else rival & ~(1 << bit)
                    rid = (0x900 if raise_ else 0x100) + count // 2
                    count += 1
                    while True:
                        key = (random_key(rng) & ~(1 << SPORT[0])) | (kind << SPORT[0])
                        row = key_hash(apply_mask(key, mask)) & 0xFF
                        if row not in used:
                            break
                    used.add(row)
                    specs.append(dict(opcode=CMD_TUPLE_WRITE, slice_=s, sub=t, row=row, key=key,
                                      rule=(rid << 16) | priority))
                    keys.append((key, rid if raise_ else 0x800))
    b.load(specs)
    results = b.traffic([key for key, _ in keys])
    assert [r.rule_id for r in results] == [rid for _, rid in keys]
    b.finish(out)


BUILDERS = {
    "workload": build_workload,
    "updates": build_updates,
    "core_reset": build_core_reset,
    "fabric_reset": build_fabric_reset,
    "ahb_errors": build_ahb_errors,
    "review_ops": build_review_ops,
    "review_limits": build_review_limits,
    "match_logic": build_match_logic,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for i, (name, build) in enumerate(BUILDERS.items()):
        build(args.out, args.seed * 1000 + i)


if __name__ == "__main__":
    main()
