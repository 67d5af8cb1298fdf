Iocaste-MRA design review
=========================

The plan was reviewed against the statement of work before design started,
and again later by reading the plan and the requirements. Each finding below
came with a concrete failing case, was checked against the plan, and changed
it as stated. The last column names the bench run (``+test=NAME``) or the
record under runs/ that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two descriptors of one group back to back. The second one's update
       reaches the bank in the cycle in which the first one's entry issues,
       merges into it and leaves with it uncounted, so a burst of N counts
       only about N/2.
     - high
     - An update merges only into an entry that is not issuing in the same
       cycle. Otherwise it takes a new entry, and the write-register bypass
       covers the next read.
     - ``directed``: back-to-back descriptors of one group, every counter
       checked exactly
   * - R2
     - Core reset during an AHB-Lite counter read. The fabric side waits for
       the acknowledge, the core after reset waits for the request to fall,
       and the bus hangs until ``hresetn``.
     - high
     - Each domain's reset state crosses to the other through its own
       synchronizer. The fabric side ends a waiting transfer with ERROR
       while the core is in reset.
     - ``reset_core``, ``reset_both``: a core reset started in every cycle
       of a transfer, then an access in the first cycle after
   * - R3
     - A reset lands while the other side captures handshake data, so a
       read-and-clear returns OKAY with 0, or a write goes to a wrong
       address.
     - high
     - The request fields and the response data have no reset. Only the
       request and acknowledge lines and the state machines reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``: each reset alone
       and together at minimum length, in each cycle of a transfer, from a
       random start
   * - R4
     - Software unlinks a chunk while a walk that read the old group entry
       has still to read it. The walk follows a reused next pointer and
       counts another group's ports.
     - high
     - Lists change live only by in-place copy edits or by switching the
       group word to a new list. STATUS.GROUP_PENDING is set by each group
       write and cleared once every older walk has completed.
     - ``tables``: table updates under traffic by the documented procedure
   * - R5
     - Queue depth chosen by cell count alone. With a seven-cycle credit
       loop, depth 8 gives 4.04 updates per cycle, and 3.37 with a third
       lane stage.
     - high
     - The credit loop's stages are in the latency table, and
       ``QUEUE_DEPTH`` is at least 12.
     - ``workload`` at depth 12 (``FIGURE updates_per_cycle``), and the
       queue depth record in runs/
   * - R6
     - Freed AHB-Lite counter-read entries return walker credits, so after
       one read the walker holds one credit too many and a burst to one
       macro overflows the queue.
     - medium
     - Each entry records its source, and credits return only for lane
       entries.
     - ``directed``: 1 to 3 counter reads of one bank, then a hot burst to
       one of its macros, 24 rounds, counters checked exactly. In this RTL a
       credit returned for an AHB-Lite entry makes the walker's credit count
       wrap, and the bank stops, which the run catches.
   * - R7
     - An update arriving after a queued read-and-clear merges into an older
       entry ahead of the read, so the snapshot holds counts that came after
       the read.
     - medium
     - An update merges only into the youngest entry of its row, and only
       if that entry is an update.
     - ``directed``: read-and-clear racing updates on one counter, with
       bounds and conservation checked. An update merged ahead of a queued
       read keeps the totals, so the ports can't always show it. Mutant
       #97 of the bank queue survives for this reason.
   * - R8
     - Fabric reset while a read-and-clear waits in a full bank queue. The
       clear still happens, the response is dropped, and the counts are
       lost.
     - medium
     - The core finishes the operation and keeps the result in the snapshot
       register with STATUS.SNAPSHOT_HELD set.
     - ``reset_fabric``: fabric reset during a queued read-and-clear, then
       the snapshot read
   * - R9
     - Six copies in three chunks of two, or three copies on one counter
       macro, take 13 to 15 cycles to the last write, over the bound of 12.
     - medium
     - The bound is defined for a packed list with no walk or entry ahead,
       at most two copies per bank and one per counter macro.
     - own check ``check-latency``: 10 cycles from acceptance to the last
       counter macro write for packed six-copy chunks without contention;
       ``directed`` checks the completion at 10 cycles
   * - R10
     - The macros' Liberty clock energy on 40 ungated clock pins adds
       108 mW at 1 GHz, so a grid sized for 100 mA drops about 7.5%.
     - medium
     - Each macro clock pin is gated by its own enable, and the grid is
       sized for the Liberty power plus the specification's macro figures.
     - sign-off power and IR drop on the workload: 55.6 mW with 34.2 mW in
       the macros, 0.72% drop (run r04)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All walk slots are busy and a descriptor has read its group entry but
       has no slot. Software switches the group, the pending bit counts only
       walks allocated before the write, clears after the older walks, and
       the waiting descriptor then walks reused chunks.
     - high
     - GROUP_PENDING counts every descriptor whose group entry was read
       before the write, with or without a walk slot, and clears when the
       last of them completes.
     - ``tables``: completions stalled so every slot fills, then a group
       write, the bit checked against each older completion
   * - S2
     - The membership macros power up with random counts and no port
       reaches them, so a join and a leave return entry 5 to 167 and no one
       can tell.
     - high
     - MEMBERSHIP words are readable and writable over AHB-Lite, ordered
       with stream updates to the same word, and software clears them after
       power-up.
     - ``directed`` and ``random``: membership words written and read back
       over AHB-Lite, joins and leaves checked against the written value
   * - S3
     - The bus master leaves reset with ``hresetn`` and writes in the first
       cycle, while the slave's synchronized reset still holds. The address
       phase is lost and the data phase ends with OKAY.
     - high
     - An address phase taken while the fabric side leaves reset is held in
       a register without reset, and ``ahb_hreadyout`` stays low in its data
       phase until the reset ends and the transfer is done.
     - ``reset_fabric``: a write in the first cycle after ``hresetn`` rises,
       then read back
   * - S4
     - Under full traffic a group write waits for its macro in the core,
       ``hresetn`` is held low for its minimum length, and the next access
       starts right after the reset. A late acknowledge of the first
       operation could complete the second one.
     - high
     - The late acknowledge was already handled. The core finishes the
       abandoned operation but never acknowledges it, and takes the new
       request only after it has seen the request line low and its own
       operation done. The counter-read variant, run on the RTL before the
       S5 change, also lost the count of a read-and-clear cut off by
       ``hresetn`` behind a backlog. The S5 change covers that.
     - ``reset_late_ack``: a waiting group write or a counter read behind a
       full bank queue, cut by ``hresetn`` in every cycle of its wait, then
       a write or a counter read as ``hresetn`` rises; each second access
       returns its own result
   * - S5
     - A read-and-clear of a large count with ``rst_n`` asserted between
       the macro's clear and the acknowledge. The acknowledge and
       SNAPSHOT_HELD were reset, so the access ended in ERROR with the
       counter cleared and nothing to show where the count went.
     - high
     - Fixed after RTL freeze. The clear and the snapshot are made in one
       pipeline step that no reset stops once begun. SNAPSHOT_HELD is set
       with the snapshot and cleared only once the master has taken the
       data, both resets keep it, and an acknowledge already raised is
       kept until the request falls. The specification (Resets, Counter
       reads and resets) and the integration notes give the software
       recovery.
     - ``reset_snapshot``: ``rst_n`` at minimum length in each cycle of a
       read-and-clear, counts above 2^32 bytes, then the recovery; nothing
       lost or counted twice. ``reset_core``, ``reset_both`` and
       ``reset_fabric`` check SNAPSHOT_HELD both ways
