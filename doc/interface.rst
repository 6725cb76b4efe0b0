Sortie-PCL interface
====================

This guide describes what you see at the ports and registers of ``sortie_pcl`` and of its slice
partition ``pcl_slice``. Everything a testbench needs to predict the outputs is given here. The
constants live in ``rtl/pcl_pkg.sv``.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - lookup clock, 943 ps or slower within the limit of the specification's Clock domains
       section
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``key_valid``
     - in
     - 1
     - core
     - a key is offered
   * - ``key_data``
     - in
     - 128
     - core
     - flow key
   * - ``key_tag``
     - in
     - 16
     - core
     - returned with the result
   * - ``key_ready``
     - out
     - 1
     - core
     - the block takes a key on this edge
   * - ``res_valid``
     - out
     - 1
     - core
     - a result is presented
   * - ``res_tag``
     - out
     - 16
     - core
     - tag of the key
   * - ``res_hit``
     - out
     - 1
     - core
     - a rule matched
   * - ``res_rule_id``
     - out
     - 12
     - core
     - winning rule, zero on a miss
   * - ``res_action``
     - out
     - 64
     - core
     - action of the winning rule, or the default action on a miss
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock (HCLK), 2.5 ns or slower within the same limit
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - AHB-Lite reset (HRESETn), active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable, scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - scan chains; chain ``8s+c`` is chain ``c`` of slice ``s``, chains 32 to 34 are on ``core_clk``
       and chain 35 on ``fabric_clk``

``scan_en`` and ``scan_mode`` must be low in functional operation. While ``scan_mode`` is high, every
SRAM's chip enable and write enable are held low, so shifting cannot write the tables, and the
results of lookups are undefined. Raising ``scan_mode`` with ``scan_en`` low and the pipeline drained,
and lowering it again, changes no table or store. Send keys only after it falls, and issue no command
while it is high, because the register stores (masks, root cuts, default action, occupancy map) would
still change while the SRAMs do not. After shifting, assert both resets; the core reset clears every
table, so load them again.
In the RTL ``scan_out`` is tied low; scan insertion connects the chains.

Key format
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:104]
     - VNI
   * - [103:72]
     - source address
   * - [71:40]
     - destination address
   * - [39:24]
     - source port
   * - [23:8]
     - destination port
   * - [7:0]
     - protocol

Lookups
-------

A key is accepted on a rising edge of ``core_clk`` at which ``key_valid`` and ``key_ready`` are both
high. Call that edge 0. The result is registered at edge 11: ``res_valid`` is high for exactly one
cycle after edge 11, so a receiver that samples on rising edges takes it at edge 12. Results come out
in the order in which keys were accepted, one for every accepted key, and nothing can stall them.
``key_ready`` is driven from a register. It is low while the core is in reset, during initialisation,
and for one cycle in every update slot; otherwise it is high. The parser must hold ``key_data`` and
``key_tag`` while ``key_valid`` is high and ``key_ready`` is low.

``res_tag``, ``res_hit``, ``res_rule_id`` and ``res_action`` change only at the edge that raises
``res_valid`` and hold their values in between. After a core reset they are zero until the first
result.

A result is the best rule that matches the key over all four slices. A rule with a higher priority
wins. Between equal priorities the lower rule ID wins, and after that the lower slice number. On a hit
``res_action`` is action ``res_rule_id`` of the action table. On a miss ``res_hit`` is low,
``res_rule_id`` is zero and ``res_action`` is the default action. Every hit also sets bit
``rule_id[5:0]`` of row ``rule_id[11:6]`` of the hit bitmap.

Within a slice a key is searched in the tuple subtables and in the cutting tree.

Tuple subtables
~~~~~~~~~~~~~~~

Each slice has ``TUPLE_TABLES`` subtables (three in this design) of 256 rows. A subtable has a 16-bit
mask in the format below. A row holds a masked key (128 bits) and a rule word (34 bits). The key hits
row ``r`` of subtable ``t`` when ``r`` is the row index of the masked key and the stored masked key
equals the key with the subtable's mask applied, and the rule word's valid bit is set.

.. list-table:: Mask, 16 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - source prefix length, 0 to 32 (larger values act as 32)
   * - [11:6]
     - destination prefix length, 0 to 32 (larger values act as 32)
   * - [12]
     - VNI enable
   * - [13]
     - source port enable
   * - [14]
     - destination port enable
   * - [15]
     - protocol enable

Applying a mask keeps the leading ``length`` bits of each address and zeroes the rest, keeps the VNI,
the ports and the protocol where their enables are set, and zeroes them where not.

The row index is bits [7:0] of a CRC-16 over the 128-bit masked key, taken most significant bit
first (bit 127 first), with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR.
The check value of this CRC over the ASCII string ``123456789`` is 0x29B1. The reference document
names CRC-16 without a polynomial, so this choice is the specification's own.

.. list-table:: Rule word, 34 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [33]
     - valid
   * - [32:17]
     - priority
   * - [16:5]
     - rule ID
   * - [4:0]
     - zero

Cutting tree
~~~~~~~~~~~~

The root cut of a slice picks one of 256 nodes, and the node picks one of 256 leaves. A leaf holds
two range rules. Root cut and node use the same cut format. A cut value is
``(field >> offset) & ((1 << width) - 1)``, with fields zero-extended to 32 bits and widths above 8
taken as 8. The index is ``(base + (cut0 << width1) + cut1) mod 256``.

.. list-table:: Cut settings, bits [31:0] of the root cut register and of a node
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - base
   * - [10:8]
     - cut 0 field
   * - [15:11]
     - cut 0 offset
   * - [19:16]
     - cut 0 width
   * - [22:20]
     - cut 1 field
   * - [27:23]
     - cut 1 offset
   * - [31:28]
     - cut 1 width

.. list-table:: Cut field codes
   :header-rows: 1

   * - Code
     - Field
   * - 0
     - VNI
   * - 1
     - source address
   * - 2
     - destination address
   * - 3
     - source port
   * - 4
     - destination port
   * - 5
     - protocol
   * - 6, 7
     - zero

.. list-table:: Node, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - cut settings giving the leaf index
   * - [55:32]
     - VNI
   * - [56]
     - VNI enable
   * - [62:57]
     - reserved, ignored
   * - [63]
     - valid

A range rule can hit only when its node is valid and, where the node's VNI enable is set, the key's
VNI equals the node's VNI.

.. list-table:: Range rule, 192 bits; a leaf bucket holds rule 0 in [191:0] and rule 1 in [383:192]
   :header-rows: 1

   * - Bits
     - Field
   * - [191]
     - valid
   * - [190:175]
     - priority
   * - [174:163]
     - rule ID
   * - [162:131]
     - source prefix
   * - [130:125]
     - source prefix length, 0 to 32 (larger values act as 32)
   * - [124:93]
     - destination prefix
   * - [92:87]
     - destination prefix length, 0 to 32 (larger values act as 32)
   * - [86:71], [70:55]
     - source port low and high, inclusive
   * - [54:39], [38:23]
     - destination port low and high, inclusive
   * - [22:15]
     - protocol
   * - [14]
     - protocol wildcard
   * - [13:0]
     - reserved, ignored

A range rule matches when it is valid, the leading ``length`` bits of each address equal those of its
prefix, each port lies within its range, and the protocol is equal or the wildcard bit is set. A rule
must be written into every leaf that its fields cover under the cuts, or keys that reach the other
leaves miss it.

Action table and hit bitmap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The action table holds 4,096 actions of 64 bits. Action ``r`` is word ``r[1:0]`` of row ``r[9:2]`` of
macro ``r[11:10]``, and a row write replaces all four words. The hit bitmap holds 64 rows of 64 bits.

Register map
------------

Registers are 32 bits wide at word addresses of the 12-bit ``ahb_haddr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5043_4C03
     - 0x5043_4C00 plus ``TUPLE_TABLES``
   * - 0x004
     - STATUS
     - RO, bit 2 W1C
     - 0x0000_0000 (bits 1 and 2 follow the core)
     - [0] busy: a command is pending; [1] core down: the core is in reset or initialising;
       [2] core reset seen, sticky. Bit 2 reads one in every read in which bit 1 does.
   * - 0x008
     - CMD
     - RW
     - 0
     - [3:0] opcode, [5:4] slice, [7:6] subtable, [17:8] row; a write starts the command
   * - 0x00C
     - RESULT
     - RO
     - 0
     - [1:0] error code, [2] placed in a subtable, [4:3] subtable, [15:8] row, [31:16] hash
   * - 0x010, 0x014
     - HITS_LO, HITS_HI
     - RO
     - 0
     - hit-bitmap row returned by the last read-and-clear, bits [31:0] and [63:32]
   * - 0x020 to 0x02C
     - KEY0 to KEY3
     - RW
     - none
     - staged key, KEY0 holds bits [31:0]
   * - 0x030
     - RULE
     - RW
     - none
     - [15:0] priority, [27:16] rule ID
   * - 0x034
     - MASK
     - RW
     - none
     - [15:0] rule or subtable mask
   * - 0x040 to 0x06C
     - DATA0 to DATA11
     - RW
     - none
     - staged data, 384 bits, DATA0 holds bits [31:0]

Registers marked "none" are not reset, so a command in flight at a fabric reset keeps its data. Their
contents are undefined until written. Bits that a register does not define read as zero.

Transfers
~~~~~~~~~

The slave takes an address phase on a rising edge of ``fabric_clk`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY and do
nothing. Write data is taken from ``ahb_hwdata`` in the data phase. Reads and writes complete with no
wait state and an OKAY response, except in the cases below, which get the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) and change nothing:

- a size other than 32 bits, or ``ahb_haddr[1:0]`` not zero;
- an address that the map does not list;
- a write to ID, RESULT, HITS_LO or HITS_HI;
- a write to CMD, KEY, RULE, MASK or DATA while STATUS.busy is set;
- a write to CMD while STATUS.core_down is set.

A write to STATUS clears bit 2 where the written bit 2 is one, and ignores the other bits. A CMD
write counts as busy from its address phase, so a staging or CMD write right behind it gets ERROR and
a STATUS read right behind it shows busy. A read right behind an accepted write to CMD or a staging
register returns the written value, with undefined bits zero. A STATUS read right behind a STATUS
write already shows its effect on bit 2.

Commands
~~~~~~~~

A write to CMD sets STATUS.busy on the next edge. When the command has taken effect, RESULT is
updated and busy clears. Poll STATUS until busy is low before you read RESULT or HITS or write the
staging registers again. RESULT, HITS_LO and HITS_HI change only at the edge at which busy clears,
and at a fabric reset. Each command that writes a table entry takes exactly one update slot, and
HIT_READ_CLEAR takes two adjacent slots.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Uses
     - Effect
   * - 0x1
     - INSERT
     - slice, row (leaf), KEY, RULE, MASK, DATA (bucket)
     - finds the lowest subtable of the slice whose mask equals MASK and whose row at the hash is free;
       writes the masked key and the rule word there and marks the row occupied, or else writes DATA
       to leaf ``row``
   * - 0x2
     - TUPLE_WRITE
     - slice, subtable, row, KEY, RULE
     - writes KEY under the subtable's mask and a valid rule word from RULE to the row, and marks it
       occupied
   * - 0x3
     - TUPLE_DELETE
     - slice, subtable, row
     - writes zeros to the row and marks it free
   * - 0x4
     - LEAF_WRITE
     - slice, row, DATA
     - writes DATA as the leaf bucket
   * - 0x5
     - NODE_WRITE
     - slice, row, DATA0 and DATA1
     - writes DATA[63:0] as the node
   * - 0x6
     - MASK_WRITE
     - slice, subtable, MASK
     - sets the subtable's mask; fails with code 2 while any of its rows is occupied
   * - 0x7
     - ROOT_WRITE
     - slice, DATA0
     - sets the slice's root cut
   * - 0x8
     - ACTION_WRITE
     - row (10 bits), DATA0 to DATA7
     - writes four actions, word ``w`` from DATA[64w+63:64w], to actions ``4*row`` to ``4*row+3``
   * - 0x9
     - DEFAULT_WRITE
     - DATA0 and DATA1
     - sets the default action
   * - 0xA
     - HIT_READ_CLEAR
     - row[5:0]
     - returns the hit-bitmap row in HITS_LO and HITS_HI and clears it, in two adjacent slots

INSERT is only for rules that are exact under MASK, which means that a key matches the rule exactly
when it equals KEY under MASK. A mask can only keep or drop a port as a whole, so a rule with a port
range would land in a subtable with that port disabled and match every port. Write port-range rules
with LEAF_WRITE, and use LEAF_WRITE for every rewrite of a bucket, including the rewrite that deletes
a tree rule. A range rule has no VNI field, so for a rule with the VNI enable set, choose a leaf that
keys reach only through nodes whose VNI filter is set to that VNI.

Any other opcode, and a subtable number of ``TUPLE_TABLES`` or more for TUPLE_WRITE, TUPLE_DELETE or
MASK_WRITE, crosses to the core like any command and completes there with error code 1 and no slot.
A MASK_WRITE refused with code 2 takes no slot either. INSERT compares MASK with each subtable mask as
raw 16-bit values. For INSERT, RESULT[2] tells where
the rule went, RESULT[4:3] the subtable, RESULT[15:8] the row (the hash's low byte or the leaf) and
RESULT[31:16] the CRC-16 of KEY under MASK. RESULT[4:3] is zero when INSERT places the rule in a
leaf. The other commands leave RESULT[31:2] zero. Command fields that an opcode does not use are
ignored: row[9:8] for slice commands, row[9:6] for HIT_READ_CLEAR, the subtable for commands other
than TUPLE_WRITE, TUPLE_DELETE and MASK_WRITE, and the slice for ACTION_WRITE, DEFAULT_WRITE and
HIT_READ_CLEAR.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - illegal command
   * - 2
     - subtable occupied, mask unchanged
   * - 3
     - dropped by a core reset

Ordering where requests meet
----------------------------

A write token is sent down the lookup pipeline in an update slot, a cycle in which ``key_ready`` is
low. It changes each store at the stage where lookups read it. So:

- A key accepted before the slot sees the old entry and one accepted after it sees the new one. This
  holds for tuple rows, leaves, nodes, masks, root cuts, actions and the default action.
- A read-and-clear takes two adjacent slots. The first reads the row, and the second writes zeros to
  it one cycle later. The read returns every hit of keys accepted before the first slot, no key is
  accepted between the two, and the hits of keys accepted after the second stay in the row for the
  next read, so each hit is reported exactly once. The hit bitmap's register file is never read and
  written at the same row on the same edge.
- A mask can change only while its subtable is empty, so lookups in flight are not affected.
- Commands are taken one at a time. While one is pending, new commands and staging writes get ERROR.

Resets
------

``core_rst_n`` is synchronised by two ``core_clk`` flops before it acts, so it must stay low for at
least three ``core_clk`` cycles, and ``core_clk`` must run during reset because every reset in the
design is synchronous. The synchronised reset acts at the third rising edge of ``core_clk`` that
samples the pin low. Results registered at the edges before it still come out. Keys accepted before
then that have not given their result are lost. While the core is in reset ``key_ready`` and ``res_valid`` are low. When the reset ends,
initialisation writes zeros to every row of every table and the hit bitmap, one row a cycle for 256
cycles, and the reset itself clears the occupancy map, the subtable masks, the root cuts and the
default action. With ``core_rst_n`` rising between edges E and E+1, ``key_ready`` is driven high at edge E+258, so
the first key can be accepted at edge E+259.

STATUS.core_down is set while the core is in reset or initialising, as seen through two-flop
synchronisers in the fabric domain. The core's initialising flag falls at edge E+268, ten edges after
``key_ready`` rises, when the last initialisation token has written the spine. With F the first
``fabric_clk`` edge that samples the flag low, STATUS.core_down reads zero in a read whose address phase is at F+2 or later,
and a CMD write is taken from F+2, provided two ``fabric_clk`` edges up to F+1 have sampled
``core_rst_n`` high.
STATUS.core_reset_seen is set on every ``fabric_clk`` edge at which the synchronised core-down
signal is set, so every core reset sets it, however short, since initialisation always follows.
Writing one to it has no effect while the core is still down, and a fabric reset clears it. A command pending when
the core goes down (STATUS.busy still set) completes with RESULT 0x0000_0003 (error code 3) and leaves HITS unchanged, and
its writes, if any landed, are erased by initialisation. While the core is down a write to CMD gets
ERROR.

``ahb_hresetn`` is synchronous to ``fabric_clk`` and acts on the first edge at which it is sampled low.
A transfer whose address phase is on the first edge at which it is sampled high is taken. A fabric
reset clears STATUS.busy, RESULT, HITS, CMD and the error response, and leaves the tables and the
lookup path running. A command that was pending at the fabric reset is either carried out in full by
the core or not at all, and its result is lost, so a read-and-clear that the core still carries out
loses the hits that it read. A command written after the fabric reset is taken at once, and its staging writes may
start with the first transfer after the reset without changing the earlier command. The core carries
out the new command only after it has finished the earlier one, so STATUS.busy, RESULT and HITS belong
to the new command. CMD reads zero after a fabric reset. After a fabric reset, issue a withdrawn
command again. For INSERT, issue instead the TUPLE_WRITE or LEAF_WRITE that it would have chosen,
which follows from the subtable masks and the occupancy that software tracks.

Slice partition
---------------

The spine drives each slice on its own. A slice registers its request at spine edge 2 and registers
its response six edges later, at spine edge 8.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, and the synchronised core reset from the spine (synchronous, active low)
   * - ``req_valid``
     - in
     - 1
     - high exactly when ``req_op`` is not IDLE, so ``req_op`` is IDLE whenever it is low
   * - ``req_op``
     - in
     - 3
     - 0 IDLE, 1 LOOKUP, 2 WRITE, 3 INIT
   * - ``req_key``
     - in
     - 128
     - key for LOOKUP; for WRITE and INIT, [7:0] row and [11:8] target
   * - ``upd_data``
     - in
     - 384
     - write data, unchanged from one cycle before a write until one cycle after it
   * - ``rsp_valid``
     - out
     - 1
     - high for one cycle for each LOOKUP
   * - ``rsp_hit``, ``rsp_priority``, ``rsp_rule_id``
     - out
     - 1, 16, 12
     - best hit of the slice; all zero with no hit or no lookup
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - eight scan chains

.. list-table:: WRITE targets, ``req_key[11:8]``
   :header-rows: 1

   * - Target
     - Store
     - Data
   * - 0 to 3
     - tuple subtable: key and rule word of the row
     - ``upd_data[127:0]`` and ``upd_data[161:128]``
   * - 4
     - node
     - ``upd_data[63:0]``
   * - 5
     - leaf bucket
     - ``upd_data[383:0]``
   * - 6
     - mask of subtable ``req_key[1:0]``
     - ``upd_data[15:0]``
   * - 7
     - root cut
     - ``upd_data[31:0]``

INIT writes zeros to row ``req_key[7:0]`` of every SRAM of the slice. Tuple and node SRAMs are
written at spine edge 4, leaves at edge 6, masks and the root cut at edge 3. A target for a subtable
the slice does not have is ignored.
