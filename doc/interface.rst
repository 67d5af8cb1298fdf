Iocaste-MRA interface specification
===================================

Iocaste-MRA counts multicast copies. For every descriptor it looks up the
descriptor's group, walks the group's list of copy chunks, and adds one packet
and the descriptor's length in bytes to the counter of every copy. It then
reports one completion per descriptor, in descriptor order. It also keeps an
eight-bit IGMP join count for each of 2,048 membership entries. Software sets
up the tables, reads and clears counters and reads the join counts over
AHB-Lite.

This document gives what is seen at the ports and registers. The floorplan,
clocking and budgets are in the plan (*Iocaste-MRA plan*).

Ports
-----

All ports except the AHB-Lite ports are synchronous to ``clk``. The AHB-Lite
ports are synchronous to ``hclk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, period T_clk (1.0 ns in this release)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - fabric clock, period T_hclk (2.5 ns)
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously, released
       synchronously to ``hclk``
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 64, 1
     - descriptor stream
   * - ``cmpl_valid``, ``cmpl_data``, ``cmpl_ready``
     - out, out, in
     - 1, 64, 1
     - completion stream
   * - ``memb_valid``, ``memb_data``, ``memb_ready``
     - in, in, out
     - 1, 32, 1
     - membership join and leave stream
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 20, 2, 1, 3, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``ahb_hprot``
     - in
     - 4
     - AHB-Lite protection. Bit 1 is 1 for a privileged access and 0 for a
       user access, and bits 0, 2 and 3 are ignored. Release 1.5 and
       earlier ignore the whole port.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan shift; ``scan_en`` is 0 in functional operation

The three streams use a valid and ready handshake. A word is transferred at a
rising edge of ``clk`` where valid and ready are both high. A sender holds
valid and data until the transfer. The block never takes back ``cmpl_valid``
or changes ``cmpl_data`` before the transfer. While ``cmpl_valid`` is low,
``cmpl_data`` has no meaning. (It keeps the last completion, and is unknown
after power-up until the first one.)

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - group (0 to 1,023)
   * - 31:16
     - packet length in bytes
   * - 47:32
     - tag, returned in the completion
   * - 15:10, 63:48
     - ignored

The block accepts one descriptor per cycle while it has room. A descriptor
counts one packet and its length in bytes into the counter of every copy in
its group's list, exactly once.

Group and chunk tables
----------------------

A group entry is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - head chunk (0 to 511)
   * - 25:16
     - chunk count; 0 means an empty list
   * - 31
     - valid
   * - 15:9, 30:26
     - stored, ignored

A chunk is 128 bits and holds up to six copies.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16k+10 : 16k
     - copy k counter index (0 to 2,047), k = 0 to 5
   * - 16k+15 : 16k+11
     - copy k egress port (0 to 31)
   * - 98:96
     - number of valid copies; copies 0 to n-1 are valid, and 7 counts as 6
   * - 120:112
     - next chunk
   * - 111:99, 127:121
     - stored, ignored

The block reads the group entry once. For a valid entry with chunk count
``n`` it reads the head chunk and then follows the next pointers until it has
read exactly ``n`` chunks. A corrupt next pointer therefore can't make a walk
loop forever. A chunk may repeat in a list, and its copies are then counted
again. Lists should be packed, with every chunk full but the last. An unpacked
list is counted correctly, only more slowly.

Example: group 5 holds ``0x8003_0010``, so its list has three chunks starting
at chunk 16. Chunk 16 holds six copies and points to chunk 40, chunk 40 holds
six and points to chunk 3, and chunk 3 holds two. A descriptor of group 5 with
length 1,500 adds 1 packet and 1,500 bytes to 14 counters, and its completion
reports 14 copies.

Counters
--------

There are 2,048 counters. Counter ``i`` holds a 28-bit packet count in bits
27:0 and a 36-bit byte count in bits 63:28 of a 64-bit value. Both counts wrap
at their width. A copy whose counter index is ``i`` updates counter ``i``.
Several copies of one descriptor may name the same counter, and each of them
counts.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag of the descriptor
   * - 47:16
     - egress port mask; bit ``16+p`` is set if any copy went to port ``p``
   * - 59:48
     - number of copies counted, saturating at 4,095
   * - 61:60
     - status: 0 OK, 1 invalid group (valid bit clear), 2 empty list (valid,
       chunk count 0)
   * - 63:62
     - zero

Exactly one completion leaves for each descriptor, in descriptor order. A
descriptor with status 1 or 2 updates no counter and reports a mask and count
of zero. A completion leaves only once every update of its descriptor has
been queued at its counter bank, so a counter read whose address phase comes
after the completion's transfer includes that descriptor. ``cmpl_ready`` may be held
low for any time. The block then stops taking descriptors and loses nothing.

Without contention, the last counter write of a descriptor comes at most 12
``clk`` cycles after the descriptor is accepted. Without contention means a
packed list of up to six copies, no walk or queued update ahead of it, at most
two copies in any bank (counter index bits 2:0) and at most one copy on any
counter macro (index bits 3:0). This latency is a fixed requirement of the
block. It holds for every ``clk`` period and pipeline, unlike the figures of
Port timing.

Membership
----------

A membership word on ``memb_data`` names an entry and an operation.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - entry (0 to 2,047)
   * - 17:16
     - operation: 01 join, 10 leave, 00 and 11 no change
   * - 15:11, 31:18
     - ignored

A join adds one to the entry's count and a leave subtracts one. A join at 255
leaves the count at 255 and sets JOIN_SATURATED. A leave at 0 leaves the count
at 0 and sets LEAVE_AT_ZERO. Updates are applied in the order they are
accepted, including back-to-back updates to one entry. ``memb_ready`` is low
while the block is busy with earlier updates and while the core is in reset.

AHB-Lite registers
------------------

The slave accepts single 32-bit accesses. ``ahb_hsize`` must be word (010)
and ``ahb_haddr[1:0]`` zero. IDLE and BUSY transfers get a zero-wait OKAY.
SEQ is treated as NONSEQ, and ``ahb_hburst`` and ``ahb_hprot`` bits 0, 2
and 3 are ignored. Every other legal access waits with ``ahb_hreadyout`` low
until the core has done it, and then ends with OKAY or with the two-cycle
ERROR response.

A counter low-word read enters its bank's queue soon after its address phase
(Port timing gives the bounds). The fabric side raises the request at
``hclk`` edge ``FABRIC_ISSUE_DEPTH`` after the address phase, or, right behind another
transfer, once it has seen the acknowledge of that transfer fall. The core
then enters the read into the queue. The bounds do not hold for a read that
waits for an operation cut off by a fabric reset.

A counter read waits in its bank's queue behind the older entries of its
counter macro, one ``clk`` cycle each. With the walker's 16 lane credits of
release 1.3, at most 11 entries are ahead of a read when it enters the queue,
so a busy bank adds up to 11 ``clk`` cycles to the read. Release 1.2, with 11
credits, has at most 7 ahead. The completion times in Port timing are for a
bank with no entry ahead of the read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - privileged access
     - user access
     - contents
   * - 0x00000 + 4g
     - GROUP[g], g = 0 to 1,023
     - read, write
     - read
     - group entry
   * - 0x10000 + 16c + 4w
     - CHUNK[c] word w, c = 0 to 511, w = 0 to 3
     - read, write
     - read
     - bits 32w+31 : 32w of chunk c
   * - 0x20000 + 8i
     - COUNTER_LOW[i], i = 0 to 2,047
     - read
     - refused
     - takes a snapshot of counter i and returns its bits 31:0
   * - 0x20004 + 8i
     - COUNTER_HIGH[i]
     - read
     - read
     - bits 63:32 of the snapshot
   * - 0x24000 + 8i
     - CLEAR_LOW[i]
     - read
     - refused
     - takes a snapshot of counter i, clears the counter and returns bits
       31:0
   * - 0x24004 + 8i
     - CLEAR_HIGH[i]
     - read
     - read
     - bits 63:32 of the snapshot
   * - 0x30000 + 4w
     - MEMBERSHIP[w], w = 0 to 511
     - read, write
     - read
     - counts of entries 4w to 4w+3, entry 4w+k in bits 8k+7 : 8k
   * - 0x40000
     - STATUS
     - read, write
     - read
     - see below
   * - 0x40004
     - SNAPSHOT_LOW
     - read
     - read
     - bits 31:0 of the snapshot
   * - 0x40008
     - SNAPSHOT_HIGH
     - read
     - read
     - bits 63:32 of the snapshot
   * - 0x4000C
     - SNAPSHOT_INDEX
     - read
     - read
     - bits 10:0 the counter index of the snapshot, bit 16 set if it was a
       read-and-clear, other bits read as zero

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - access
     - meaning
   * - 0
     - GROUP_PENDING
     - read only
     - a group write has been made and some descriptor whose group entry was
       read before that write has not finished its walk yet (read its last
       chunk). Its completion may leave later.
   * - 1
     - SNAPSHOT_HELD
     - write 1 to clear
     - the snapshot holds the result of a counter low-word read that the
       master has not taken with OKAY (see Counter reads and resets); kept
       through both resets and undefined after power-up
   * - 2
     - JOIN_SATURATED
     - write 1 to clear
     - a join found its count at 255
   * - 3
     - LEAVE_AT_ZERO
     - write 1 to clear
     - a leave found its count at 0

JOIN_SATURATED and LEAVE_AT_ZERO change at ``clk`` edges. A join at 255 or a
leave at 0 sets its bit a fixed number of edges after it is accepted, one
more if it waits a cycle because the update ahead of it (a join, leave or AHB
write) writes another word of the same membership macro (entries 0 to 1,023
or 1,024 to 2,047). A STATUS write clears the bits at the edge where the core
carries it out, which is also the edge where the core raises its
acknowledge, so the clear comes before the OKAY. A STATUS read returns the
bits as they stand before the edge where the core raises its acknowledge, and
its OKAY is ``hclk`` edge S + FR + 1 after that edge, as for a write. If
a set and a clear come at the same edge, the bit is set. Port timing gives
these times.

Other STATUS bits read as zero and ignore writes. The response is ERROR for
an address outside the table above, a write to a read-only location (the
counter ranges, SNAPSHOT_LOW, SNAPSHOT_HIGH, SNAPSHOT_INDEX), a size other
than a word, an unaligned address, a user access that would change state
(below), and any access while the core is in reset. An access refused for its
address, size, alignment or protection changes nothing.

An access with ``ahb_hprot[1]`` low is a user access. A user may read the
group, chunk and membership tables, STATUS, SNAPSHOT_LOW, SNAPSHOT_HIGH,
SNAPSHOT_INDEX and the counter high words (COUNTER_HIGH, CLEAR_HIGH). Every
user write is refused, and so is every user counter low-word read
(COUNTER_LOW as well as CLEAR_LOW), because a low-word read replaces the
snapshot, SNAPSHOT_INDEX and SNAPSHOT_HELD even when it does not clear the
counter. A user could otherwise overwrite a held result that privileged
software has not yet recovered. A refused access is answered by the fabric
side alone, like an access to an unmapped address, and never reaches the
core. Table set-up, counter reads and the recovery below are therefore the
work of privileged software. A master that drives no protection information
drives ``ahb_hprot`` as 0011 (a privileged data access), as the AHB-Lite
protocol advises, and sees no change.

Chunk writes go through a 128-bit staging register. A write of word 0, 1 or 2
only fills that word of the staging register. A write of word 3 of chunk ``c``
writes word 3 together with the three staged words into chunk ``c`` as one
128-bit write. Software writes words 0, 1, 2 and then 3 of one chunk. A read
of a chunk word returns that word of the chunk as stored, not of the staging
register. The staging register is not reset.

A counter low-word read takes one snapshot of the whole 64-bit counter and
returns its low half. The high-word read of either alias returns the high half
of the most recent snapshot, whatever its index. Software reads the low word
and then the high word of one counter.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - counter read or read-and-clear against updates
     - The snapshot holds every update that was queued at the counter's bank
       before the read, and none queued after it. After a read-and-clear,
       later updates count from zero. No update is lost or counted twice. For
       an update still in the walker when the read is made, whether it falls
       before or after the read is free. Every update of a descriptor whose
       completion was transferred before the read's address phase is in the
       snapshot. An update
       enters its bank's queue ``UPDATE_QUEUE_DEPTH`` ``clk`` cycles after
       its descriptor is accepted at the earliest, so no update of a
       descriptor accepted later than L - ``UPDATE_QUEUE_DEPTH`` * T_clk
       after the read's address phase is in the snapshot. L is the read's
       latest queue entry (Port timing), so this is 13 ns at 1.0 ns.
   * - back-to-back updates to one counter
     - all count, in any mix with reads and read-and-clears
   * - table writes against walks
     - A walk reads its group entry once and each chunk once. It sees a
       whole group entry and a whole chunk, old or new. Whether a walk in
       flight sees a write is free, except that a descriptor accepted after
       the write's OKAY sees the new group entry and the new chunk.
   * - AHB table access against the walker
     - The walker has priority on the group and chunk macros. An AHB access
       takes a free macro cycle and wins after ``TABLE_WAIT_LIMIT`` ``clk``
       cycles of waiting.
   * - back-to-back membership updates to one entry or word
     - applied in acceptance order
   * - AHB membership access against the stream
     - A read returns every stream update accepted before the read was made
       at the macro. A write replaces all four counts of the word. Whether a
       stream update accepted while the access waits falls before or after it
       is free, but it is applied exactly once. ``memb_ready`` is low while
       an AHB-Lite access waits, and the access waits at most 3 ``clk``
       cycles for the stream.
   * - AHB read of a table word just written
     - returns the written value
   * - STATUS read against joins and leaves
     - A read returns every join or leave at its limit accepted up to ``clk``
       edge floor(``FABRIC_ISSUE_DEPTH`` * T_hclk / T_clk) + ``SYNC_STAGES``
       + ``REGISTER_ACK_DEPTH`` - ``MEMBER_STATUS_DEPTH`` - 2 after the
       read's address phase, the first edge at 1.0 ns. Whether a later one is
       in it is free.
   * - STATUS clear against joins and leaves
     - A join or leave at its limit accepted from ``MEMBER_STATUS_DEPTH`` +
       1 + ceil((``SYNC_STAGES`` + ``FABRIC_RESPONSE_DEPTH`` + 1) * T_hclk /
       T_clk) to ``MEMBER_STATUS_DEPTH`` + floor((``SYNC_STAGES`` +
       ``FABRIC_RESPONSE_DEPTH``) * T_hclk / T_clk) + 2 ``clk`` cycles before
       the first ``clk`` edge after the write's OKAY (14 to 12 at 1.0 ns)
       may set its bit before or after the clear. One accepted earlier is
       cleared, and one accepted later sets the bit.

Changing lists under traffic
----------------------------

A list may change while descriptors of its group are flowing in only two
ways. Copies may be edited inside a chunk with its next pointer and its place
in the list kept. Or a new list is built in unused chunks and the group word
is switched to it with one write. After the switch, software polls STATUS
until GROUP_PENDING is 0 and only then reuses the old chunks. GROUP_PENDING
covers every descriptor whose group entry was read before the write, also
those still waiting for a walk slot.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side of the AHB-Lite
slave. Each enters its domain through a synchronizer of ``SYNC_STAGES``
flops. Counter, table
and membership contents are kept through every reset. Software initializes
them after power-up, as described in the integration notes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - ``RESET_CLK_CYCLES`` * T_clk and ``RESET_HCLK_CYCLES`` * T_hclk
     - descriptors, walks, queued updates, completions and membership
       updates in flight, STATUS bits 0, 2 and 3
     - counters, tables, membership counts, snapshot, SNAPSHOT_INDEX,
       SNAPSHOT_HELD, staging register
   * - ``hresetn``
     - ``RESET_HCLK_CYCLES`` * T_hclk
     - the AHB-Lite transfer in progress
     - all core state; a counter read started by the core finishes

A completion leaves once its updates are queued at their banks, so a core
reset can also drop the updates of a descriptor whose completion left up to
``QUEUE_DEPTH`` + 3 cycles before the reset. A core reset may drop the
membership updates accepted after ``rst_n`` falls, and applies every earlier
one.

While the core is in reset, ``desc_ready``, ``memb_ready`` and ``cmpl_valid``
are low, and the AHB-Lite slave answers every access that needs the core with
ERROR, including one that was waiting when the reset came, unless the fabric
side saw the core's acknowledge of it no later than the core's reset state.
Such an access ends with OKAY and its data. From ``hclk`` edge
``SYNC_STAGES`` + 1 after ``hresetn`` falls until it rises, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. A transfer whose address phase comes while the fabric side
is still leaving reset waits and is then done. The core finishes an operation
that it had started.

An access that ends in ERROR because of a core reset may or may not have taken
effect. A table or membership write can simply be repeated. After ``rst_n``
rises, an access that needs the core gets ERROR if ``hclk`` edge
``FABRIC_ISSUE_DEPTH`` after its address phase comes no later than the edge
at which the fabric side has seen the core leave reset, and is done
otherwise. The fabric side acts on its synchronizer's output from the edge
after the one at which that output changes, and an access that waits there
behind another transfer gets ERROR at any edge at which the output still
shows the core in reset. After ``hresetn`` rises, an address phase is taken at
once and held with ``ahb_hreadyout`` low. With the core idle, it completes
like any other transfer once the fabric side has left reset. An operation that
the core was still finishing when the reset came, or a table macro that the
walker holds (up to ``TABLE_WAIT_LIMIT`` ``clk`` cycles), comes on top of
that, with up to one more ``hclk`` edge for the handshake. ``desc_ready`` and
``memb_ready`` rise ``READY_DEPTH`` ``clk`` cycles after the core's
synchronized reset ends. Port timing gives each of these times.

Counter reads and resets
~~~~~~~~~~~~~~~~~~~~~~~~

A counter low-word read copies the counter into the snapshot in the same
pipeline step that clears it (for CLEAR_LOW), and that step is finished
whatever reset comes once it has begun. So either the counter is unchanged,
or its old value is in SNAPSHOT_LOW and SNAPSHOT_HIGH, with SNAPSHOT_INDEX
naming it. SNAPSHOT_HELD is set in the cycle of the copy and cleared when the
master takes the low word with OKAY, that is when the data phase ends with
OKAY and ``hresetn`` is high at its last edge. After an ERROR, or with
``hresetn`` low at that edge, it stays set. The fabric side samples
``hresetn`` at that edge through its synchronizer and passes the outcome to
the core with the fall of the request, so the order in which the crossings
arrive cannot change it. Like the master, the synchronizer may take a change
of ``hresetn`` within its sampling window at that edge either way. Neither reset clears the snapshot, SNAPSHOT_INDEX or
SNAPSHOT_HELD.

Software clears SNAPSHOT_HELD after power-up. A read that ends with OKAY
leaves it clear, so it is only set while a result waits to be recovered, and
that result must be taken before the next counter read, which overwrites the
snapshot. When a counter read ends in ERROR, or software restarts after
``hresetn``, it reads STATUS. If
SNAPSHOT_HELD is set, SNAPSHOT_INDEX, SNAPSHOT_LOW and SNAPSHOT_HIGH give the
counter and its value at the read (bit 16 of SNAPSHOT_INDEX tells a
read-and-clear), and software adds that value to its totals and writes 1 to
SNAPSHOT_HELD. If SNAPSHOT_HELD is clear, the read had no effect and is
repeated. A high-word read only returns the snapshot, so it is repeated after
an ERROR.

The minimum lengths cover the synchronizers and the four-phase
handshake between the clocks, so that each side sees every reset of the
other and the handshake returns to idle. Both resets may be asserted
together, in any order and in any cycle of a transfer.

Port timing
-----------

The times at the ports follow from the two clock periods, T_clk and T_hclk,
and from register depths of the block. The first table gives the depths of
this release, and the second gives each time as a formula in the periods and
the depths. A grade with other clocks or another pipeline puts its own values
into the same formulas. The examples are at T_clk = 1.0 ns and T_hclk =
2.5 ns. The release is rated at that pair. The block and the formulas hold,
and the testbench checks them, for T_clk from 0.80 to 1.24 ns at T_hclk =
2.5 ns. Other pairs are not supported.

Edge n after an event is the n-th rising edge of the named clock after the
event. When the event is itself an edge of that clock, it is edge 0. A signal
that one side changes at an edge is seen at the next edge of the other side.
So an event at ``clk`` edge k after an ``hclk`` edge is first seen at ``hclk``
edge m after it, with floor((k - 1) * T_clk / T_hclk) + 1 <= m <= ceil(k *
T_clk / T_hclk), and likewise with the clocks swapped. The formulas assume
that no edges of the two clocks coincide. They give the timing of the RTL, in
which a synchronizer always takes ``SYNC_STAGES`` edges. In silicon a
synchronizer that resolves late adds one edge of its clock to a crossing.

.. list-table:: Depths
   :header-rows: 1

   * - depth
     - value
     - counts
   * - ``SYNC_STAGES``
     - 2
     - flops of each synchronizer (request, acknowledge, reset states, reset
       inputs)
   * - ``FABRIC_ISSUE_DEPTH``
     - 1
     - ``hclk`` edges from an address phase, or from the acknowledge seen
       low, to the request
   * - ``FABRIC_RESPONSE_DEPTH``
     - 1
     - ``hclk`` edges from the acknowledge seen high to ``ahb_hreadyout``
       high. The data phase ends at the next edge.
   * - ``RESET_STATE_DEPTH``
     - 1
     - the reset state register of either side
   * - ``RESET_ECHO_DEPTH``
     - 1
     - the fabric side's echo of the core's reset state
   * - ``OUTCOME_DEPTH``
     - 2
     - ``hclk`` edges from the last edge of an acknowledged transfer's data
       phase to the fall of its request, which carries the outcome. It is
       ``SYNC_STAGES``, the way of ``hresetn`` at that edge.
   * - ``ACK_RELEASE_DEPTH``
     - 1
     - ``clk`` edges from the request seen low to the acknowledge low
   * - ``HELD_CLEAR_DEPTH``
     - 1
     - ``clk`` edges from the acknowledge low to SNAPSHOT_HELD cleared
   * - ``REGISTER_ACK_DEPTH``
     - 2
     - ``clk`` edges from the request seen high to the acknowledge, for
       STATUS, SNAPSHOT_LOW, SNAPSHOT_HIGH, SNAPSHOT_INDEX, the counter high
       words and chunk words 0 to 2. The first edge that sees the request
       after its synchronizer is edge 1.
   * - ``TABLE_ACK_DEPTH``
     - 5
     - the same for a group or chunk table access that finds its macro free
   * - ``MEMBER_ACK_DEPTH``
     - 6
     - the same for a MEMBERSHIP access with no stream update in its way
   * - ``COUNTER_ACK_DEPTH``
     - 8
     - the same for a counter low-word read with no entry ahead of it in its
       bank
   * - ``READ_ENTRY_DEPTH``
     - 4
     - the same up to the entry of a counter low-word read in its bank's
       queue
   * - ``MEMBER_STATUS_DEPTH``
     - 3
     - ``clk`` edges from a join or leave's acceptance to its STATUS bit
   * - ``UPDATE_QUEUE_DEPTH``
     - 8
     - ``clk`` edges from a descriptor's acceptance to its first update in a
       bank's queue
   * - ``READY_DEPTH``
     - 1
     - the ``desc_ready`` and ``memb_ready`` registers
   * - ``TABLE_WAIT_LIMIT``
     - 16
     - ``clk`` cycles an AHB table access waits before it wins its macro
   * - ``RESET_CLK_CYCLES``, ``RESET_HCLK_CYCLES``
     - 8, 3
     - minimum reset lengths (Resets), a requirement rather than a register
       count

Two figures recur in the timing table. R is the last ``hclk`` edge after an
address phase at which the fabric side raises the request right behind
another transfer, once the request of that transfer has fallen and its
acknowledge after it:

   R = ``OUTCOME_DEPTH`` + ceil((``SYNC_STAGES`` + ``ACK_RELEASE_DEPTH``) *
   T_clk / T_hclk) + ``SYNC_STAGES`` + ``FABRIC_ISSUE_DEPTH`` - 1

L is the latest queue entry of a counter low-word read after its address
phase, behind another transfer:

   L = R * T_hclk + (``SYNC_STAGES`` + ``READ_ENTRY_DEPTH``) * T_clk

At 1.0 ns, R is edge 6 and L is 21 ns. The slave is idle for an address
phase that comes R - FI ``hclk`` edges or more after the last edge of the
previous data phase. For a transfer, X stands for the depth
of its access, which is ``REGISTER_ACK_DEPTH``, ``TABLE_ACK_DEPTH``,
``MEMBER_ACK_DEPTH`` or ``COUNTER_ACK_DEPTH``. Short names are S for
``SYNC_STAGES``, FI for ``FABRIC_ISSUE_DEPTH`` and FR for
``FABRIC_RESPONSE_DEPTH``.

.. list-table:: Port timing
   :header-rows: 1

   * - from
     - to
     - earliest
     - latest
   * - a join at 255 or a leave at 0 accepted at ``clk`` edge A
     - its STATUS bit set
     - ``clk`` edge ``MEMBER_STATUS_DEPTH`` after A (3)
     - ``clk`` edge ``MEMBER_STATUS_DEPTH`` + 1 after A, when it waits a
       cycle (4)
   * - the clear of a STATUS write
     - its OKAY, which is ``hclk`` edge S + FR + 1 after the clear
     - (S + FR) * T_hclk (7.5 ns)
     - (S + FR + 1) * T_hclk (10 ns)
   * - the clear of a STATUS write
     - the first ``clk`` edge after its OKAY
     - ``clk`` edge floor((S + FR) * T_hclk / T_clk) + 1 (8)
     - ``clk`` edge ceil((S + FR + 1) * T_hclk / T_clk) (10)
   * - the address phase of a STATUS read, slave idle
     - the edge where the core takes the STATUS bits as they stand before
       it
     - ``clk`` edge floor(FI * T_hclk / T_clk) + S + ``REGISTER_ACK_DEPTH``
       (6, which takes the bits of edge 5, 4 edges after the first ``clk``
       edge that follows the address phase)
     - ``clk`` edge ceil(FI * T_hclk / T_clk) + S + ``REGISTER_ACK_DEPTH``
       (6 or 7, with the phase of the clocks), later behind other
       transfers
   * - a descriptor accepted at ``clk`` edge A
     - its first update in a bank's queue
     - ``clk`` edge ``UPDATE_QUEUE_DEPTH`` after A (8)
     - later with contention
   * - the address phase of a counter low-word read, slave idle
     - the read in its bank's queue
     - FI * T_hclk + (S + ``READ_ENTRY_DEPTH`` - 1) * T_clk (7.5 ns)
     - FI * T_hclk + (S + ``READ_ENTRY_DEPTH``) * T_clk (8.5 ns)
   * - the address phase of a counter low-word read, right behind other
       transfers
     - the read in its bank's queue
     - as above
     - L (21 ns)
   * - an address phase, slave idle and no wait in the core
     - its OKAY
     - ``hclk`` edge FI + floor((S + X - 1) * T_clk / T_hclk) + 1 + S + FR
     - ``hclk`` edge FI + ceil((S + X) * T_clk / T_hclk) + S + FR
   * - an address phase g ``hclk`` edges after the last edge of the
       previous data phase, no wait in the core
     - its OKAY
     - as above
     - ``hclk`` edge max(FI, R - g) + ceil((S + X) * T_clk / T_hclk) + S +
       FR (11 to 6 for a register at g = 0 to 5)
   * - ``hresetn`` rising after ``hclk`` edge H, with an address phase taken
       at once
     - its request
     - ``hclk`` edge 2 * S + ``RESET_STATE_DEPTH`` + FI after H (6)
     - ``hclk`` edge Q = ceil(S * T_clk / T_hclk) + 2 * S +
       ``RESET_STATE_DEPTH`` + FI - 1 after H (6)
   * - ``hresetn`` rising after ``hclk`` edge H, with an address phase taken
       at once and the core idle
     - its OKAY
     - ``hclk`` edge 2 * S + ``RESET_STATE_DEPTH`` + FI + floor((S + X - 1)
       * T_clk / T_hclk) + 1 + S + FR after H
     - ``hclk`` edge Q + ceil((S + X) * T_clk / T_hclk) + S + FR after H
   * - ``rst_n`` rising after a pulse of length D, ``hresetn`` high
     - the fabric side has seen the core leave reset
     - (S + ``RESET_STATE_DEPTH`` - 1) * T_clk + (S - 1) * T_hclk (4.5 ns)
     - max((S + ``RESET_STATE_DEPTH``) * T_clk, 2 * (S +
       ``RESET_STATE_DEPTH``) * T_clk + (S + ``RESET_ECHO_DEPTH``) * T_hclk -
       D) + S * T_hclk (10.5 ns after a reset of minimum length, 8 ns after
       a long one)
   * - ``hresetn`` falling
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low
     - ``hclk`` edge S + 1 (3)
     - the same
   * - ``rst_n`` falling
     - ``desc_ready`` and ``memb_ready`` low, so that no word is taken at
       ``clk`` edge S + 1 or later
     - after ``clk`` edge S (2)
     - the same
   * - ``rst_n`` falling
     - ``cmpl_valid`` low; a completion may still leave at edge S + 1
     - after ``clk`` edge S + 1 (3)
     - the same
   * - ``rst_n`` rising
     - ``desc_ready`` and ``memb_ready`` high
     - ``clk`` edge S + ``READY_DEPTH`` (3)
     - the same
   * - the last edge of a counter low-word read's data phase, with OKAY and
       ``hresetn`` high at it
     - SNAPSHOT_HELD cleared, at ``clk`` edge S + ``ACK_RELEASE_DEPTH`` +
       ``HELD_CLEAR_DEPTH`` after the request falls at ``hclk`` edge
       ``OUTCOME_DEPTH``
     - ``OUTCOME_DEPTH`` * T_hclk + (S + ``ACK_RELEASE_DEPTH`` +
       ``HELD_CLEAR_DEPTH`` - 1) * T_clk (8 ns)
     - ``OUTCOME_DEPTH`` * T_hclk + (S + ``ACK_RELEASE_DEPTH`` +
       ``HELD_CLEAR_DEPTH``) * T_clk (9 ns)

At 1.0 ns an idle transfer ends at ``hclk`` edge 6 after its address phase
for a register, 7 for a table, 7 or 8 for MEMBERSHIP and 8 for a counter
low-word read. After ``hresetn`` rises they end at edges 11, 12, 12 or 13
and 13. Each figure above changes only with the periods or with the depths.
A table macro that the walker holds delays a transfer by up to
``TABLE_WAIT_LIMIT`` ``clk`` cycles.
