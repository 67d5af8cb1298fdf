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
       bounds and conservation checked. ``queue_order`` holds a
       read-and-clear behind older entries of its macro while updates of its
       counter arrive. Every run bounds the read-and-clears of a counter
       together by the descriptors accepted up to 8 ``clk`` cycles after each
       read's address phase. An update merged ahead of a read keeps the
       totals, so the ports show it only if its descriptor came later than
       that, and the debug build checks every merge against the younger
       entries of its row. Both checks fail on the hand-applied case
       ``merge_ahead_of_read``. ``queue_order`` fills slot 4, a lower slot
       and slot 10 of one bank in turn, which catches a wrong age between two
       slots as a stopped macro (mutant 97 of release 1.1's draw, run r12).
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

Register clock gating review
----------------------------

The register clock gating of release 1.1 (plan, Register clock gating) was
reviewed in the same way before its RTL was written, and the RTL change was
then reviewed against the plan for ordinary operation, resets, mode changes
and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The AHB-Lite core ORs the eight banks' read-back words, which are
       zero outside a read only because they load every cycle. Gated on the
       read's valid, bank 2 keeps its value after its read, and a later read
       of bank 5 returns both ORed, so a read-and-clear loses the true
       count. After reset no word ever loads, so the first read returns X.
     - high
     - The read-back gate is open on the read's valid, the cycle after it
       and in reset, so each word returns to zero; the read valid stays
       free-running.
     - bench runs ``directed``, ``random``, ``tables`` and the reset runs on
       the RTL and on both netlists (sign-off bench and gatesim, run r09);
       the four-state reset check on the RTL and the final netlist (r09)
   * - G2
     - One gate on a walk slot's "load or advance" with no hold multiplexer.
       When descriptor A's head chunk lands, its order field takes B's place
       and its remaining count steps, so A's next chunk is credited to B,
       six updates are lost and completions stall.
     - high
     - A register drops its hold multiplexer only where its own load
       condition equals its gate's enable. The walk slot's chunk, remaining
       count and order each have a gate of their own condition.
     - bench runs ``random`` and ``workload``, exact counters and
       completions (r09)
   * - G3
     - Pipeline address and flags gated on the stage's own registered valid.
       After an idle cycle the gate is shut when a row issues, so its update
       is written to the previous entry's address. The lanes' bank stage
       fails the same way.
     - high
     - An enable is the condition under which release 1.0 loads the
       register, on the signal entering the stage (issue valid, lane
       valid, match).
     - bench runs ``directed`` and ``workload`` (r09)
   * - G4
     - Shared registers gated on one lane's valid. The lanes' middle stage
       has one length for six lanes, so when copy 0 waits for a credit,
       copies 1 to 5 carry the previous descriptor's length. A chunk with no
       valid copies pops with every lane idle, and a gated issue order marks
       another walk done.
     - high
     - The shared length and issue order load on a valid head, which covers
       any allowed lane and a popped last chunk; the middle stage loads on
       any lane valid and the bank stage on any match.
     - bench runs ``random`` (chunks of 0 to 6 copies) and ``workload``
       (r09)
   * - G5
     - The first estimate expected about 8 mW saved against a 48.0 mW
       target, which its own figure misses (48.2 mW) before the gates' own
       clock load of 0.3 to 0.9 mW.
     - medium
     - The saving is derived per group (about 9 mW in registers, 2 mW in
       leaf nets, less 1 mW for the gates), 46 mW is expected, and the
       target stays 48.0 mW. The fractions are replaced by measured ones.
     - power by part and by group, estimate against measurement, in the
       record of run r09
   * - G6
     - Review of the RTL change at a commit whose clock-tree stage did not
       yet place or size the register gates: a gate left at the wrapper's
       ICGx1 drives its subtree's root buffer at 40.3 ps at the slow corner,
       over the 40 ps clock slew limit.
     - medium
     - The clock-tree stage places every register gate at the centre of its
       flops, gives it leaf buffers or copies, and sizes gates and leaf
       buffers to a 32 ps aim before the tree is built.
     - own clock-slew check on the final layout of r07c and r09
   * - G7
     - The gated RTL synthesizes to 43,568 cells against 49,693, and the
       outline is frozen, so the floorplan starts at 50.6% where the targets
       check wants 52.0% +- 0.5%.
     - medium
     - The outline stays frozen. The targets check holds the die to its
       frozen size exactly and the starting utilization to 52% as a
       ceiling; the plan's freeze note gives release 1.1's 50.6%.
     - own targets check (r09)
   * - G8
     - The plan's first text said that the timer passes no edge through a
       gate held open by case analysis, so the ``shift`` reports would leave
       gated registers untimed; the layout tool's timer does pass it. The
       text also cited a run that had no record yet.
     - low
     - The plan states which timer does what, and the shift reports read
       the mode's constraints as written. The run records r07 and r09 hold
       the figures that the plan cites.
     - ``shift`` timing reports of r09 time the gated registers
   * - G9
     - ``cmpl_data`` keeps the last completion while ``cmpl_valid`` is
       low, where release 1.0 showed the FIFO's head; it is unknown after
       power-up until the first completion. The bench reads it only with
       valid, so nothing fails.
     - low
     - The interface specification states that ``cmpl_data`` has no
       meaning while ``cmpl_valid`` is low.
     - bench runs on the RTL and both netlists, which check every
       completion word with its valid (r09)
   * - G10
     - Gated registers without a reset (pipeline address and data, pending
       amounts, issued slots) stay unknown after reset until their first
       load, where release 1.0 loaded them during reset. Every reader is
       masked by a valid bit, but an unmasked reader would read X.
     - low
     - None needed: every reader was traced to a valid bit or a macro
       enable that is known after reset.
     - four-state reset checks on the RTL and the final netlist; gatesim
       from random starts and from all ones (r09)
   * - G11
     - The pin placer orders each edge's pins by their connections. With the
       gated netlist it moved 197 of the 296 signal pins along their edges
       (run r08), so the hand-off LEF no longer matched release 1.0's pins
       that the chip's floorplan uses.
     - medium
     - The pins are frozen at their shapes in release 1.0's final layout,
       and the floorplan sets each pin from that list.
     - own targets check, which compares every pin with the frozen list and
       fails on r08's layout (r09)

Testbench review of release 1.2
-------------------------------

Release 1.2 adds two scenarios to the bench (run record r12). The new bench
was compared line by line with release 1.1's: all 119 check sites of the old
bench (``error``, ``bench_fail``, word comparisons, late-word checks and the
one assertion) stand with the same text and order, the ``workload`` run and
everything it calls are unchanged, and the bench keeps its twelve runs,
with no reference into the design, no DPI and no file written. No check was
removed or loosened. The comparison found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The merge scenario first ran ahead of the deep-queue scenarios of
       ``directed`` and shifted their chunk numbers and random stream, so
       ``directed`` no longer caught mutant 101 (``is_group`` stuck at 1),
       which it had caught only through a chunk write that aliased into a
       group. Other runs still caught it.
     - low
     - The merge scenario runs last in ``directed``, which leaves the
       earlier scenarios' stimulus as it was.
     - mutants check of r13
   * - T2
     - The slot-age scenario makes its arrangement (slot 4, a lower slot,
       then slot 10) in one of its six phases only, and its comment claimed
       every phase. A change of the lanes' timing could stop the arrangement
       without any run failing.
     - low
     - The comment and the run record say that one phase makes it with the
       present timing. Since release 1.4 the debug build counts the edges at
       which slots 4, a lower slot and 10 of one macro hold entries in that
       order while the age matrix loads, and fails ``queue_order`` with SLOT
       AGES FAIL when no phase made the arrangement.
     - mutant 97 caught by ``queue_order`` (r13); ``check-queue-bound``,
       with the case ``slot_ages_phase_one`` failing it
   * - T3
     - The run record's first text placed two bubbles between the chunk of
       four and the pair, where the bench sends one.
     - low
     - The record was corrected.
     - r12 record
   * - T4
     - With 15 of 20 control mutants caught, nothing failed under the
       control mutants row of the pending list any more, which sign-off
       fails.
     - medium
     - The row was removed.
     - sign-off of r13

Queue occupancy
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The plan sized each bank queue at 12 entries, 11 credits and one
       read. The queue proof shows that the credit loop never lets a queue
       hold more than 8 entries, 7 of them lane updates, so the storage of
       4 entries in each of the 8 queues is never used: 1,520 flops, 64
       register gates and about 6,500 logic cells, 1,230 um2 of the
       synthesized netlist. No function fails.
     - low (area)
     - None in release 1.2, whose design is release 1.1's. Release 1.3
       takes the other way: the walker gets 16 credits, so that the
       queue's demand reaches all 12 entries (rows E1 to E3).
     - own check ``check-queue-proof``; slot counts in the run record of
       r12; release 1.3 (run record r15)


Lane credits review
-------------------

The lane credits change of release 1.3 (plan, Lane credits) was reviewed
before it was built, with a cycle model of one bank, and the finished ECO was
then reviewed against release 1.2: the ECO script, the frozen table and the
patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A proof that counts the queue's 12-bit valid vector holds in every
       state. With 11 lane entries and a read held, one entry issuing and a
       new-row update arriving, no slot is free, the update is dropped and
       the next cycle shows 11 entries; its completion has already left, so
       a count is lost. A read that finds no slot leaves the AHB-Lite core
       waiting. Above 11 credits no entry is held back for the read, and
       release 1.2's credit lemma does not hold on its own.
     - high
     - The proof bounds demand (entries held plus the cycle's lane and read
       allocations). Credit conservation and the demand bound are proved in
       one step, and the core's read spacing is proved on the core and a
       whole bank in a step of its own.
     - own check ``check-queue-proof`` on both releases, with bad cases one
       lower; ``queue_order`` brings a read-and-clear to demand 12
       (``check-queue-bound`` requires it on the ECO)
   * - E2
     - With the 4-bit counter's 15 credits the peak demand is 11, so one
       entry of each queue still never serves; 16 credits reach 12 and 17
       overflow (13).
     - medium
     - ``LANE_CREDITS`` is 16, the largest whose demand proves within 12. The
       counter's fifth bit is a new flop, clocked and stitched into scan by
       the ECO and named in the frozen table.
     - queue proof's peak demand; frozen figures; own scan shift check on
       the ECO's layout (r15)
   * - E3
     - The workload is limited by the walker's two copies a bank per cycle,
       so credits move it by a few thousandths while the choice of groups
       moves it by 0.2; a goal from the model would be decided by model
       error. A burst to one bank is credit-limited.
     - low
     - The bench gets a hot-bank burst in ``directed`` that prints
       ``FIGURE hot_bank_updates_per_cycle``, with the model's prediction as
       its goal, and the workload keeps a goal of at least 4.925.
     - hot-bank figure 1.496 on release 1.2's RTL and 2.000 on the ECO's,
       workload 4.925 and 4.943, the same patched bench (r15)
   * - L1
     - The bench patch first relaxed release 1.2's check of a sticky STATUS
       bit after its clear. On the ECO's RTL, random seed 2 in the simulator
       has a leave at zero accepted 3 cycles before the clear takes effect,
       which sets LEAVE_AT_ZERO again after it, and release 1.2's bench
       reports the bit as wrong twice. The release 1.2 RTL behaves the
       same; the changed traffic timing only meets the case.
     - medium
     - In release 1.3 the check stayed as release 1.2 has it and the miss
       was listed. Release 1.4 replaces it with the window of row V1.
     - ``random +seed=2`` passes on both configurations in both simulators
       (release 1.4, row V1)
   * - L2
     - The ECO script found the credit tests only as ANDs reading the three
       low bits' nets directly. A repair buffer on one of those nets would
       leave that AND without the fifth bit, with no error: at the reset
       count of 16 the bank would report no credit. Shown on a copy of the
       database with one buffer added.
     - medium
     - The script follows buffers from the counter bits and stops on an AND
       that reads only some of them, and the ECO stage proves its netlist
       equal to the patched RTL's and fails otherwise (release 1.2's netlist
       against the patched RTL gives no proof).
     - ECO stage ``lane-eco-equiv``; sign-off's equiv
   * - L3
     - The frozen exception ``u_walker.u_issue.credit*`` also covered the
       counters' bit-2 flops, which the ECO keeps as they are.
     - low
     - The exceptions name the 24 renamed flops one by one, and the new
       flops by their reset suffix.
     - sign-off's frozen check
   * - L4
     - The read-at-the-peak scenario did not check that it reaches the
       peak.
     - low
     - ``check-queue-bound`` on the ECO requires ``queue_order`` to bring a
       read to a demand of 12; on release 1.2's RTL the same bench reaches 8
       and the check fails, as it should.
     - ``check-queue-bound`` (r15)
   * - L5
     - The integration notes' scan figures were release 1.2's: the new flops
       lengthen chains 3, 4 and 5 to 856, 857 and 858 flops and change which
       chains invert.
     - low
     - The integration notes give both releases' chains.
     - own scan shift check on the ECO


Release 1.4 review
------------------

The plan of release 1.4 (plan, Test work of release 1.4) was reviewed
before the bench and proof changes were made. Each row gives the case that
broke the first plan and what covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A window built on a fixed 3 edges from a leave's acceptance to
       LEAVE_AT_ZERO fails a correct design. A leave at zero that waits one
       cycle behind a write to the same membership macro sets its bit at
       4 edges, and if the clear takes effect on that edge the set wins and
       the bit stays 1 where the bench expects 0.
     - high
     - The interface specification gives 3 to 4 edges from acceptance to the
       bit and 8 to 10 from the clear taking effect to its OKAY. The bench's
       window ends at the OKAY and starts 14 edges before it, and a set on
       the clear's own edge is inside it. A join or leave accepted after the
       OKAY must set the bit, and with nothing in the window the bit reads 0.
     - ``random +seed=2`` in both simulators on both configurations; a sweep
       in ``tables`` of joins and leaves at their limit, stalled and not,
       over 22 offsets around the clear; cases ``leave_clear_ignored``,
       ``leave_set_lost`` and ``leave_clear_wins``
   * - V2
     - A bound of no update of a descriptor accepted after the read's data
       phase can't fail, because the read has left its queue before its
       OKAY. Taken from the start of the data phase it fails a correct
       design, since in back-to-back transfers the read reaches its queue 13
       to 17 ns after its address phase and a descriptor accepted 3 ns after
       it is queued ahead of it. A bound for each read alone also miscounts
       an update that an earlier read took.
     - high
     - The specification gives at most 16 ``clk`` cycles from a counter
       read's address phase to its queue entry. The read-and-clears of one
       counter are bounded together, and the updates of a descriptor
       accepted more than 8 cycles after a read's address phase are left out
       of it. ``queue_order`` holds a read-and-clear behind older entries of
       its macro while updates of its counter arrive, and the debug build
       checks every merge against the younger entries of its row and that
       the held read met such an update.
     - every bench run (ORDER line); ``check-queue-bound`` (MERGE and READ
       WAIT lines); cases ``merge_ahead_of_read``, which fails both checks,
       and ``read_wait_late``
   * - V3
     - Mutant 27 (a queued read's flag dropped one cycle after the take) is
       equivalent at the ports. The flag only gates the take of a new
       request, the core asks a bank only in the take and accept cycles, in
       which design and mutant hold the same flag, and the next request
       waits for the read to issue.
     - high
     - The queue proof's step with the AHB-Lite core proves on every bank
       that the request is high only in those two cycles and that a copy of
       the flag built by the mutant's rule equals the design's whenever the
       bank is asked. Mutant 27 stays a listed survivor with that proof.
     - ``check-queue-proof``, read step, on every bank; case
       ``queue_proof_flag_free``
   * - V4
     - A gate check inside the signed-off bench can't exist: that bench may
       not reach inside the design and runs on flat netlists too. A rule of
       no pulse while no register may load also fails correct coarse gates
       (the age gate on any update or accept, fill gates on a merging
       update, read-back gates open in and after reset).
     - high
     - An own check binds into the bench's debug build and compares every
       one of the 392 gates' enables with a load condition restated from
       the design's signals, in every cycle of the twelve runs, and requires
       each gate seen open and shut. A run counts only if the bench passes
       it too. Each mutant case expects a miss of its own gate. Mutants 102,
       107 and 108 stay survivors in sign-off's count.
     - ``check-gated-clocks`` in ``make signoff`` and CI; cases
       ``gate_table_read_idle`` (102), ``gate_chunk_read_on_write`` (107),
       ``gate_staging_undispatched`` (108), ``gate_counter_write_on_issue``,
       ``gate_unchecked``, ``gate_bench_fail`` and ``gate_one_run``
   * - V5
     - The proof's joint step took 125, 371 and 487 s against its 600 s
       limit, and eight banks side by side with their own solvers could put
       64 solver processes on 15 cores and time the step out.
     - medium
     - Every bank is proved on its own harness. The joint step is split in
       two, each proving its facts while assuming all of them in the cycle
       before, and a scheduler keeps the solver processes within
       ``THREADS``. Each step is timed as ``make signoff`` runs it.
     - ``check-queue-proof`` at ``THREADS=8`` on both configurations, three
       runs each and the sign-off run (run record r19)

Review of the release 1.4 tests
-------------------------------

The bench, case and proof changes of release 1.4 were then read against the
interface specification and the plan, without running them. The reading
confirmed the STATUS window, the order bound's two figures, the proof's
split steps (each assumes exactly the facts proved, one cycle earlier) and
the flag property for mutant 27 against the RTL. The rows below are its
findings, each answered before the sign-off run r20.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The slot-seven scenario for mutant 29 had no check that it reached
       its arrangement, and on the ECO its count message also fired on the
       unknown counts of a slot that was never written.
     - medium
     - The debug build counts port-0 merges into another slot while bank
       0's slot 7 holds 4 packets or more, and on the ECO (16 credits) the
       ``directed`` run fails with SLOT SEVEN REACH FAIL when there are
       none. The count message needs a known but wrong count. Release 1.2
       never fills slot 7, so the reach is not required there.
     - ``check-queue-bound`` on the ECO; cases ``slot_seven_unreached``
       (release 1.2's sources, where the reach must fail) and
       ``queue_target_seven_stuck``
   * - W2
     - Mutant 29's case on release 1.2 expected any failed run, which a
       watchdog or an unrelated error would also give.
     - medium
     - It expects the unknown read-back of the slot that was never
       written. The message can still come from another unknown read in
       the same run.
     - ``queue_target_seven_stuck``
   * - W3
     - The flag case of the proof expected any proof failure, which a
       missing file or a bad bank list also gives, and a failure of another
       assertion than the flag's.
     - medium
     - The proof prints QUEUE PROOF FLAG PARTS only when every bank's trace
       fails the flag assertion, and the case expects it.
     - ``queue_proof_flag_free``
   * - W4
     - The illegal address phase held over a fabric reset was checked only
       for its ERROR and an upper time, so a phase that missed the reset
       and ended normally after 3 cycles passed.
     - medium
     - Its ERROR must also end at least 4.5 ``hclk`` cycles after the reset
       rises, as the held path does. No bad input has yet been seen to
       fail this bound.
     - ``reset_fabric`` (listed: no failing case)
   * - W5
     - The counter macro gates and four other gates were compared with the
       very nets that drive their enables, so they could never disagree.
     - low
     - They are restated from the queue's candidates, the check's own
       registers of the write and advance signals, and the banks' read
       valids.
     - ``check-gated-clocks``; case ``gate_counter_write_on_issue``
   * - W6
     - A gate run passed on its gate summary alone, so a run cut short by a
       bench failure or the watchdog still counted, with part of its
       coverage.
     - low
     - A run counts only with the bench's BENCH PASS.
     - case ``gate_bench_fail``
   * - W7
     - The order bound's count of reads with later updates to leave out was
       only printed, so a sweep that cut no read would leave the bound
       without a test.
     - low
     - The held-read sweep fails when no read of its counter left out a
       later update. This is a port check and runs in sign-off's bench too.
     - ``queue_order``; case ``read_wait_late_order``
   * - W8
     - The solver count was only printed, and the make jobserver could
       reach the proof tool and change its own scheduling.
     - low
     - The proof fails when more solver processes than jobs are seen,
       starts its runs without the jobserver, and prints each step's worst
       time against 200 s. The count is sampled once a second, so a burst
       shorter than that can pass unseen.
     - ``check-queue-proof`` log (run record r20)
   * - W9
     - Nothing showed that each bank's harness was built for its bank, so a
       lost parameter would have proved bank 0 eight times.
     - low
     - The harness stops its elaboration when its bank differs from the
       bank the run names. Shown once by hand with the parameter removed;
       there is no committed case.
     - ``check-queue-proof`` (listed: no committed case)
   * - W10
     - The STATUS window's edge counts hold only for the 1.0 ns and 2.5 ns
       clocks.
     - low
     - Until release 1.6 the bench stopped at its start with any other
       ``clk`` period. Since release 1.7 the window is derived from the
       applied periods and the package's depths (rows C1 to C4), and its
       case of a set on the clear's own edge (``leave_clear_wins``) fails
       at 0.80, 0.910, 1.0 and 1.24 ns. The start guard refuses a period
       outside 0.80 to 1.25 ns, the 2:1 lock at 1.25 ns and every period
       at which edges of the two clocks meet (such as 0.802 ns). Accepted
       periods other than the four are not run.
     - the guard cases ``guard_below``, ``guard_lock``, ``guard_above``
       and ``guard_meet``; ``make check-bench-periods``; ``make
       check-period-cases``
   * - W11
     - A STATUS clear cut off by a fabric reset may still be carried out by
       the core, but the bench kept its sticky bits expected at 1, so a
       correct design could fail the next read. No run has been seen to
       reach this.
     - low
     - Such a write leaves the bits it named unknown until they are known
       again.
     - reasoning only (listed: no run reaches it)
   * - W12
     - The gate mutant cases expected any gate failure.
     - low
     - Each expects the first miss of its own gate, named by its path.
     - cases ``gate_table_read_idle``, ``gate_chunk_read_on_write``,
       ``gate_staging_undispatched``
   * - W13
     - The specification said a sticky bit is set a fixed number of edges
       after acceptance, where its table gives 3 or 4.
     - low
     - The wording follows the table.
     - interface specification, STATUS

Release 1.5 review
------------------

The plan of release 1.5 (plan, Spare cells and decoupling fill) was
reviewed by reading the plan, the requirements, the flow, the own checks
and configuration, the kit's views and sign-off's documentation, before the
flow was changed. Each row gives the case that broke the first plan and what
covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A spare flop with its clock pin on the group's tie-low cell is an
       unclocked register, which the flow's constraint check and sign-off's
       ``constrained`` check fail. Hung on a leaf net later, in metal, it
       loads a tree whose worst pin was already at 38.8 of 40 ps.
     - high
     - Each spare flop's clock pin goes on its region's clock port net
       before the tree is built (``hclk`` for the fabric's group), so the
       tree balances it and closes its slew. Its data input is tied low.
     - sign-off's ``constrained``, ``clocks`` and ``electrical`` checks
       and the own ``clock slew`` check on the final layout; the spare
       listing traces each spare flop's clock net to its port
   * - K2
     - Spare scan flops outside the chains fail the placed-design target
       check and the scan trace, which both require every scan flop on a
       chain.
     - high
     - The spares are placed before the chains are stitched, so each
       spare flop joins a chain like any flop. No chain ends on a spare
       flop.
     - own checks ``targets`` and ``scan shift`` on the final layout; the
       spare listing's chain trace and its case ``flop_off_chain``
   * - K3
     - With the 11-credit settings and 16 credits in the RTL, the clock
       gate check fails on queue slot 7's gates opening, and two bad-input
       cases fail.
     - medium
     - The commit that applies the patches restates every setting for 16
       credits: demand 12 with 11 lane entries, slot 7's gates seen open,
       a read at a demand of 12, the slot-seven reach, and the slot-seven
       fail case, which now runs on a copy reset to 11 credits.
     - ``check-gated-clocks``, ``check-queue-bound``, ``check-queue-proof``
       and ``check-sim-cases`` on the new sources; ``make ci`` and ``make
       signoff``
   * - K4
     - A fix that re-sources a counter macro's input from a spare needs
       about five hold-delay cells, since a macro input needs 50 ps of hold
       at every corner, and a group without them has none. Without a
       tie-high cell an OAI22 used as an OAI21 costs an inverter.
     - medium
     - Each group holds two hold-delay cells and a tie-high cell, and a
       group beside a macro's pin face holds five delay cells.
     - the spare listing's kinds by group and its reach of each kind
   * - K5
     - The ECO stage's repair round removes every fill cell, decaps
       included, and refilled from plain fillers only, so a layout that
       needed the round would sign off without decap. A metal-only script
       modelled on that stage would remove and refill too.
     - medium
     - Every fill step, the ECO stage's included, fills from one list with
       the decaps first. The decaps are counted on the final DEF. A
       metal-only change runs no fill removal, detailed placement or refill
       (integration notes, Metal-only fixes).
     - the decap count of the final layout in the layout figures of the
       sign-off run

Review of the release 1.5 layout changes
----------------------------------------

The spare, decap and flow changes of release 1.5 were read against the plan
and rows K1 to K5, without running anything, once the first layout with
spares was built. Each finding came with its case on that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A side place in the 3.4 um rows between two banks' counter macros
       was within 1 um of neither macro, so it stayed at the core's edge
       with the plain mix. Bank 4's macro inputs were 30 um from a group
       with five delay cells.
     - medium
     - A place within 2.5 um above or below a macro counts as beside it,
       so the side columns keep to the counter macros' faces.
     - the spare listing's pin-face rule and its distance from each
       macro's farthest pin to a pin-face group
   * - S2
     - Both middle places beside the membership macros moved to their
       west side, leaving the east pin face without a group. The block's
       worst reach of most kinds was just east of it.
     - low
     - Places near the middle of a span of back-to-back macros take the
       two sides in turn up the block.
     - the spare listing (groups g04 and g07 on either side)
   * - S3
     - The spare listing accepted either mix for any group, so a layout
       whose pin-face groups lost their extra delay cells passed.
     - medium
     - The listing works out the macros' pin faces from the DEF and LEFs,
       requires the pin-face mix beside a face and the plain mix
       elsewhere, and gives each macro's farthest pin's distance to a
       pin-face group.
     - spare case ``face_extras_removed``
   * - S4
     - Only two of the listing's failures were seen to fail on a bad
       input, and K1's own case (a spare flop clocked from its tie net)
       was not one of them.
     - medium
     - Cases for a flop clocked from the tie net, a gate input off the
       tie net, a spare not fixed, a group without its tie-high cell and a
       loaded gate output.
     - ``spare cases`` among the own checks
   * - S5
     - The listing traced a spare flop's clock through clock gates and
       inverters, so a gated or inverted spare clock passed.
     - low
     - The trace allows buffers and pairs of inverters only.
     - the spare listing's flop trace
   * - S6
     - Nothing checked the decap fill: with the decaps lost from the fill
       list, every check would still pass.
     - low
     - An own check on the final DEF fails where a fill run holds four or
       more single-site fillers, where a decap's threshold differs from
       both neighbours', or where there is no decap.
     - own check ``fill`` and its case
   * - S7
     - The metal-only rule of K5 was stated only in the plan.
     - low
     - The integration notes give it, with the spares' places, kinds,
       ties and flops (Metal-only fixes).
     - integration notes
   * - S8
     - The routing script's comment still described plain filler only.
     - low
     - The comment names the decaps.
     - ``flow/route.tcl``

Release 1.6 plan: user accesses refused where they would change state, as a metal-only ECO
-------------------------------------------------------------------------------------------

The first plan of release 1.6 (plan, Release 1.6) was read against the
interface specification, the AHB-Lite RTL, the equivalence flow, the bench
and release 1.5's layout before the ECO was built. Each row gives the case
that broke the first plan and what covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A user COUNTER_LOW read, which the first plan allowed, replaces the
       snapshot, SNAPSHOT_INDEX and SNAPSHOT_HELD. When ``hresetn`` cuts
       off a privileged CLEAR_LOW of counter i, its cleared counts are held
       in the snapshot, and a user COUNTER_LOW of counter j then overwrites
       them for good. Between a privileged CLEAR_LOW and its CLEAR_HIGH the
       same read makes CLEAR_HIGH return counter j's high word.
     - high
     - Every user counter low-word read is refused, COUNTER_LOW as well as
       CLEAR_LOW, by the term ``haddr[17] & ~haddr[16] & ~haddr[2]``,
       which among the legal addresses marks exactly those low words.
     - the ECO bench's ``reset_fabric`` run: user low-word reads while
       SNAPSHOT_HELD is set leave the snapshot intact; its ``tables`` run:
       a user COUNTER_LOW and CLEAR_LOW are refused; the term case
       ``user_term_low_words_allowed`` (``make user-access-term-cases``)
   * - U2
     - The equivalence check of the placed netlist took every ``spare_*``
       instance out before proving. The spares that the ECO uses keep their
       names, so the patch logic would leave the checked copy too and the
       new ``legal`` net would have no driver. Keeping every spare instead
       leaves the 120 spare flops without partners.
     - high
     - The check drops only unused spares, those with every input on their
       group's tie-low net and no load on their outputs, and fails where a
       spare that drives a load would be dropped.
     - the own check cases ``spare drop`` (five bad netlists and one
       good); the ECO stage's equivalence (``make user-access-eco``)
   * - U3
     - The bench drew ``ahb_hprot`` for each transfer, so about half of its
       own writes and read-and-clears would be refused. The STATUS-clear
       sweep would see refused clears, with shorter ERROR transfers, and
       fail a correct design. The snapshot recovery clears SNAPSHOT_HELD
       with a write whose response it ignores, so a bit left set fails the
       next SNAPSHOT_INDEX check. On some seeds the read-and-clear
       scenarios would be skipped.
     - high
     - Each request carries a privilege. The bench's own requests are
       privileged (bit 1 set, the other bits random). User accesses come
       only in new directed cases and in a user branch of the random
       operations and of the error accesses, each predicted by the
       reference model.
     - the ECO bench on the patched RTL (every run) and on release 1.5's
       RTL, where it must fail (``make user-access-before``)
   * - U4
     - An incremental reroute moves untouched neighbours and clock trunks,
       and the frozen clock tree compares cells, places and sinks, not
       wires. With +6.1 ps of FF hold, +7.6 ps of setup and 38.7 of 40 ps
       at a clock pin in release 1.5 (run r24), a moved wire could fail
       timing with no cell left to repair it.
     - medium
     - Only the changed nets are routed, in a scratch session read from
       the DEF in which every other net is held as special wiring, and
       their wiring is spliced back. Sign-off's count of rerouted nets must
       equal the ECO script's list, and a worst setup, hold or clock slew
       worse than r24's is explained by its path and cause.
     - frozen ``nets_rerouted`` against the ECO's list of changed nets;
       timing and clock slew against r24
   * - U5
     - Copying the resynthesized cone means adding cells. ``legal`` has no
       name in the netlist, and the fabric state's next-state logic may
       hold a copy of its own. The term as first written needs about nine
       gates, where group g59 holds one gate of each two-input kind. The
       ``ahb_hprot[1]`` pin is frozen at y = 144 um, about 115 um south of
       the fabric's decode, so the port needs an input buffer and likely a
       repeater.
     - medium
     - The patch is written at the existing nets found by their function:
       the net on ``phase_legal``'s data pin and each copy in the
       next-state logic. The term uses the region that ``legal`` already
       implies (about five cells). Free spares are counted by kind and
       group first. The port takes a spare buffer of the nearest group in
       the west column as its input buffer, and a repeater on the way.
     - the ECO's mapping list; the spare listing of the ECO's layout;
       sign-off's electrical and slew checks

Release 1.6: the ECO as built
-----------------------------

The ECO script, the bench patch and the trial record (r26) were then read
against the plan and rows U1 to U5, with nothing run. The gate mapping was
worked by hand and found to give the RTL term on both readers of
``legal``, and a comparison of release 1.5's final DEF with the ECO's gave
exactly the 19 listed nets. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The integration notes said that the term was built from group g59
       and one repeater. The ECO used g26's gates and the buffers of g11,
       g17 and g23, so a team planning the next fix would count the wrong
       spares as free.
     - medium
     - The notes name the eight spares in use and point to the spare
       listing's "Spares in use".
     - the notes against the spare listing of run r27
   * - P2
     - The only run of the ECO's own checks came before the bench patch,
       and three of them failed on writes that the old bench made at
       random privilege. Nothing showed them passing.
     - medium
     - Run them all on the patched bench.
     - run r27 (``make signoff`` from a clean checkout)
   * - P3
     - Nothing held sign-off's count of rerouted nets to the script's
       list. A run with a 20th changed net would still pass.
     - medium
     - ``scripts/check_rerouted.py`` requires the nets whose DEF entries
       changed to be exactly the list, and sign-off's count its length.
     - ``make user-access-rerouted``, after the ECO's sign-off, with the
       list less a net and with a net that did not change, both failing
   * - P4
     - On release 1.5's RTL the bench stops at ten errors, and in every
       failing run the first ten come from the random user branch. The
       directed cases (the refused kinds in ``tables``, the held snapshot
       and held phases in ``reset_fabric``, the core reset in
       ``reset_core``) are not seen to fail there, and no bad input
       reaches the held address phase.
     - medium
     - The term case ``user_term_held_phase_ungated`` lets the held
       phase's register take ``legal`` without the term, which only the
       directed held-over-reset case sees. Since release 1.7 each of the
       15 directed cases runs alone under ``+user_case`` and fails with
       its own first error on its own bad input: release 1.5's RTL for the
       eleven refused kinds, and a broken term for the four cases of
       allowed reads, which release 1.5 answers as the ECO does.
     - ``make user-access-term-cases`` and ``make
       user-access-case-inputs`` (both in CI)
   * - P5
     - The trial record gave 53.6 ps as the worst slew on a changed net.
       It is 54.4 ps on ``net96693``, the write strobe's buffered net, at
       the AOI22's inputs.
     - low
     - Corrected, with the net named.
     - run record r26
   * - P6
     - The trial record left out what r26 did not run (power, drop, DRC,
       LVS, the goals, the own checks with the patched bench), five of the
       19 nets, and why the flow's hold moved from 5.7 to 6.2 ps.
     - low
     - Added: the full list, what was not run, and the hold path through
       the rerouted ``haddr[17]`` net.
     - run record r26
   * - P7
     - The plan and row U1 named a bench run ``user_access``. The design's
       checks allow twelve runs, all taken, so the directed cases are in
       ``tables``, ``reset_fabric`` and ``reset_core``.
     - low
     - Corrected.
     - the plan's Testbench paragraph

Release 1.7 plan: the bench at other core clocks, and a timing trial of a faster grade
--------------------------------------------------------------------------------------

The plan for release 1.7 was read against the bench and the RTL, and each
fault below was worked through with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The bench builds ``clk`` from two half-periods under a 1 ns/1 ps
       timescale, so a 0.909 ns clock runs at 0.910 ns, while it rebuilt
       acceptance times from cycle counts at the nominal period. By cycle
       10,000 they fall 11 cycles early, and about 190 by the end of the
       workload run, so the port order check would pass an update merged
       ahead of a queued read, and a simulator that rounds the other way
       would fail correct RTL.
     - high
     - The bench states the periods that it applies and derives every
       bound from them, and it records each acceptance as the simulation
       time of its edge. Every bad input of a clock-dependent bound runs
       at each of the four periods.
     - ``make check-sim-cases`` (STATUS window, merge ahead of a read, late
       read entry, reset lengths at 0.80, 0.910, 1.0 and 1.24 ns)
   * - C2
     - At 1.25 ns ``hclk`` is exactly twice ``clk``, so the phase that
       ``align_phase`` and the STATUS-clear race wait for never comes, and
       ``tables``, ``reset_late_ack``, ``reset_snapshot`` and the ECO's
       held-snapshot case would run into the 2 ms watchdog on correct RTL.
       At 0.910 ns with ``hclk`` starting 0.37 ns late, edges of both
       clocks fall on one time step every 91st ``hclk`` edge, so the phase
       chosen depends on the simulator's process order.
     - high
     - The guard accepts only periods at which every phase searched for
       occurs and no edges coincide, and refuses 1.25 ns. Each phase
       search ends in a bench failure after a bounded wait. 1.24 ns is
       run instead of 1.25 ns.
     - the guard's bad inputs; ``make check-bench-periods``
   * - C3
     - A first version of the plan let the bench announce a bound that
       can't be stated at a ratio and go on. At a locked ratio the check
       that a set wins on the clear's own edge and the second phase of the
       late-acknowledge sweep would be skipped, and ``tables`` would still
       end in BENCH PASS, the only line sign-off reads.
     - high
     - A bound that can't be stated at a period fails the run. The guard's
       range holds only periods at which every bound is stated.
     - the guard's bad inputs
   * - C4
     - The specification gave its port timing as fixed counts (a clear's
       OKAY 8 to 10 ``clk`` edges after it, a read's queue entry at most 16
       ``clk`` cycles after its address phase), and the bench held
       ``STICKY_SET_EDGES = 4`` and ``QUEUE_ENTRY_CYCLES = 8``. At 0.80 ns
       the OKAY lands 10 to 13 edges after the clear, so a bench derived
       from the periods would accept what the specification forbids. A
       register on the membership input for the faster grade would move a
       join's STATUS set from 3 or 4 edges to 4 or 5, and a held bench
       would fail correct RTL.
     - high
     - Each clock- or depth-dependent port figure is stated once in the
       specification as a formula in the periods and named depths, which
       the RTL package defines and the bench imports. The specification's
       table gives this release's depths. The 12-cycle latency stays a
       fixed bound.
     - the specification's Port timing; ``make check-bench-periods``;
       synthesis giving release 1.5's netlist byte for byte
   * - C5
     - The trial reported the flow's own slack after placement and after
       the tree, while the margins it would be read against are
       sign-off's after routing. The two differ by about 10 ps (r03: +2.1
       against +13.6, r05: +6.2 against +11.9) on groups 60 ps apart, and
       repair buys slack with larger and SLVT cells, which a count of
       added cells would not show.
     - medium
     - The trial runs the same flow at 1.0 ns as a control and gives both
       columns for each group: slack, failing endpoints, cells added and
       resized, SLVT share. Each change's recovery is the difference, and
       figures through a macro are marked as estimates.
     - run record r29

Release 1.7: the bench and the formulas as built
------------------------------------------------

The bench's period derivation, its guard and phase searches, the ECO's
bench patch and the specification's Port timing were then read against
the plan and rows C1 to C5, with nothing run, and every bound was worked
by hand at 0.80, 0.910, 1.0 and 1.24 ns. Rows C1 to C3 were found to hold,
and the formulas to match the RTL stage by stage. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After ``hresetn`` rises, the bench's earliest completion was 9
       ``hclk`` edges for every access and period, where the
       specification's formula gives 11, 12, 12 and 12 for a group write
       at the four periods and 12, 13, 13 and 14 for a counter read. RTL
       that raised the request before the fabric side's echo fell would
       finish two edges early and pass.
     - medium
     - The earliest completion comes from the specification's formula for the access's depth, in the held group write and the late-acknowledge sweep.
     - ``reset_fabric`` and ``reset_late_ack`` at the four periods (``make check-bench-periods``); at 0.910 and 1.0 ns the earliest equals the latest, and the RTL ends there. No bad input (listed)
   * - R2
     - After ``rst_n`` rises, the bench took ``desc_ready`` up to one edge
       and ``memb_ready`` up to four edges later than the specification's
       ``SYNC_STAGES`` + ``READY_DEPTH``, with no earliest edge. Its
       allowance for a waiting membership access can't arise, since the
       core's reset clears that request.
     - medium
     - Both must first be seen at exactly edge ``SYNC_STAGES`` + ``READY_DEPTH`` + 1 after ``rst_n`` rises, as the bench sees a registered output, and the end of a core reset's wait loses the same slack.
     - RTL case ``memb_ready_late`` (``reset_core`` at each of the four periods, ``make check-period-cases``)
   * - R3
     - The window after ``rst_n`` rises in which an access must still end
       in ERROR was a fixed 2.5 ns, where the specification's earliest
       time at which the fabric side sees the core out of reset is 4.9,
       5.23, 5.5 and 6.22 ns at the four periods.
     - low
     - The bench uses the specification's earliest time. Running it showed the RTL earlier than that where the core's acknowledge of a transfer was high during the reset (R10), so after such a reset the bench takes the earlier bound, which the specification now states.
     - ``reset_core`` and ``reset_snapshot`` at the four periods. No bad input (listed)
   * - R4
     - The guard's refusal of a period at which edges meet had no bad
       input, and some clock-dependent bounds have none at any period:
       the STATUS read's sample point, the completion after ``hresetn``
       rises, the SNAPSHOT_HELD window and the table wait.
     - medium
     - Guard case ``guard_meet`` at 0.802 ns. The STATUS read's sample point, the SNAPSHOT_HELD window and the table wait still have no bad input of their own.
     - ``make check-period-cases``; the rest listed: no case
   * - R5
     - The held-snapshot message said "3 hclk cycles" where the window is
       2 cycles at 0.80 and 0.910 ns. The check itself used the derived
       window.
     - low
     - The message prints the derived window.
     - read, not run (no run makes it fire)
   * - R6
     - The bench's shortest fabric reset released ``hresetn`` at the third
       ``hclk`` edge after an off-edge fall, a pulse of 5.0 to 7.5 ns,
       below the specification's minimum of 3 ``hclk`` cycles (7.5 ns).
       The design still saw three low samples.
     - low
     - ``hresetn`` is released at the first ``hclk`` edge at or after the fall plus 3 ``hclk`` periods, and so is the power-on reset.
     - ``reset_fabric`` and ``reset_both`` at the four periods; the shortest pulse was seen to be 7.5 ns over 12 runs in a scratch monitor, which is not committed
   * - R7
     - The specification lets a core reset drop the updates of
       completions up to ``QUEUE_DEPTH`` + 3 cycles before it, but the
       bench allows 2 * ``QUEUE_DEPTH`` + ``SYNC_STAGES`` + 1 = 27, and the
       "+ 3" has no named depth.
     - low
     - None in release 1.7. The figure is listed as open.
     - listed: no case
   * - R8
     - Outside Port timing the specification still said "two-flop
       synchronizer" and "the next hclk edge", gave the delivery window's
       rule with ``SYNC_STAGES`` where the stage count is ``SYNC_STAGES``
       + ``RESET_STATE_DEPTH`` - 1, and gave no latest edge for a STATUS
       read on an idle slave.
     - low
     - Restated in the named depths, with the latest edge ceil(FI *
       T_hclk / T_clk) + S + ``REGISTER_ACK_DEPTH`` added.
     - the specification (read, not run)
   * - R9
     - The random offsets of the resets in traffic can put ``rst_n``'s
       release or ``hresetn``'s fall on a clock edge, where process order
       decides the synchronizer's sample. No tight bound depends on these
       runs.
     - low
     - The offsets are drawn until ``rst_n``'s fall and release and ``hresetn``'s fall are each at least 20 ps from every edge of both clocks, and the run fails after 1,000 draws.
     - ``reset_core`` and ``reset_both`` at the four periods
   * - R10
     - Found by running R3's bound at 0.80 ns: where the core's
       acknowledge was high while ``rst_n`` was low, the core's reset state
       is cleared once the fabric side's echo arrives, with the reset
       still asserted, so the fabric side saw the core out of reset
       4.787 ns after ``rst_n`` rose, where the formula gave 4.9 ns. The
       core's reset state is then set again for one ``clk`` cycle, which
       fell between two ``hclk`` edges and was not seen. The write behind
       it completed correctly.
     - low
     - The RTL is frozen in release 1.7. The specification's row states
       the earlier time. Whether the fabric side can sample the one-cycle
       pulse at some phase, and end an access in ERROR there, is not
       shown either way.
     - ``reset_core`` at 0.80 ns with seed 1, traced in a scratch run that
       is not committed; the pulse is listed: no case
   * - R11
     - Sign-off's mutant 6, ``~taken`` stuck at 0 in ``fabric_reset_seen``
       (``mra_ahb_core``), survives the release 1.7 bench, where release
       1.6's caught it in ``reset_late_ack``. The mutant forgets a fabric
       reset once its synchronized state falls, so it differs only where
       that state falls within the delivery window after a take. Release
       1.6's bench released ``hresetn`` at the third ``hclk`` edge after an
       off-edge fall (R6), a pulse that the design samples low exactly three
       times. Since R6 the sweep's reset lasts up to one ``hclk`` cycle
       longer, which by reasoning, not shown in a trace, outlasts the
       window. The mutant passes ``reset_fabric``,
       ``reset_snapshot``, ``reset_both`` and ``reset_late_ack`` at each of
       the four periods.
     - medium
     - None in release 1.7, whose sign-off ran on this bench. A test that
       should catch it, not yet written or run, is a late-acknowledge step
       with a fabric reset of exactly the minimum length whose fall comes
       just after an ``hclk`` edge, which is legal and is sampled low three
       times.
     - sign-off's mutants (listed: survivor)

Release 1.8: counter results across resets, the core's reset state and the stream readies
------------------------------------------------------------------------------------------

Four faults at the ports of release 1.6, each with its failing case at
T_clk = 1.0 ns and T_hclk = 2.5 ns, legal inputs and resets of at least the
minimum length.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A CLEAR_LOW that the core has finished: the synchronized core reset
       is first high at the edge where the core raises its acknowledge, so
       its reset state rises at the same edge. If the reset state reaches
       the fabric side one ``hclk`` edge before the acknowledge, which the
       crossing bound or a late synchronizer allows, the fabric ends the
       read with ERROR and drops the request. The core takes the fall
       after its acknowledge as delivery and clears SNAPSHOT_HELD, so
       software repeats the read and the cleared value is lost.
     - high
     - The fabric side drops the request with the transfer's outcome
       beside it, and the core clears SNAPSHOT_HELD only on an OKAY that
       the master took (plan, Release 1.8).
     - ``reset_snapshot``'s sweep of the core reset over the acknowledge,
       with the acknowledge's synchronizer one ``hclk`` edge late
       (``make check-late-sync``); bad input ``held_delivery_window``
       (``make check-reset-cases``)
   * - F2
     - A CLEAR_LOW ends with OKAY with ``hresetn`` high at its last edge,
       and ``hresetn`` falls 0.01 to 2.5 ns later for 3 to 5 ``hclk``
       cycles. The fabric reset reaches the core within its 8-cycle
       delivery window, so SNAPSHOT_HELD stays set, and software that
       restarts and recovers as documented adds the value twice (24 of 300
       rounds; 110 of 300 at T_clk = 2.5 ns and T_hclk = 1.0 ns, where the
       window spans 20 ``hclk`` cycles).
     - high
     - As F1. The fabric side judges the last edge with ``hresetn`` at it,
       through its synchronizer, and the window goes from the RTL and the
       specification.
     - ``reset_fabric``'s falls of ``hresetn`` after the OKAY and before
       the last edge, at the four periods; bad inputs
       ``held_delivery_window`` (fails at 0.910, 1.0 and 1.24 ns; at
       0.80 ns the old window covers the way of the fabric reset) and
       ``outcome_ignores_reset``
   * - F3
     - Back-to-back STATUS reads, ``rst_n`` falling while the core's
       acknowledge of one is high, 4.8 to 9.2 ns before its OKAY. The
       core held back its reset state while the acknowledge was high, the
       fabric's echo ended the state while the core still waited, and the
       state came back for one ``clk`` cycle when the acknowledge fell.
       The fabric side sampled it and refused reads 11.8 to 17.2 ns after
       ``rst_n`` rose, where the specification gives 10.5 ns (R10).
     - medium
     - The core's reset state runs from the core reset to the echo after
       it, once for each reset, without waiting for the acknowledge,
       which the outcome makes safe. The leave time has one formula.
     - ``reset_core``'s leave check in every core reset, with rounds of
       back-to-back reads timed against a high acknowledge; bad input
       ``reset_state_wait``
   * - F4
     - ``desc_valid`` and ``memb_valid`` high in every cycle and ``rst_n``
       falling between ``clk`` edges 0 and 1: the synchronized reset is
       high after edge 2, but the ready registers fall only at edge 3, so
       a descriptor and a membership word are taken at edge 3 and dropped
       with the registers that should hold them.
     - medium
     - Both ports are gated with the synchronized core reset.
       ``cmpl_valid`` falls at edge 3, which the specification now states.
     - the stream check in every reset of every run, and 24 resets against
       streams that offer a word in every cycle in ``reset_core``; bad
       input ``readies_ungated``. The ``cmpl_valid`` part has no committed
       bad input (listed)

Rows R10 and R11 of release 1.7 close with this change: the one-cycle
reset state is gone, and so is the logic of sign-off's mutant 6
(``fabric_reset_seen``), with the delivery window. In sign-off's draw on
release 1.8's RTL the survivors are 26, V3's read flag (27 before), and
102, 106 and 107, V4's gate enables (102, 107 and 108 before), with the
same proof and cases.

A read-only review of the change, against the requirements, the plan and
the specification, worked cases through the RTL in a scratch bench of the
AHB-Lite unit with stand-ins for the table and counter bank (not committed),
over 93,240 reset placements at five ``clk`` periods and 357,336 runs with
one synchronizer bit resolving an edge late. It found no fault in the RTL
and three in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F5
     - ``hresetn`` falls 37 ps after the ``hclk`` edge before a
       CLEAR_LOW's last data edge E, and a synchronizer model that is always
       one edge late sees it high at E. The request falls with outcome 1 and
       SNAPSHOT_HELD clears, while the master, in reset at E, did not take
       the data. A real first stage can only mistake a change within its
       sampling window at E, where the master is ambiguous too, but the
       specification claimed an exact rule.
     - medium
     - The specification says that ``hresetn`` is judged as its
       synchronizer samples it at E, and that a change within the sampling
       window may go either way, like the master's.
     - the specification (read, not run)
   * - F6
     - "Slave idle" was not defined, and an access a few edges after an
       OKAY had no bound: at 1.0 ns a STATUS read one cycle after another's
       OKAY ended at edge 9 or 10, where the idle row gives 6.
     - low
     - The slave is idle R - FI edges after the last edge of the previous
       data phase, and a new row bounds an access g edges after it by edge
       max(FI, R - g) + ceil((S + X) * T_clk / T_hclk) + S + FR.
     - the review's scratch sweep; the bench does not check the new row
       (listed)
   * - F7
     - An access whose edge FI is the edge at which the fabric side's
       copy of the core's reset state falls got ERROR (196 of 1,740
       placements), where the text said that only an earlier edge does.
     - low
     - The text says "no later than", and that the fabric side acts on its
       synchronizer's output from the next edge.
     - ``reset_core``'s leave check, which fails a refusal after the latest
       leave time
   * - F8
     - Two ``rst_n`` pulses less than about one ``clk`` cycle apart give
       one reset state, since the second ends on the first's echo.
     - low
     - None. Over 31,320 double resets in the scratch sweep nothing changed
       at the ports, and the leave time stayed within its row.
     - the review's scratch sweep (listed)

Running sign-off's bench on the release showed one more fault, in the
bench's stimulus rather than the design.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F9
     - The workload's group lists and descriptors came from the bench's one
       random stream, so their content followed the number of draws before
       the window. Release 1.8's slower set-up reads (2,048 CLEAR_LOW, each
       two ``hclk`` edges longer) shifted that draw, and the figure fell
       from 4.943 to 4.894 in sign-off's simulator, below the goal of 4.925,
       with the update path unchanged.
     - medium
     - The workload takes its lists and descriptors from a stream of its
       own, seeded as the run starts. On that stimulus release 1.7's RTL
       and release 1.8's both give 4.904 in both simulators, and the goal
       of no loss against the release before is 4.904.
     - sign-off's goals check on the workload figure
