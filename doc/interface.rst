=======================
Callander-BPU interface
=======================

Callander-BPU offers fetch one predicted block per cycle over a valid and ready handshake. It takes
redirects from execution and one update per cycle from retire, and a register ring on its own clock
reads and writes its control registers and counters. The core-side ports are sampled and driven at
rising edges of ``clk``, and the ring ports at rising edges of ``ring_clk``. A cycle is numbered by
the rising edge that ends it, so a transfer "at the pin in cycle c" is sampled at the edge that ends
cycle c. The module has one parameter, ``RAS_DEPTH``, the depth of the return stack, which is 48.

Ports
=====

Budgets are input or output delays counted from the mean clock arrival at the port registers.
Redirect and update budgets are given for the base revision and, in brackets, for the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 26 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - west
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - 500 ps
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - 500 ps
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - 500 ps
   * - ``scan_in``
     - in
     - 9
     - both
     - west
     - 500 ps, shift mode
   * - ``scan_out``
     - out
     - 9
     - both
     - west
     - 500 ps, shift mode
   * - ``pred_valid``
     - out
     - 1
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_ready``
     - in
     - 1
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_start``
     - out
     - 48
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_length``
     - out
     - 5
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_taken``
     - out
     - 1
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_kind``
     - out
     - 3
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_id``
     - out
     - 5
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_confidence``
     - out
     - 2
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``pred_source``
     - out
     - 2
     - ``clk``
     - north, centre third
     - 810 ps
   * - ``redirect_valid``
     - in
     - 1
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``redirect_start``
     - in
     - 48
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``redirect_id``
     - in
     - 5
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``redirect_taken``
     - in
     - 1
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``redirect_kind``
     - in
     - 3
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``redirect_exception``
     - in
     - 1
     - ``clk``
     - south, west half
     - 560 ps (685 ps)
   * - ``update_valid``
     - in
     - 1
     - ``clk``
     - south, near the south-east corner (east edge after the ECO)
     - 500 ps (625 ps)
   * - ``update_start``
     - in
     - 48
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_target``
     - in
     - 48
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_length``
     - in
     - 5
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_kind``
     - in
     - 3
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_taken``
     - in
     - 1
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_id``
     - in
     - 5
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_mispredict``
     - in
     - 1
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_exception``
     - in
     - 1
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_not_taken``
     - in
     - 3
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``update_reserved``
     - in
     - 9
     - ``clk``
     - as ``update_valid``
     - 500 ps (625 ps)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - 4 ns
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - 4 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - 4 ns
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - west
     - 4 ns

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. ``scan_in`` is unread in
the RTL and ``scan_out`` is tied low there, and the layout stitches the chains between them. With
``scan_en`` low the scan outputs carry no meaning.

Blocks
======

A block starts at byte address ``start`` and covers ``length`` + 1 bytes, with ``length`` from 0
to 31. It ends at its exit branch, whose kind is not NONE, or at the window edge, where the kind is
NONE and the length is 31. Addresses are 48-bit byte addresses, and all address arithmetic wraps
modulo 2^48.

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 20 20

   * - Kind
     - Name
     - Exit
     - Taken
     - Return stack
   * - 0
     - NONE
     - window edge
     - 0
     -
   * - 1
     - COND
     - conditional direct branch
     - its direction
     -
   * - 2
     - JUMP
     - direct jump
     - 1
     -
   * - 3
     - CALL
     - direct call
     - 1
     - push
   * - 4
     - RETURN
     - return
     - 1
     - pop
   * - 5
     - INDIRECT
     - indirect jump
     - 1
     -
   * - 6
     - INDIRECT_CALL
     - indirect call
     - 1
     - push
   * - 7
     - reserved
     - treated as JUMP
     - 1
     -

The next start of a block is its target when it is taken and ``start + length + 1`` otherwise. For
a RETURN with the return stack enabled, the target is the return-stack top. A push writes
``start + length + 1`` of the calling block.

Fetch port
==========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``pred_start[47:0]``
     - Start address of the block
   * - ``pred_length[4:0]``
     - Length in bytes minus one
   * - ``pred_taken``
     - Predicted direction of the exit, as in the kind table
   * - ``pred_kind[2:0]``
     - Predicted exit kind
   * - ``pred_id[4:0]``
     - Block id, quoted by the redirect and the update of this block
   * - ``pred_confidence[1:0]``
     - Confidence of the direction, see below
   * - ``pred_source[1:0]``
     - Where the block's exit came from, see below

The payload is 66 bits. A block is taken by fetch at a rising edge of ``clk`` at which
``pred_valid`` and ``pred_ready`` are both high. ``pred_valid`` never depends on ``pred_ready`` in
the same cycle. While ``pred_valid`` is low the payload carries no meaning. At the edge that takes a
block the next block is loaded, so with ``pred_ready`` held high a block is taken in every cycle in
which ``pred_valid`` is high. When ``pred_ready`` is low at an edge nothing moves, and the same block
is offered in the next cycle. ``pred_ready`` acts in the cycle in which it is sampled, with no
skid buffer.

``pred_valid`` is high in a cycle when all of these hold:

- The core is out of reset and the block register holds a block, which is the case from cycle 3
  of the first redirect after a reset.
- The cycle is not cycle 1 of a registered redirect, taken or ignored, nor cycle 2 of a taken one.
- The in-flight count N (see Block ids) is at most 29, or at most 30 when the block is block m of
  a redirect recovery.
- The block is not a return waiting for a placeholder fill (see Placeholders).

Once ``pred_valid`` is high, it stays high and the payload stays unchanged until the block is
taken, unless a redirect or a core reset intervenes, or a control write enables the return stack
while the block is a return whose top is a placeholder that it waits for. An ignored redirect lowers
``pred_valid`` in its cycle 1 only, and the same block is offered again in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Source
     - Meaning
   * - 0
     - No target-buffer hit, so the block is sequential. This includes every block while hits
       are forced off.
   * - 1
     - Target-buffer hit with a COND exit whose direction came from the base, or a hit with any
       other exit kind
   * - 2
     - Target-buffer hit with a COND exit whose direction came from a tagged table
   * - 3
     - Block m or m+1 of a redirect recovery, from the side lookup or sequential on its miss

For a target-buffer hit with a COND exit, the confidence comes from the counter that gave the
direction (the provider below), as in this table. Any other target-buffer hit has confidence 3, and
a block without a hit, block m and block m+1 have confidence 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Provider counter
     - ``pred_confidence``
   * - 0 or 7
     - 3
   * - 1 or 6
     - 2
   * - 2 or 5
     - 1
   * - 3 or 4
     - 0

Block ids
=========

Ids are 5 bits and are allocated in order. ``alloc`` is the id of the block in the block register,
which is the next id to be taken, and ``pred_id`` shows it. ``oldest`` is the oldest id that has
been taken and not freed, and equals ``alloc`` when there is none. The in-flight count is
N = (``alloc`` - ``oldest``) mod 32. It counts the accepted blocks from the oldest unfreed one, ids
freed out of order included, and leaves out the block in the register. A block is in flight from
the edge at which fetch takes it until its id is freed.

An id is freed in these cases:

- Its update has read its checkpoint.
- Its update was dropped (queue full or flush sweep running).
- A taken redirect named an older block. The redirect frees every id younger than
  ``redirect_id``.
- A start (see Starts) frees every id.

A free made in cycle c counts from cycle c+1. A free that is not of the oldest id waits until the
ids before it are freed, and ``oldest`` then moves past all of them at once.

The core must send exactly one update for every block that fetch took and that no redirect freed,
in the order in which fetch took them. The block taken in cycle 0 of a taken redirect is younger
than the redirected block, so the core drops it and sends no update for it. A redirect or an update
that names a block must reach the pin no earlier than the cycle after the one in which fetch took
that block, because the block's checkpoint is written in that cycle.

Prediction
==========

This section defines the prediction exactly, so that a reference model can be written from it.

History
-------

The global history h is a string of bits with h[0] the newest. For every block x that fetch takes,
two bits are appended. The older bits move up by two, h[1] becomes ``taken`` of x, and h[0] becomes
the XOR of bits 5 to 1 of the next start of x. H_k denotes the history with every block before
block k appended, and not k itself. After a core reset and at a start redirect the history is all
zeros.

The design keeps the history in a circular buffer of 576 bits, which is the 512 bits that the
hashes read plus two bits for each of 32 blocks in flight, so after every restore the folded
histories are exactly those of the true history. The buffer holds 288 pairs, and its 10-bit
pointer is twice the pair index, so bit 0 of the pointer is always 0. The pointer is part of the
checkpoint.

A folded history of length L to width w has bit p equal to the XOR of h[i] over every i < L with
i mod w = p. The history lengths are L1 = 16, L2 = 48, L3 = 160 and L4 = 512. The design keeps
these folds, updated at each append:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fold
     - Length
     - Width
   * - ``btbfold``
     - L1
     - 7
   * - ``idxfold_t`` (t = 1 to 4)
     - L_t
     - 10
   * - ``tagfold_t`` (t = 1 to 4)
     - L_t
     - 9

Hashes
------

fold(x, w) is the XOR of consecutive w-bit slices of x, starting at bit 0, with the last slice
padded with zeros. For a block k, s is ``start[47:1]`` of k (47 bits), and ``>>`` is a logical
shift of that 47-bit value. The index of block k uses H_k.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Value
     - Bits
     - Definition
   * - ``btb_row``
     - 7
     - fold(s, 7) XOR ``btbfold``
   * - ``base_idx``
     - 10
     - fold(s, 10). Bits 9:3 select the row and bits 2:0 the entry.
   * - ``tag_idx_t``
     - 10
     - fold(s XOR (s >> t), 10) XOR ``idxfold_t``. Bits 9:3 select the row and bits 2:0 the
       entry.
   * - ``ptag``
     - 11
     - fold(``start[47:1]``, 11) XOR (``taken`` << 10), the path tag of block k
   * - ``side_row``
     - 6
     - fold(``start[47:1]``, 6), the side lookup row of a block that starts at ``start``
   * - ``side_tag``
     - 14
     - fold(``start[47:1]``, 14)

The tables are read with the index of block n and their entries describe block n+2, tagged with
the path through block n+1. A target-buffer entry's tag is ``ptag`` of n+1. A tagged table t
entry's tag is bits 9:0 of ``ptag`` of n+1 XOR ``tagfold_t`` of H_n zero-extended to 10 bits.

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Table
     - Macros and row
     - Entry
   * - Target buffer
     - 8 x 128x64, one per way, row ``btb_row``
     - [63] valid, [62:52] tag (11), [51:47] length, [46:44] kind, [43:0] target bits 43:0
   * - Base
     - 1 x 128x64, row ``base_idx[9:3]``
     - 8 entries of 8 bits, entry e at [8e+7:8e]. [2:0] counter, [7:3] written 0.
   * - Tagged table t (t = 1 to 4)
     - 2 x 128x64, row ``tag_idx_t[9:3]``
     - Entries 0 to 3 in the low macro and 4 to 7 in the high, entry e at bits [16(e mod 4)+15 :
       16(e mod 4)] of its macro. [15] valid, [14:5] tag (10), [4:2] counter, [1:0] useful.
   * - Side lookup
     - 2 x 64x64 (bits 63:0 low, 127:64 high), row ``side_row``
     - [127] valid, [126:113] tag (14), block m part [112:60], block m+1 part [59:7], [6:0]
       written 0
   * - Checkpoint
     - 3 x 32x46 side by side (bits 45:0, 91:46, 137:92), row = block id
     - 138 bits, below

Each part of a side lookup entry holds an exit. The block m part has length [112:108], kind
[107:105], taken [104] and target bits 43:0 at [103:60]. The block m+1 part has length [59:55],
kind [54:52], taken [51] and target bits 43:0 at [50:7].

A counter predicts taken when it is 4 or more. Target bits 47:44 are never stored. A predicted
target takes them from the start of the block whose exit it is. A branch whose target differs from
its block's start in these bits is therefore always mispredicted and resolved by a redirect.

The checkpoint of block x is written in the cycle after fetch takes x and holds, from bit 0 up:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Width
     - Field
   * - [6:0]
     - 7
     - ``btbfold`` of H_x
   * - [46:7]
     - 40
     - ``idxfold_1`` to ``idxfold_4`` of H_x, ``idxfold_1`` lowest
   * - [82:47]
     - 36
     - ``tagfold_1`` to ``tagfold_4`` of H_x, ``tagfold_1`` lowest
   * - [92:83]
     - 10
     - History pointer of H_x
   * - [98:93]
     - 6
     - Return-stack pointer before the effect of x
   * - [99]
     - 1
     - ``btb_hit``
   * - [102:100]
     - 3
     - ``btb_way``
   * - [105:103]
     - 3
     - ``provider`` (0 base, 1 to 4 tagged table, 7 direction not read)
   * - [108:106]
     - 3
     - ``provider_ctr``
   * - [110:109]
     - 2
     - ``provider_useful``
   * - [111]
     - 1
     - ``alt_taken``
   * - [114:112]
     - 3
     - ``base_ctr``
   * - [115]
     - 1
     - ``pred_taken``
   * - [137:116]
     - 22
     - Spare, written 0

Bits 115:99 are the prediction metadata of x. ``btb_hit``, ``btb_way``, ``provider``,
``alt_taken`` and ``pred_taken`` are those of the prediction as offered to fetch, under the
controls in force. ``provider_ctr`` and ``provider_useful`` are the provider entry's fields as
read, and ``base_ctr`` is the base counter as read. When the provider is the base,
``provider_ctr`` is the base counter and ``provider_useful`` is 0. Provider code 7 means that the
direction was not read from the tables. It is recorded for blocks m and m+1 of a redirect
recovery, whose other metadata fields are then 0 except ``pred_taken``, and for every block
predicted while hits are forced off (see Next block).

Next block
----------

While the block register holds block n+1, the candidates read with the index of block n are
examined to form block n+2, whose start is the next start of n+1.

- The target buffer hits in the lowest way whose entry is valid and whose tag equals ``ptag`` of
  n+1. Tagged table t hits when its entry is valid and its tag equals the tag formed for n+2 as
  given under Hashes.
- The provider is the hitting tagged table with the largest t, or the base when none hits. The
  alternate is the hitting tagged table next below the provider, or the base. The direction is the
  provider's counter at 4 or more, and ``alt_taken`` is the alternate's.
- On a target-buffer hit, block n+2 takes length and kind from the entry and its target from the
  entry's bits 43:0 with bits 47:44 of its own start. Its ``taken`` is the direction for a COND and
  follows the kind table otherwise.
- On a miss, block n+2 has length 31, kind NONE and ``taken`` 0.

Hits are forced off while the predictor bit of ``CONTROL`` is clear, while a flush sweep runs and
for two cycles after it. The condition is taken in the cycle that ends with the edge that loads the
block into the block register, and for blocks m and m+1 in recovery cycle 2. Then the target buffer,
the tagged tables and the side lookup all read as misses, every block is sequential and its provider
code is 7. A disabled table never hits, and a disabled base reads as given under Control registers.
The stall does not change any of this, because the held block's row is read again.

Accepted blocks
---------------

When fetch takes block x, its effects are the history append and the return-stack action for its
kind. They count for every later block, including the block taken in the next cycle, whose next
start and index already see them. The checkpoint of x, written in the next cycle, holds the state
before these effects.

Return stack
------------

The return stack has ``RAS_DEPTH`` entries of a 48-bit address, a placeholder mark and a 5-bit id,
and a 6-bit pointer p that names the top. A push sets p to (p + 1) mod ``RAS_DEPTH`` and writes the
entry there. A pop sets p to (p - 1) mod ``RAS_DEPTH``. The top is the entry at p. The stack is
circular, so a push beyond the depth overwrites the oldest entry and a pop below the bottom wraps.
A core reset and a start redirect set p to 0 and clear every entry to address 0 without a mark, so
a return that pops an empty stack predicts address 0. Only the pointer is checkpointed, so pushes
on a wrong path can overwrite entries at or below the restored top, and those entries stay
overwritten after the restore.

Placeholders
------------

A redirect carries neither the start nor the length of the redirected block, so the recovery of a
CALL or INDIRECT_CALL redirect pushes a placeholder, an entry marked with ``redirect_id`` and no
address. A placeholder is live from its push until it is filled or its id is freed by a redirect.
An update with its id, of any kind, fills a live placeholder with ``update_start + update_length +
1`` and clears the mark, whether the update is later trained or dropped. The fill is registered
twice after the pin, so an update at the pin in cycle u fills the entry in cycle u+2. An update
that reaches the pin in the redirect's cycle 0 or later fills the placeholder, including one whose
fill meets the push in cycle 2. One that arrives earlier is not allowed (see Acceptance).

A taken redirect that frees a placeholder's id, because the id is younger than ``redirect_id``,
kills the placeholder in the cycle of the free. This includes a placeholder pushed in that same
cycle by the recovery of an earlier redirect. A killed placeholder keeps its mark but is never
filled, so a later block that is given the same id cannot fill it with its own address.

A return waits on a placeholder only while the placeholder is live and its id is in flight. When
the block register holds a RETURN, the return stack is enabled, and the top (after the effects of
every block before it) is such a placeholder, ``pred_valid`` stays low. A return waiting on a fill
by an update at the pin in cycle u is offered from cycle u+3 with the filled address. When that
update is dropped, its id is freed in cycle u+1, so from cycle u+2 the return no longer waits and
takes its own prediction's target. A return that meets a placeholder that does not make it wait,
because it was killed or its id was freed otherwise, takes the target of its own prediction, from
its target-buffer entry (or the side lookup for blocks m and m+1), as with the return stack
disabled. Cycles of this wait are left out of the throughput figure.

Redirect port
=============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``redirect_start[47:0]``
     - Start of the block that follows the redirected block on the resolved path (block m)
   * - ``redirect_id[4:0]``
     - Id of the redirected block x, the block whose exit was wrong
   * - ``redirect_taken``
     - Resolved direction of the exit of x
   * - ``redirect_kind[2:0]``
     - Resolved exit kind of x
   * - ``redirect_exception``
     - The redirect is caused by an exception or interrupt taken in x and not by its exit (see
       Exceptions and interrupts)

The payload is 58 bits. A redirect is at the pin in cycle 0 when ``redirect_valid`` is high at the
edge that ends cycle 0. It is registered there and examined in cycle 1. There is no ready signal,
and one redirect can arrive in every cycle.

Acceptance
----------

A redirect is examined in its cycle 1. It is taken when it is a start (see Starts), and otherwise
when both of these hold:

- Fetch took the block ``redirect_id`` before the redirect's cycle 0, and its id has not been
  freed. A redirect for the block that fetch takes in the redirect's own cycle 0 is ignored.
- No recovery is under way, or ``redirect_id`` is not younger than the block under recovery. A
  recovery is under way from cycle 2 of a taken redirect until the cycle in which the block
  register holds its block m+1. An id is younger than another when its distance (id - ``oldest``)
  mod 32 is larger.

Any other redirect is ignored and counted in counter 2. Like every registered redirect it lowers
``pred_valid`` and takes the checkpoint read port in its cycle 1, and it has no other effect. Every
taken redirect is counted in counter 1.

The core must send a block's redirect no later than the block's update. A redirect that arrives
after the update has freed the id is ignored.

A redirect from a younger block that reaches the pin after an older block's redirect is ignored
by the rule above. Inside one block no such rule can work, because no redirect field gives the
position of the instruction in the block. So once an instruction of a block has sent a redirect,
the core must send no redirect from a younger instruction of the same block. Two redirects with the
same id can still reach the pin when an older branch of a block resolves after a younger one. The
later redirect then comes from the older instruction. It passes the acceptance rule, because an
equal id is not younger, and restarts the recovery toward its own block m. The design follows the
later of two redirects for one block in either order.

Recovery
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Behaviour
   * - 0
     - The redirect is at the pin. Fetch may still take the block on offer, which is on the old
       path, and the core drops it.
   * - 1
     - ``pred_valid`` is low, as in cycle 1 of every registered redirect. ``alloc`` becomes
       ``redirect_id`` + 1 and every younger id is freed.
       The checkpoint of ``redirect_id`` is read, and the side lookup is read at ``side_row`` of
       ``redirect_start``.
   * - 2
     - ``pred_valid`` is low. The checkpoint restores the folded histories, the history pointer
       and the return-stack pointer of H_x. The resolved exit is appended, with h[1] =
       ``redirect_taken`` and h[0] the XOR of ``redirect_start[5:1]``. For a CALL or INDIRECT_CALL
       a placeholder marked ``redirect_id`` is pushed, and for a RETURN the stack is popped. With
       ``redirect_exception`` set nothing is appended and the stack is left alone. The restore
       has priority over the effects of the block taken in cycle 0.
   * - 3
     - The block register holds block m, with start ``redirect_start`` and id ``redirect_id`` + 1.
       ``pred_valid`` is high, subject to the in-flight limit and the placeholder wait.
   * - m taken
     - The block register holds block m+1 from the next cycle, with start the next start of m. The
       index of block m goes to the main tables at the edge that takes m.
   * - m+1 taken
     - The block register holds block m+2, formed by the main tables from the index of m and the
       path tag of m+1, and the loop goes on as before.

The side lookup hits when the entry is valid, its tag equals ``side_tag`` of ``redirect_start``,
and hits are not forced off. On a hit, block m takes length, kind, ``taken``
and target bits 43:0 from the block m part, and block m+1 from the block m+1 part. Each target
takes bits 47:44 from its own block's start. On a miss, blocks m and m+1 both have length 31, kind
NONE and ``taken`` 0. Both blocks have source 3 and provider code 7, as given under Fetch port and
Tables.

A redirect therefore reaches the fetch port in 3 cycles, with two exceptions. When block m is a
return whose top is an unfilled placeholder, it waits for the fill as above. When the redirect
names a block m that fetch took as the 31st block in flight, N is 31 after the redirect, and the
new block m waits until the oldest id is freed.

A redirect taken during a recovery, including one at the pin in cycle 1 or 2 of an earlier taken
redirect, starts the sequence again from its own cycle 0, and what is left of the earlier recovery
is abandoned.

Starts
------

A registered redirect is a start in two cases. After a core reset, while the block register is
empty and no block is in flight, every redirect is a start. At any time, a redirect with
``redirect_exception`` set whose id is not in flight is a start, where a block that fetch takes in
the redirect's own cycle 0 does not count as in flight. A start is taken whatever its id. The history is cleared, every return-stack entry is
cleared to address 0 with p set to 0, every id is freed, ``oldest`` and ``alloc`` become
``redirect_id`` + 1, nothing is appended or pushed, and no checkpoint is used. A block that fetch
takes in the start's cycle 0 is freed with the rest, and the core drops it. The cycles are
otherwise those of the table above, with blocks m and m+1 from the side lookup, so block m is
offered in cycle 3 with id ``redirect_id`` + 1.

Updates that are still waiting in the queue when a start is taken read their checkpoints and are
trained as usual, although their ids are already free. Their ids cannot be given out again before
they are read. At most six updates are between the pin and the read port, so the allocator must
give out at least 25 other ids first, and fetch takes a block only in a cycle in which no redirect
holds the read port, which is also a cycle in which a waiting update reads. A redirect without ``redirect_exception`` whose id is not in flight is
ignored, because it can only come from a block that has already been freed.

Exceptions and interrupts
-------------------------

The core takes exceptions and interrupts at retire. It sends them as a redirect with
``redirect_exception`` set, ``redirect_start`` at the handler and ``redirect_id`` naming block x,
the oldest block that has not retired, in which the exception or interrupt is taken. An interrupt
taken ahead of the first instruction of x counts as taken in x. The redirect follows the acceptance
rule and the recovery above, with nothing appended and the return stack left alone, so block m sees
the history and the return stack as they were before x. Every id younger than x is freed. Block x
stays in flight, and the core must still send its update, with ``update_exception`` set. That
update frees the id and, like the update after it, is not trained.

When every block that fetch took has retired, no block can be named. The core then names an id that
is not in flight, the one after the id of the last block that it retired, and the redirect is a
start as given above, whether or not the block register holds a block and whether or not the last
updates are still waiting in the queue. The history and the return stack restart from zero, as
after a reset.

Update port
===========

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Field
     - Read
     - Meaning
   * - ``update_start[47:0]``
     - yes
     - Start of the retired block
   * - ``update_target[47:0]``
     - bits 43:0
     - Resolved target of the exit. Bits 47:44 are unread, because the tables keep 44 target bits
       and a predicted target takes bits 47:44 from its block's start.
   * - ``update_length[4:0]``
     - yes
     - Length in bytes minus one
   * - ``update_kind[2:0]``
     - yes
     - Resolved exit kind
   * - ``update_taken``
     - yes
     - Resolved direction
   * - ``update_id[4:0]``
     - yes
     - Block id
   * - ``update_mispredict``
     - yes
     - Set when the block was redirected because its predicted exit, length, direction or target
       was wrong
   * - ``update_exception``
     - yes
     - The block ended in an exception and is not trained
   * - ``update_not_taken[2:0]``
     - no
     - The core's record of conditional branches that the block passed not taken. Unread, because
       the tables describe block exits only.
   * - ``update_reserved[8:0]``
     - no
     - Reserved, driven 0

The payload is 124 bits, of which 111 describe the block and its exit and 13 are exception,
not-taken and reserved bits. The unit keeps its own prediction metadata by id, so the update does
not echo it.

Arrival and queue
-----------------

An update is at the pin in cycle u when ``update_valid`` is high at the edge that ends cycle u. It
is registered there and counted in counter 3 in cycle u+1, and it fills any placeholder of its id
in cycle u+2 (see Placeholders). In cycle u+1 one of these applies:

- When a flush sweep runs, the update is dropped and counted in counter 5.
- When four updates are waiting and none of them reads its checkpoint in that cycle, the update is
  dropped and counted in counter 4.
- Otherwise it joins the queue at the end of the cycle.

A dropped update frees its id in the cycle in which it is dropped. In every cycle in which the read
port is free, the oldest waiting update reads the checkpoint of its id, and its id is freed. The
earliest read is therefore in cycle u+2. The port is taken in cycle 1 of every registered redirect,
taken or ignored. With updates disabled, updates still pass through the queue, read their
checkpoints and free their ids.

Training
--------

Block j is trained with the records of the two updates before it, j-1 and j-2. An update whose
checkpoint was read leaves a valid record (the block's start and ``taken``, its checkpointed folds,
its resolved exit, its ``update_mispredict`` and its ``update_exception``), even when it is not
trained itself, and an update with ``update_exception`` set leaves a valid record too. A dropped
update leaves an invalid record, and so do the updates that a core reset clears. A drop is carried
with the next update that joins the queue, so the window keeps the order of the updates.

Block j is trained when all of these hold, and otherwise it is counted in counter 4:

- The records of j-1 and j-2 are valid.
- Neither j nor j-1 has ``update_exception`` set.
- Updates are enabled.
- No flush sweep runs in the cycle after j reads its checkpoint, in which j is trained.
- j was not waiting in the queue when a flush sweep started.

A dropped update therefore also keeps the two updates after it from being trained, and the first
two updates after a reset are never trained.

The rows and indices come from record j-2, with its start and the folds of H_(j-2), by the hashes
above. The target-buffer tag is ``ptag`` of j-1, and the tag for tagged table t is bits 9:0 of
``ptag`` of j-1 XOR ``tagfold_t`` of H_(j-2) zero-extended to 10 bits. The metadata is that of
block j. A table disabled in ``CONTROL`` is not written. The writes are:

- Target buffer. When ``update_kind`` is not NONE and either ``btb_hit`` is clear or
  ``update_mispredict`` is set, way ``btb_way`` (on a hit) or the victim way (on a miss) of row
  ``btb_row`` is written with valid, the tag, ``update_length``, ``update_kind`` and
  ``update_target[43:0]``. The victim is a 3-bit counter, reset to 0, whose value is used and then
  stepped by one at each write on a miss. When ``update_kind`` is NONE and both ``btb_hit`` and
  ``update_mispredict`` are set, way ``btb_way`` of row ``btb_row`` is written in the same way with
  valid clear, which removes the entry of a block whose exit branch has gone. A row can hold one
  block in two ways, when a miss allocates a way before an earlier update of the same block has
  trained. A removal clears the lowest hitting way, and each further way goes with its own
  mispredicted update.
- Direction, when ``update_kind`` is COND and the provider code is 0 to 4. The new counter is
  ``provider_ctr`` + 1 when ``update_taken`` is set and ``provider_ctr`` - 1 otherwise,
  saturating at 7 and 0. With the base as provider, base entry ``base_idx`` is written with the
  new counter and bits 7:3 zero. With tagged table t as provider, the counter and useful fields of
  entry ``tag_idx_t`` are written. The useful value steps up by one (to at most 3) when the
  provider's direction (``provider_ctr`` at 4 or more) equals ``update_taken`` and ``alt_taken``
  differs from it, steps down by one (to at least 0) when the provider's direction is wrong and
  ``alt_taken`` differs, and stays otherwise.
- Allocation, when ``update_kind`` is COND, ``pred_taken`` differs from ``update_taken`` and the
  provider code is 0 to 3. With t = provider + 1, entry ``tag_idx_t`` of table t is written whole
  with valid, its tag, counter 4 when taken or 3 when not, and useful 0.
- Side lookup, when record j-2 has ``update_mispredict`` set, so that j-1 was the block m of a
  redirect. The row ``side_row`` of j-1's start is written whole with valid, ``side_tag`` of
  j-1's start, the exit of j-1 as the block m part and the exit of j as the block m+1 part. An exit
  is written as its resolved length, kind, direction and target bits 43:0.

A block with provider code 7 therefore trains only the target buffer and the side lookup.

Every write uses the macro's write mask, so only the named entry and fields change. The writes of
an update are made in update order, so where two updates write one field the later value stays.
They land within three cycles after the update's checkpoint read. A prediction that reads a row in
the cycle of a write to it returns the old row.

Not trained
-----------

The tables describe block exits only, so a conditional branch that a block passes not taken is
never trained, and ``update_not_taken`` is not read. The training rules above also leave these
untrained: an update with ``update_exception`` set and the update after it, a dropped update and
the two after it, the first two updates after a reset, the updates already queued when a flush
sweep starts, every update dropped by a sweep, and all updates while updates are disabled.

Flush sweep
===========

Every core reset starts a flush sweep, and so does a flush request on the ring. The sweep begins in
the first cycle after the synchronized core reset releases. A flush request crosses to the core in
the loop that carries ``CONTROL``, and a sweep that it starts begins within eight ``ring_clk``
cycles after the request's data high flit arrives. The sweep writes zeros with
full masks into rows 0 to 127 of the target buffer, the base and the tagged tables, and rows 0 to 63
of the side lookup, one row a cycle, so it lasts 128 cycles. Two more cycles follow in which the
last row is read back, and hits stay forced off through them. The checkpoints and the return stack
are not swept.

While the sweep runs, every update registered is dropped, counted in counter 5 and its id freed,
and it still fills its placeholder. Updates already queued when the sweep starts read their
checkpoints and free their ids but are not trained, also when they read their checkpoints after the
sweep has ended. Every swept row holds zeros when the sweep ends.

Flush requests and a running sweep
----------------------------------

The core decides what a flush request does when the request reaches it. A request that reaches the
core while a sweep is pending or running is served by that sweep, and one that reaches it after the
sweep has ended starts a new sweep. Every row is therefore written by a sweep after the request has
reached the core, and training done before that survives no flush that ``STATUS`` reports complete.
The ring node cannot decide on its own copy of the busy flag, which lags the core by two to six
``ring_clk`` cycles.

A request reaches the core 12 to 35 ns after the ``ring_clk`` edge that samples its header. The node
takes the flush one edge after the header and launches it with the next bundle of the request and
acknowledge loop, one to three edges after the header, and the core decides at most four ``clk``
cycles after the launch (at most 35.0 ns after the header at 1.25 ns and 34.4 ns at 1.111 ns).
Counted from the header's edge, the outcomes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Header arrives
     - Outcome
   * - While no sweep is pending or running
     - One new sweep, which begins within eight ``ring_clk`` cycles after the data high flit.
   * - While a sweep is pending or running, four or more ``ring_clk`` cycles before it ends
     - Served by that sweep. No new sweep starts.
   * - In the last four ``ring_clk`` cycles of a running sweep
     - Served by that sweep, or by exactly one new sweep, which begins within eight ``ring_clk``
       cycles after the data high flit. Which of the two depends on the phase of the loop.

A sweep ends when it has written its last row, 128 ``clk`` cycles after it begins. After a ring
reset the node holds a flush back until its second exchange with the core (e6 or e7, see Ring reset
alone) and launches it at the third (e9 or e10). A request whose header arrives before the second
exchange therefore reaches the core by e11, up to 75 ns after its header, and for such a request the
window is the last eight ``ring_clk`` cycles of a running sweep.

A request never starts two sweeps. ``STATUS[0]`` reads 1 from the flush response until the sweep
that serves the request has ended, and may go on reading 1 for up to two round trips of the loop
(six ``ring_clk`` cycles). A master that must not start a second sweep sends its next flush request
only after ``STATUS[0]`` has read 0.

In both outcomes every update received is trained or counted in exactly one of counters 4 and 5.
When a new sweep serves the request, counter 5 also counts the updates registered while that sweep
runs (at most 128), and counter 4 counts at most seven more than when the running sweep serves it:
the updates queued when the new sweep starts (up to four), the update that reads its checkpoint in
the cycle before it starts, and the two after its last dropped update. Updates trained between the
two sweeps are cleared by the second.

Register ring
=============

Flits and packets
-----------------

A flit is 16 bits, and one flit moves in each ``ring_clk`` cycle with ``ring_in_valid`` high. A
packet is three flits in consecutive cycles: a header, the data low flit (bits 15:0 of a 32-bit
value) and the data high flit (bits 31:16). After a ring reset the first flit is a header.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - [15]
     - Response (0 in a request)
   * - [14:8]
     - Hop count, the number of nodes that the request passes before the node that takes it
   * - [7:6]
     - Operation: 0 read register, 1 write register, 2 read counter, 3 flush
   * - [5]
     - Status (0 in a request)
   * - [4]
     - 0
   * - [3:0]
     - Register or counter index

Node behaviour
--------------

Nodes are addressed by their position on the ring, so every copy of the unit has the same netlist
and no pin sets an address. Every flit leaves on ``ring_out_data`` one ``ring_clk`` cycle after it
arrives, and ``ring_out_valid`` follows ``ring_in_valid`` by one cycle. A request whose hop count
is 0 is for this node, and it leaves as its response, with bit 15 of the header set, the status in
bit 5 and the other header bits unchanged, and data flits that carry the result. A request with a
hop count above 0 leaves with its hop count reduced by one and is otherwise unchanged, and so are
its data flits. A response leaves unchanged.

The ring's master therefore sends a request for the k-th node after it with hop count k - 1, up to
128 nodes. A request that comes back to the master still marked as a request named a position
beyond the last node.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Result
   * - Read register
     - The register's value, with bits 31:16 zero. An index other than 0 and 1 reads 0.
   * - Write register
     - Index 0 writes ``CONTROL`` from bits 8:0 of the data low flit once the data high flit has
       arrived. Other indices are ignored. The data flits leave unchanged.
   * - Read counter
     - The 32-bit value of counter ``index``, both halves from one snapshot. Indices 8 to 15 read
       0.
   * - Flush
     - Starts a flush sweep. The index is ignored and the data flits leave unchanged.

Status is 1 when a read-counter or flush request finds the core in reset. Its data flits are then
0 and nothing is done. The ring sees the core in reset from about the third ``ring_clk`` edge after
the synchronized core reset rises until about the third edge after it falls, so a request near
either edge can complete either way. Register reads and writes never need the core and always
complete with status 0.

Control registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 52

   * - Index
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CONTROL``
     - read, write
     - 0x1FF
     - [0] predictor, [1] return stack, [2] update, [3] target buffer, [4] base, [8:5] tagged
       tables 1 to 4
   * - 1
     - ``STATUS``
     - read
     -
     - [0] flush busy, [1] core in reset

A ``CONTROL`` bit enables its function when set. The bits act as follows when clear:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bit clear
     - Effect
   * - [0] predictor
     - Hits are forced off in the target buffer, the tagged tables and the side lookup, so every
       block is sequential with provider code 7. Training goes on.
   * - [1] return stack
     - A return's next start is the target of its own prediction, and no return waits for a
       placeholder. Pushes, pops and fills go on.
   * - [2] update
     - Updates pass through the queue and free their ids, but nothing is trained, and each is
       counted in counter 4. Placeholders are still filled.
   * - [3] target buffer
     - The target buffer neither hits nor is trained.
   * - [4] base
     - The base reads as counter 4 and is not trained, so with no tagged provider a COND exit is
       predicted taken with confidence 0.
   * - [8:5] tagged table t
     - Table t never hits, is neither provider nor alternate, and is neither trained nor allocated.

The side lookup has no enable of its own.

``STATUS[0]`` reads 1 while a flush sweep is pending or running, which includes the core being in
reset and the sweep that follows it. For a ring request it reads 1 from the flush response until
the sweep that serves the request ends (see Flush requests and a running sweep), which includes the
time in which the node has launched a flush toward the core that the core has not yet acknowledged.
After a ring reset it reads 1 until the node's second exchange with the core (see Ring reset
alone).
``STATUS[1]`` reads 1 while the core is in reset, as seen through a synchronizer on ``ring_clk``.
``STATUS`` therefore reads 3 during a core reset, 1 while the sweep that follows it runs, and 0
after that. After the synchronized core reset rises, ``STATUS[0]`` can still read 0 for up to six
``ring_clk`` cycles, until the node's copy of the busy flag shows the reset.

Values cross between the clocks in a continuous request and acknowledge loop. The core loads a
snapshot of the counters and of its flush busy flag in every exchange of the loop and at no other
time, also during a core reset, when the flag reads as set and the counts are zero from the reset's
second cycle on. The node copies the
snapshot at the edge at which it sees the exchange acknowledged, which is also the edge at which it
sends its next request, so the snapshot never changes while it is copied and a counter read returns
a value from one snapshot. After a ring reset the node takes its first copy at its second exchange
with the core (see Ring reset alone). A value written to ``CONTROL`` takes effect in the core within
eight ``ring_clk`` cycles after the data high flit arrives. Once the node has taken a copy, the
counter snapshots lag the core by up to two round trips of the loop, about six ``ring_clk`` cycles,
and with the core idle a counter read is exact.

Counters
--------

The counters count in the core domain. They are 32 bits wide, wrap, and are cleared by the core
reset. The ring's copy reads 0 while the ring sees the core in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Index
     - Counts
   * - 0
     - Blocks taken by fetch, the block taken in cycle 0 of a redirect included
   * - 1
     - Redirects taken, starts included
   * - 2
     - Redirects ignored
   * - 3
     - Updates received
   * - 4
     - Updates not trained because the queue was full, a record was missing, the block or the one
       before it had an exception, updates were disabled, or the update was queued when a flush
       sweep started
   * - 5
     - Updates dropped by a flush sweep
   * - 6
     - Blocks taken by fetch with a target-buffer hit (``pred_source`` 1 or 2)
   * - 7
     - Cycles with ``pred_ready`` high and ``pred_valid`` low. No cycle in which the synchronized
       core reset is high is counted.

Every update received is trained or counted in exactly one of counters 4 and 5. Counters 0, 6 and 7
count one cycle after their event, and counter 7 is taken from registered copies of ``pred_ready``
and ``pred_valid``. When two counter 4 events meet in one cycle, one of them is counted a cycle
later.

Ordering
========

These are the cases where two requests can meet on one address or resource, with the outcome or
the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Prediction read and training write to one row in the same cycle
     - The read returns the old row. Reads from the next cycle see the write.
   * - Two training writes to one field
     - Made in update order, the later value stays.
   * - A prediction read while an update's writes are pending
     - The writes land within three cycles after the checkpoint read. A read in that window may
       see the row before or after a write, and the order is free.
   * - Redirect and update on the checkpoint read port
     - The redirect reads in its cycle 1, taken or ignored, and the waiting updates wait one cycle.
       An update registered in a cycle in which four wait and none reads is dropped and counted in
       counter 4.
   * - Redirect and update for the same block in the same cycle
     - The redirect is examined while the id is still in flight and is taken. The update fills the
       placeholder of a call redirect, and is then read and trained as usual.
   * - Update before the redirect of its block
     - Not allowed. Once the update has freed the id, the redirect is ignored.
   * - Redirect during a recovery
     - Taken when it passes the acceptance rule, and then restarts the sequence. Otherwise
       ignored.
   * - Redirect in the cycle in which fetch takes a block
     - The block taken in cycle 0 is freed in cycle 1. The restore overrides its history append and
       its return-stack pointer, and an entry that it pushed stays written, as any wrong-path push
       does.
   * - Redirect for a block in the cycle in which fetch takes it
     - The redirect is ignored and counted in counter 2.
   * - Update for a block in the cycle in which fetch takes it
     - Not allowed, because the checkpoint is written in the next cycle.
   * - Flush sweep and update
     - Updates registered while the sweep runs are dropped (counter 5). Updates queued when it
       starts are read but not trained (counter 4). Every swept row is zero when the sweep ends.
   * - Flush sweep and prediction
     - No table hits during the sweep and the two cycles after it.
   * - Flush request during a sweep
     - Served by the running sweep when its header arrives four or more ``ring_clk`` cycles before
       the sweep ends (eight for a request sent before the second exchange after a ring reset). In
       the sweep's last four (eight) ``ring_clk`` cycles, served by that sweep or by exactly one new
       sweep. Never two new sweeps. ``STATUS[0]`` reads 1 until the serving sweep ends.
   * - Ring access during a core reset
     - Read-counter and flush requests complete with status 1, zero data and no action. Register
       reads and writes complete as usual, and a ``CONTROL`` value written then reaches the core
       within eight ``ring_clk`` cycles after the synchronized core reset falls. Near either edge
       of the core reset, as given under Node behaviour, the outcome may be either, and the order
       is free.
   * - ``CONTROL`` write and predictions
     - The new value takes effect in some cycle within the crossing delay, and the order against
       single predictions is free.
   * - Placeholder fill and a return
     - The return waits while the placeholder is live and its id is in flight. A fill by an update
       at the pin in cycle u lets the return be offered from cycle u+3 with the filled address. When
       the update is dropped, the return no longer waits from cycle u+2 and takes its own
       prediction's target. A fill of an entry that is not the top changes only that entry.
   * - Call redirect and the update of its block in cycles 0 to 2
     - The update fills the placeholder, in cycle 2 together with its push when the update is at
       the pin in cycle 0, and the return after the callee does not wait.
   * - Redirect that frees a placeholder's id, and the push of that placeholder
     - The placeholder is killed, whether it is already in the stack or pushed in the cycle of the
       free. It is never filled, and a return that meets it takes its own prediction's target.
   * - Kill and fill of one placeholder in the same cycle
     - Not allowed, because a block whose id a redirect frees sends no update. The kill wins.
   * - Two redirects with the same id
     - The later one is taken and restarts the recovery. The core sends the later one only from an
       older instruction of the block.
   * - Exception redirect whose id is not in flight
     - A start, also while updates still wait in the queue.

Resets
======

Each reset input is asynchronous and passes a two-stage synchronizer in its own domain. A reset
pin must stay low for at least two periods of its clock, with the clock running. No port takes a
transfer while the logic behind it is in reset. The edges below are rising edges of the reset's
own clock, with f1 the first that follows the fall of the pin and e1 the first that follows its
rise, each by at least the synchronizer's setup time. The synchronized reset rises at f2 and is low
from e2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Reset
     - Clock
     - Ports behind it
     - First transfer taken
   * - ``rst_n``
     - ``clk``
     - ``pred_*``, ``redirect_*``, ``update_*``
     - Redirect and update transfers sampled at e3. Fetch transfers start with block m of the
       start redirect.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_in_*``, ``ring_out_*``
     - The flit sampled at e3. Flits at e1 and e2 are dropped.

``pred_valid`` is low in every cycle in which the synchronized core reset is high, and stays low
after it until the start redirect offers block m. With the start redirect sampled at e3,
``pred_valid`` rises after e5 and the first fetch transfer is at e6. ``ring_out_valid`` can still
carry the flit sampled at f2 in the cycle after f2, and is low from f3 until the flit taken at e3
leaves. Transfers that meet a falling reset pin within the synchronizer's two cycles may or may not
take effect, and all they start is cleared by the reset.

Core reset alone
----------------

A core reset empties the block register, clears the ids, the history, the return stack, the update
queue, the retire window records, the victim counter and the counters, and returns the core's
controls to 0x1FF until the ring's values arrive, within eight ``ring_clk`` cycles after the
synchronized core reset falls. It also starts a flush sweep (see Flush sweep), so the tables hold
zeros when the sweep ends. The checkpoints keep their contents. The ring keeps running, requests
that need the core complete with status 1, and ``STATUS`` reads as given under Control registers.

Ring reset alone
----------------

A ring reset clears the ring registers and the node. ``CONTROL`` returns to 0x1FF and
``ring_out_valid`` is low. Flits and packets inside the node are lost, and a packet cut by a ring
reset must be sent again whole. A flush request that has not yet reached the core may be lost. The
core keeps its last controls and its counters, and takes the defaults within eight ``ring_clk``
cycles after the ring leaves reset.

A sweep in the core goes on through a ring reset. The node takes its first copy of the core's
snapshot at its second exchange with the core after the ring reset, at e6 or e7, because the first,
at e3 or e4, can be completed by an acknowledge from before the reset. Until then the counters read
0 and ``STATUS[0]`` reads 1, so a running sweep is never missed. With no sweep running,
``STATUS[0]`` reads 0 from the edge after the second exchange, e7 or e8, at the latest. A read
counts at the edge that samples its data low flit. ``STATUS[1]`` follows the core reset throughout.

After power-up
--------------

The tables power up undefined, and the sweep that the core reset starts clears them, so no flush
request is needed. ``STATUS[0]`` reads 1 until that first sweep ends. The start
redirect can be sent at e3, because predictions during the sweep use no table hits.

Errata
======

``STATUS`` after a ring reset
-----------------------------

The revisions without ECO 2 (the base revision, the ECO revision and the 900 MHz grade) can report
a flush complete while the core still sweeps, in two sequences after a ring reset. The sweep itself
runs in full in both, so the tables end cleared, but training that a master sends on the strength
of the early 0 can be lost to the sweep.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sequence
     - What the master sees
     - How to avoid it
   * - A ring reset, then two flush requests, the first sent before the node's second exchange with
       the core after the reset (e6 or e7), which holds a flush back until then, and the second
       with its header at e7, e8 or e9, back to back with the first or one packet behind it
     - A ``STATUS`` read sent right behind the second request can return ``STATUS[0]`` = 0 for
       about two ``ring_clk`` cycles, while the first request's sweep is pending or running.
     - Send the first flush request after a ring reset with its header at e11 or later, or send
       no second request until ``STATUS[0]`` has read 0.
   * - A short ring reset while a sweep runs, when the request toggle was 1 at the reset
     - A ``STATUS`` read in the first ``ring_clk`` cycles after the ring reset returns
       ``STATUS[0]`` = 0 while the core sweeps.
     - Read ``STATUS`` no earlier than eight ``ring_clk`` cycles after e3, by which time the first
       exchange with the core has brought its busy flag.

The revisions with ECO 2 (``callander_bpu_eco2``, ``callander_bpu_900_eco2``,
``callander_bpu_compact`` and ``callander_bpu_low_power``) correct both, as described under Ring
reset alone and Control registers.

Training and counter snapshot
-----------------------------

The base revision, the ECO revision and the 900 MHz grade also differ from this document in the
training of the update unit and in the counter snapshot of the ring node, in these sequences.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sequence
     - What is seen
     - How to avoid it
   * - A flush sweep starts while updates wait in the queue, and redirects hold the checkpoint read
       port in nearly every cycle of the sweep
     - An update that was queued when the sweep started and reads its checkpoint in the sweep's
       last cycle or later is trained into the swept tables, and counter 4 does not count it.
     - Send no flush request while updates can wait behind a burst of redirects.
   * - An update with ``update_kind`` NONE and ``update_mispredict`` set for a block that hit in
       the target buffer, because the exit branch of the entry has gone
     - The entry is not removed. The block is predicted with the old exit, and redirected, at every
       visit until a training write replaces its way or a flush sweep clears it.
     - A flush request clears the entry with the rest of the tables.
   * - A counter read near the rise of a core reset
     - The node can copy the snapshot while the core reset loads it with zeros, and the read can
       return a torn value, some bits of the count before the reset and some zero.
     - Take no counter value read near a core reset, which clears the counters in any case.
   * - A counter read after a ring reset
     - The snapshot that the node's first exchange with the core brings (e3 or e4) can date from
       before the ring reset, so a read before the second exchange (e6 or e7) can return a value
       from before the reset.
     - Send a counter read after a ring reset with its data low flit at e8 or later.

``callander_bpu_eco2``, ``callander_bpu_900_eco2``, ``callander_bpu_compact`` and
``callander_bpu_low_power`` correct all four, as described under Training, Flush sweep, Control
registers and Ring reset alone.
