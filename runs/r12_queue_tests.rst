Tests for the bank queues' deep states
======================================

Release 1.1 failed one release bar: sign-off's mutants check caught 13 of
the 20 control mutants of its draw, against a bar of 14 (run r10). Release
1.2 answers the survivors with tests alone. The RTL, constraints, flow, pins,
outline and limits are those of release 1.1. Run r12 is the set of runs
that decided this work, all on the RTL:

- ``signoff run signoff/iocaste_mra.toml --only mutants -j 6`` with
  ``patience = 10`` in a scratch copy of the configuration, on commit
  ``8bb1faf`` (7.4 minutes);
- ``--only design,bench,coverage`` and ``--only mutants -j 6`` on the bench
  of commit ``ae05af0`` (8.4 minutes for the mutants);
- single bench runs of the new bench against sign-off's mutated design, with
  one mutant switched on (``+signoff_mutant=N``), to see which run fails;
- the queue occupancy proof ``make check-queue-proof`` and its two bad cases
  (below).

Release 1.1's draw is kept, since the RTL did not change: the mutants come
from each expression's own text, and r12 drew the same 30 and 20 as r09.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 bench (r09)
     - release 1.2 bench (r12)
   * - all mutants caught
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - control mutants caught
     - 13 of 20 (65%)
     - 15 of 20 (75%)
   * - survivors
     - 2, 27, 29; 90, 97, 98, 99, 102, 107, 108
     - 2, 27, 29; 90, 98, 102, 107, 108

Each survivor of r09, the scenario tried for it, and its outcome:

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - change
     - scenario
     - outcome
   * - 97 (control)
     - bank 3's age update keeps the age of slot 4 against slot 10 when
       slot 4 fills and slot 10 does not, and clears it when neither fills
     - ``queue_order``: a burst on one macro of bank 3, then a one-copy
       bubble on bank 5, a chunk of four, a second bubble and a pair, so that
       slot 4, a lower slot and slot 10 fill in that order while slot 11 is
       taken. Single copies ahead of the first bubble shift the burst over
       the six phases of the credit loop; one of the six makes this
       arrangement with the current lane timing.
     - caught: the three ages form a cycle, the macro stops issuing and
       the run ends with ``AHB transfer to 21898 hangs``
   * - 99 (control)
     - bank 1's port 0 keeps its pending-add target while the port is idle
     - ``directed``: on every bank, three pairs of updates on distinct rows
       of one macro, then one descriptor whose single copy merges on port 0
       into the youngest of them, which then waits behind the older ones
       while port 0 stays idle; swept over descriptor gaps of 0 to 3 cycles
     - caught: the merged entry takes port 0's add again in each waiting
       cycle, and counter 561 (bank 1, row 70) reads 15 packets for 8
   * - 98 (control)
     - a read entering bank 4's slot 6 keeps the slot's old row
     - none added. A read takes the lowest free slot, so slots 0 to 5 must
       hold entries when it enters.
     - not caught; see the cause below
   * - 90 (control), 2, 29
     - slot 7's delta gate held open (bank 5); slot 7's fill ignored in the
       age update (bank 7); slot 7's packet count always selected into port
       0's sum (bank 0)
     - none added
     - not caught; see the cause below
   * - 27
     - bank 1's ``read_queued_q`` clears unless a read issues
     - none added
     - equivalent at the ports (below), but not proved
   * - 102, 107, 108 (control)
     - a register gate's enable stuck at 1 (group table read data, chunk
       read data, an AHB-Lite staging word)
     - none: the register only loads more often, and no output reads it
       outside its valid load
     - survive; sign-off's equivalence proof stays undecided (below)

Mutant 97 is narrower than its line suggests: it changes the one age bit of
the pair (4, 10). The wrong age survives only while no fill touches the
pair, and it shows at the ports only as a cycle of three ages, which stops
the macro. A read passing an update of its row in slot 4, which the r09
record named, would need the update to wait about 11 cycles after its
completion left, and no lane entry waits that long. The specification leaves
that order free for an update still in the walker, so no check of it was
added.

Queue occupancy proof
---------------------

The own check ``make check-queue-proof`` runs a proof on the RTL of the
walker's issue stage (with its credit counters), the lanes and the queue of
bank 0, with the credit loop closed through every register of both paths.
Every other input is free: the chunk landings and their contents, the head
length, the other banks' credit returns, the counter read request, row and
clear, and a core reset at any cycle after the first. The harness can
therefore do all that the block does, and more. The clock gates keep their
latch, one clock phase to a solver step. The proof runs in seven steps, each
of which assumes only what other steps prove: the walker's head, the age
order, one issue a non-empty macro, credit conservation with at most one
read queued, the credits on their way back, then the two bounds by
induction to depth 10, and a search of 12 cycles for a breach::

    check-queue-proof: QUEUE PROOF PASS: bank 0 queue holds at most 8 entries, at most 7 of them lane updates (7 steps in 34 s)

Both figures are the smallest that prove. The two bad cases, run with the
other simulation cases, fail as they should::

    QUEUE PROOF FAIL: bound UNKNOWN (total_bound); reach FAIL (total_bound at clock edge 11), with bounds 7 in all and 7 lane entries
    QUEUE PROOF FAIL: bound UNKNOWN (lane_bound); reach FAIL (lane_bound at clock edge 10), with bounds 8 in all and 6 lane entries

The breach comes from one macro taking two updates a cycle for four or five
cycles, while a read taken early becomes that macro's oldest entry and
issues alone for a cycle, in which no lane credit returns. The bench's runs
reach 6 lane entries and 7 in all. The proof bounds the block from above;
whether 8 entries are reached in the whole block was not shown.

Which slots each source can fill was searched for 16 cycles and proved with
``tests/formal/queue_proof.py --slots`` (a report, not a check). Port 0 and
reads fill from the bottom and port 1 from the top, so every slot can hold
an entry, though never more than 8 at once:

.. list-table::
   :header-rows: 1

   * - slot
     - holds an entry
     - a read enters
     - port 0 fills
     - port 1 fills
   * - 0 to 3
     - yes
     - yes
     - yes
     - never (proved)
   * - 4 to 6
     - yes
     - yes (slot 6 at edge 15)
     - yes
     - not decided
   * - 7
     - yes (edge 15)
     - not decided
     - yes (edge 15)
     - not decided
   * - 8
     - yes
     - never (proved)
     - not decided
     - yes
   * - 9 to 11
     - yes
     - never (proved)
     - never (proved)
     - yes

The traces into slot 7 and into a read in slot 6 need counter reads taken 5
to 7 cycles apart, since a second or third read keeps a low slot busy while
the updates climb. The harness leaves the read request free, so these are
states of the harness that the block may not reach (below). No survivor acts
only through slots that the proof rules out, so none is dropped on its
strength.

The queue never holds more than 8 of its 12 entries, so the storage of 4
entries a queue is never used. ``scripts/queue_slot_cost.py`` counts, in the
synthesized netlist of r13, the per-slot registers of slots 8 to 11 and the
difference against a synthesis of the same RTL with 8-entry queues (run
outside the repository):

.. list-table::
   :header-rows: 1

   * - cells
     - per bank
     - 8 banks
     - area, um2
   * - flops
     - 190
     - 1,520
     - 447.5
   * - register gates
     - 8
     - 64
     - 16.8
   * - logic
     - 817
     - 6,538
     - 765.7
   * - all
     - 1,015
     - 8,122
     - 1,230.0

The 190 flops of a bank are 38 age pairs, 76 byte, 32 row and 12 packet
bits, 8 pending targets, 8 issued slots, and 4 each of valid, before-read,
source and clear. The depth stays 12 in this release (design review Q1).

Causes of the survivors left
----------------------------

**27.** ``ctr_req`` of a bank is high for exactly two cycles per read: the
cycle in which the queue takes it, and the next one, in which
``ctr_accept`` clears it. In both cycles ``read_queued_q`` is the same in the
design and in the mutant. The AHB-Lite core dispatches its next access only
after the read's data has returned, at least 6 cycles after the read
issued, when ``read_queued_q`` has cleared in both. A core reset clears
both alike. So ``take`` is the same in every cycle and no port sequence
shows the mutant. This was argued from the RTL of the queue and of the
AHB-Lite core, not proved.

**98, 90, 2 and 29.** They act only through a read in slot 6 or through slot
7. The queue proof (above) shows that the queue holds at most 8 entries, 7
of them lane entries, and finds both states in its harness, but only with
counter reads taken 5 to 7 cycles apart. The harness leaves the counter read
request free. In the block, the AHB-Lite core takes the next counter read of
a bank at least 8 cycles after the previous one was taken and at least 6
after it issued, and the bench's closest reads of one bank are 26 cycles
apart. An exhaustive search of a cycle model of the credit loop and the
queue, written for this analysis and not kept in the repository, with any
pattern of zero to two updates a cycle, merges and reads at that spacing
(20.2 million states), never filled slot 7 and never put a read in slot 6:
at most 5 lane entries stood in slots 0 to 5. The search is a model of the
RTL, not a proof on it, and a spacing of 10 cycles or less, without the
issue condition, does reach slot 7. A proof would need the AHB-Lite core and
the counter pipeline in the queue proof's harness, which was not done.
Mutant 29 also reads only slot 7's packet count, which loads only when slot
7 is targeted and so keeps its power-up value.

**102, 107 and 108.** A longer proof was tried on them. With ``patience``
set to 10 in place of 3, the mutants check took 443 s and gave the same
figures and survivors. Its proof logs show the same limits as at 3: 20 s of
CPU for the equivalence proof, which finds the outputs different in the
first frame, and 19 s for the reachability analysis, whose frames were still
growing when it stopped. The proofs did not decide, so the configuration
keeps 3.

Timing of the bench
-------------------

The two scenarios add about 0.3 s to ``directed`` and 0.1 s to
``queue_order``. The twelve runs took 12.7 to 16.7 s together in sign-off's
bench checks of r12, under different loads of the machine, against the
limit of 40 s. The ``workload`` run is unchanged, with 4.925 updates per cycle over
174,338 cycles. Coverage stays at 100% of lines and branches.
