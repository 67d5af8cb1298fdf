Iocaste-MRA integration notes
=============================

These notes are for the chip team that places Iocaste-MRA between the
replication stage and the egress queue manager, and for the software that
drives it. Formats and registers are in *Iocaste-MRA interface
specification*.

Placement in the chip
---------------------

The block is tall and narrow. The replication stage feeds descriptors on the
north edge, and completions leave on the south edge toward the egress queue
manager. The membership stream comes in on the east edge, and AHB-Lite,
clocks and resets on the west edge at mid-height. Supply pins are on M9, and
the block's signals use M1 to M7 only, so the chip may route over it on M8
and M9 where its own straps leave room.

The block's static IR drop is 0.72% at the workload's 55.6 mW, fed at its
two M9 supply pins. The drop of the chip's grid down to those pins adds to
it, so the chip's share of the 3% budget is what remains.

Every input and output is registered close to its pin, with the budgets of
the specification (descriptor 400 ps, completion and membership 500 ps,
AHB-Lite 1.1 ns of each clock's period, counted from the mean clock arrival
at the block's registers).

Power-up sequence
-----------------

The memories come up with random contents, and no reset clears them.
Software must initialize everything it relies on before traffic starts.

#. Hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``hclk`` cycles,
   and ``hresetn`` low for at least 3 ``hclk`` cycles, with both clocks
   running. Release them in any order.
#. Write every group entry. Unused groups get 0, which marks them invalid.
#. Write the chunks that the valid groups use, words 0 to 3 of each chunk in
   that order.
#. Read every counter once through its read-and-clear alias (``CLEAR_LOW``).
   This zeroes it.
#. Write every membership word with 0.
#. Write 1 to STATUS bits 1 to 3 to clear them.
#. Start descriptor and membership traffic.

Changing a list under traffic
-----------------------------

A walk reads its group entry once and each chunk once, so a list may change
under traffic in only two ways.

- Edit copies inside a chunk and keep its next pointer. Each walk sees the
  whole old or the whole new chunk, since a chunk is written as one 128-bit
  word when its word 3 is written.
- Build a new list in unused chunks and switch the group entry to it with
  one write. Then poll STATUS until GROUP_PENDING reads 0 before reusing any
  chunk of the old list. GROUP_PENDING covers every descriptor whose group
  entry was read before the write, including those still waiting for a walk
  slot, so no walk can still follow the old list once it is 0.

Removing a group works the same way: write its entry with the valid bit
clear, and wait for GROUP_PENDING before reusing its chunks.

Reading counters
----------------

Read the low word and then the high word of one counter. The low-word read
takes the snapshot (and clears the counter in the read-and-clear alias); the
high-word read returns the rest of that snapshot. A second master that reads
counters must not interleave with the first, since there is one snapshot.

Every update of a descriptor whose completion has been seen is included in a
later counter read. A read-and-clear never loses an update or counts one
twice: an update is in the snapshot or in the counter afterwards.

The packet count wraps at 2^28 and the byte count at 2^36. At 1.6 Tb/s of
1,500-byte packets a byte count wraps after about 0.3 s on a single hot
counter, so software should read-and-clear hot counters well within that.

Resets
------

Each reset may come alone, in any cycle, at its minimum length or longer.

- A core reset (``rst_n``) drops descriptors, walks, queued updates and
  membership updates that are in flight. A completion leaves once its
  updates are queued at their banks, not once they are written, so updates
  of descriptors completed in the last ``QUEUE_DEPTH`` + 3 cycles before the
  reset may be lost too. After a core reset, software should treat the
  counters as uncertain by those descriptors. The AHB-Lite slave answers
  with ERROR while the core is in reset.
- A fabric reset (``hresetn``) ends the AHB-Lite transfer in progress. The
  core finishes an operation it had started. If that was a counter read, the
  result is kept and STATUS.SNAPSHOT_HELD is set, so software can read
  SNAPSHOT_LOW, SNAPSHOT_HIGH and SNAPSHOT_INDEX after the reset and keep
  the counts of a read-and-clear.
