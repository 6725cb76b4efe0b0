#!/usr/bin/env python3
# Reference model self-checks

import sys

from pcl_model import *


def crc16_bytewise(data):
    table = []
    for n in range(256):
        value = n << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else (value << 1)
        table.append(value & 0xFFFF)
    crc = 0xFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ table[((crc >> 8) ^ byte) & 0xFF]
    return crc


failures = 0


def check(name, actual, expected):
    global failures
    if actual == expected:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {actual!r}, expected {expected!r}")


# check the CRC against its published check value
check("crc16 check value", crc16(b"123456789"), 0x29B1)
check("crc16 of nothing is the start value", crc16(b""), 0xFFFF)

# compare the bit-serial CRC with a table-driven one
for seed in range(4):
    data = bytes((seed * 37 + 11 * i) & 0xFF for i in range(16))
    check(f"crc16 bit-serial against table {seed}", crc16(data), crc16_bytewise(data))

# check that bit 127 goes in first
check("key hash takes bit 127 first", key_hash(1 << 127), crc16(b"\x80" + bytes(15)))

# mask a source address to 10.1.2.0/24
key = make_key(vni=0x123456, src=0x0A010203, dst=0xC0A80001, sport=1234, dport=80, proto=6)
masked = apply_mask(key, make_mask(src_len=24))
check("source /24 keeps 10.1.2.0", masked, make_key(src=0x0A010200))
check("lengths above 32 act as 32", mask_bits(make_mask(src_len=40, dst_len=63)),
      mask_bits(make_mask(src_len=32, dst_len=32)))
check("VNI and port enables", apply_mask(key, MASK_VNI | MASK_DPORT),
      make_key(vni=0x123456, dport=80))
check("empty mask keeps nothing", apply_mask(key, 0), 0)

# walk the review's O3 example: cut on destination [31:30] from base 40
node_cut = make_cut(base=40, field0=2, offset0=30, width0=2)
check("192.168.0.1 goes to leaf 43", cut_index(node_cut, make_key(dst=0xC0A80001)), 43)
check("10.0.0.1 goes to leaf 40", cut_index(node_cut, make_key(dst=0x0A000001)), 40)

# check width capping and index wrap
wide = make_cut(base=0x10, field0=1, offset0=0, width0=12)
check("cut width above 8 acts as 8", cut_index(wide, make_key(src=0xFFF)), (0x10 + 0xFF) % 256)
two = make_cut(base=0xF0, field0=3, offset0=0, width0=2, field1=5, offset1=0, width1=3)
check("index is base plus cut0 shifted by width1 plus cut1, mod 256",
      cut_index(two, make_key(sport=2, proto=5)), (0xF0 + (2 << 3) + 5) % 256)
check("field codes 6 and 7 read zero", cut_index(make_cut(base=3, field0=7, width0=8), key), 3)

# match a range rule at its bounds
rule = make_range_rule(100, 5, src=0x0A000000, src_len=8, sport=(1000, 2000), proto=17, proto_any=False)
check("range rule at low port", range_match(rule, make_key(src=0x0A0B0C0D, sport=1000, proto=17)), True)
check("range rule at high port", range_match(rule, make_key(src=0x0AFFFFFF, sport=2000, proto=17)), True)
check("range rule above high port", range_match(rule, make_key(src=0x0A000000, sport=2001, proto=17)), False)
check("range rule wrong protocol", range_match(rule, make_key(src=0x0A000000, sport=1500, proto=6)), False)
check("range rule wrong prefix", range_match(rule, make_key(src=0x0B000000, sport=1500, proto=17)), False)

# place rule 321 in the bitmap and action table
check("rule 321 is bitmap row 5 bit 1", (321 >> 6, 321 & 63), (5, 1))
check("action 321 is macro 0 row 80 word 1", (321 >> 10, (321 >> 2) & 0xFF, 321 & 3), (0, 80, 1))


def staged(key=0, rule=0, mask=0, data=0):
    return {"key": key, "rule": rule, "mask": mask, "data": data}


# insert a rule, look it up, read and clear its bitmap row
model = Classifier()
exact = make_mask(32, 32, vni=True, sport=True, dport=True, proto=True)
result, slot, _ = model.execute(CMD_MASK_WRITE | (1 << 4), staged(mask=exact))
check("mask write done in one slot", (result, slot), (ERR_NONE, 1))
result, slot, _ = model.execute(CMD_INSERT | (1 << 4), staged(key=key, rule=(321 << 16) | 50, mask=exact))
crc = key_hash(apply_mask(key, exact))
check("insert lands in subtable 0 at the hash", result, 0x4 | ((crc & 0xFF) << 8) | (crc << 16))
model.execute(CMD_ACTION_WRITE | (80 << 8), staged(data=0xAAAA << 64))
check("lookup hits rule 321 with its action", model.lookup(key).key(), (1, 321, 0xAAAA))
check("other key misses with default", model.lookup(key ^ 1).key(), (0, 0, 0))
result, slot, hits = model.execute(CMD_HIT_READ_CLEAR | (5 << 8), staged())
check("read and clear returns bit 1 in two slots", (hits, slot), (0x2, 2))
check("read and clear leaves the row empty", model.execute(CMD_HIT_READ_CLEAR | (5 << 8), staged())[2], 0)

# refuse a mask write to an occupied subtable
result, slot, _ = model.execute(CMD_MASK_WRITE | (1 << 4), staged(mask=0))
check("mask write to occupied subtable", (result, slot, model.slices[1].masks[0]), (ERR_OCCUPIED, 0, exact))
check("subtable 3 is illegal", model.execute(CMD_TUPLE_DELETE | (3 << 6), staged())[:2], (ERR_ILLEGAL, 0))
check("opcode 0xB is illegal", model.execute(0xB, staged())[:2], (ERR_ILLEGAL, 0))

# break ties by rule ID, then by slice
tie = Classifier()
any_key = make_key(dst=0x01020304)
for s, rid in ((2, 40), (1, 41), (3, 40)):
    tie.execute(CMD_MASK_WRITE | (s << 4), staged(mask=make_mask(dst_len=32)))
    tie.execute(CMD_INSERT | (s << 4), staged(key=any_key, rule=(rid << 16) | 7, mask=make_mask(dst_len=32)))
best = tie.lookup(any_key)
check("equal priority goes to the lower rule ID, then the lower slice", (best.rule_id, best.slice), (40, 2))

# keep a VNI-0 rule away from other tenants
vni = Classifier()
base_mask = make_mask(dst_len=32)
vni.execute(CMD_MASK_WRITE, staged(mask=base_mask | MASK_VNI))
vni.execute(CMD_MASK_WRITE | (1 << 6), staged(mask=base_mask))
r0 = vni.execute(CMD_INSERT, staged(key=make_key(vni=0, dst=9), rule=(10 << 16) | 200, mask=base_mask | MASK_VNI))[0]
r1 = vni.execute(CMD_INSERT, staged(key=make_key(vni=0, dst=9), rule=(11 << 16) | 100, mask=base_mask))[0]
check("VNI-0 rule in subtable 0, tenant rule in subtable 1", ((r0 >> 3) & 3, (r1 >> 3) & 3), (0, 1))
check("VNI 0 key hits the VNI-0 rule", vni.lookup(make_key(vni=0, dst=9)).rule_id, 10)
check("VNI 7 key hits the tenant rule", vni.lookup(make_key(vni=7, dst=9)).rule_id, 11)

# send a wildcard rule through the tree
tree = Classifier()
tree.execute(CMD_ROOT_WRITE, staged(data=make_cut(base=5)))
tree.execute(CMD_NODE_WRITE | (5 << 8), staged(data=make_node(node_cut)))
wild = make_range_rule(9, 77, dport=(80, 80))
tree.execute(CMD_LEAF_WRITE | (40 << 8), staged(data=wild))
check("wildcard rule in leaf 40 only misses at leaf 43",
      tree.lookup(make_key(dst=0xC0A80001, dport=80)).hit, 0)
tree.execute(CMD_LEAF_WRITE | (43 << 8), staged(data=wild << 192))
check("wildcard rule replicated to leaf 43 hits", tree.lookup(make_key(dst=0xC0A80001, dport=80)).rule_id, 77)

# clear everything on a core reset
tree.core_reset()
check("core reset clears the tree", tree.lookup(make_key(dst=0xC0A80001, dport=80)).key(), (0, 0, 0))

print("model checks:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
