Iocaste-MRA plan
================

Iocaste-MRA is the multicast replication accounting engine of an IPTV access
aggregation switch. For every descriptor it looks up the multicast group,
walks the group's linked list of copy chunks, and adds one packet and the
packet's length to the counter of every copy. It also keeps the IGMP join
counts, and lets software write the tables and read and clear counters over
AHB-Lite. The ports, formats and registers are in *Iocaste-MRA interface
specification*.

The block is closed as one flat level, ``iocaste_mra``, on ASAP7 at 1.0 GHz
at the SS corner (0.63 V, 100 C) with the long-life aging derate. We keep it
flat because 50,000 cells and 24 macros place and route in minutes, and a
partition boundary would cut the lane crossbar, which is the path most likely
to fail.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - descriptor input
     - ``mra_desc_in``
     - skid register on the descriptor stream
   * - group table
     - ``mra_group_table``
     - four 256x32 macros, 1,024 group entries
   * - list walker
     - ``mra_walker``
     - four walk slots, two 256x128 chunk macros (512 chunks), lane issue,
       per-bank credits, completions in order
   * - crossbar
     - ``mra_lanes``
     - six update lanes, a middle register stage, and a register stage at
       each bank that picks the bank's own updates
   * - counter bank, eight of them
     - ``mra_bank``
     - coalescing queue of ``QUEUE_DEPTH`` entries and two read-modify-write
       pipelines, each on a two-port 128x64 macro
   * - completion output
     - ``mra_cmpl_out``
     - completion FIFO at the south edge, with credits back to the walker
   * - membership
     - ``mra_membership``
     - two 256x32 macros, 2,048 eight-bit join counts
   * - AHB-Lite slave
     - ``mra_ahb``
     - fabric-clock slave, handshake into the core clock, status and
       snapshot registers
   * - wrappers
     - ``mra_sram_counter``, ``mra_sram_chunk``, ``mra_sram_word``,
       ``mra_clock_gate``, ``mra_sync``
     - every macro, clock gate and synchronizer

A descriptor's group entry gives the head chunk and the number of chunks. The
walker reads exactly that many chunks, so a corrupt next pointer can't make a
walk loop. A chunk carries up to six copies, each an egress port and a
counter index. Counter index ``i`` lives in bank ``i[2:0]`` at row
``i[10:3]``, and in that bank on macro ``row[0]`` at address ``row[7:1]``.

The chunk read loop takes two cycles (macro read, then the next pointer
forms the next address). The walker keeps four walks in flight and
interleaves them, so one chunk issues per cycle. A chunk's copies go out on
lanes 0 to 5 in one cycle when no bank receives more than two of them and
every target bank has a credit. Otherwise the allowed copies go first and the
rest follow. The walker holds ``QUEUE_DEPTH - 1`` credits for each bank, and
the last entry of every queue is kept for AHB-Lite counter reads.

Each bank queue takes up to two updates per cycle. An update is added into
the youngest queued entry of its row if that entry is an update and is not
being issued in the same cycle. Otherwise it takes a new entry. Two updates
of one row that arrive together are added first. A counter read takes its own
entry, so it closes older entries of its row to merges and later updates go
into a new entry. Each entry records whether the lanes or the AHB-Lite unit
made it, and the bank returns a credit only for a lane entry that leaves or a
lane update that merges.

The queue issues up to two entries per cycle, the oldest one for each macro.
Each macro has its own pipeline. The read address is sampled at issue, and at
the next edge the read data plus the deltas is written back. When the issued
row is the row being written at that edge, the sum takes the write register
instead of the read data. This 36-bit add and its bypass form a one-cycle
loop, and the pipeline sits at the macro's pins.

A completion leaves for each descriptor, in order, once all its updates are
on the lanes. From there they reach their queues at a fixed latency, since
credits guarantee room. The completion FIFO at the south edge returns
credits to the walker, so a low ``cmpl_ready`` stalls the walker and then
``desc_ready``, and nothing is dropped.

Latency
-------

A descriptor without contention (a packed list of up to six copies, nothing
ahead, at most two copies in any bank and one on any counter macro) reaches
its last counter write at edge 10, two cycles inside the specification's
bound of 12.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - descriptor accepted
   * - 1
     - group table read
   * - 2
     - group entry registered, walk slot allocated
   * - 3
     - first chunk read
   * - 4
     - chunk registered
   * - 5
     - lane registers at the walker
   * - 6
     - middle lane stage
   * - 7
     - lane stage at the bank
   * - 8
     - entry written into the bank queue
   * - 9
     - queue issue, macro read address sampled
   * - 10
     - counter written
   * - 12
     - credit usable again at the walker

The two spare cycles are kept for a third lane stage, should the placed
crossbar need one.

Throughput and queue depth
--------------------------

The switch needs 2.4 counter updates per cycle, and the block is specified
for 4.0 on uniformly spread counters. With six lanes and eight banks of two
enqueue ports, the limit is the credit loop. A credit spent at edge 5 comes
back at edge 12, so a bank with ``c`` credits can take at most ``c`` lane
updates every seven cycles. With uniform counters each bank sees one eighth
of the updates, so 4.0 updates per cycle need 0.5 per bank per cycle, or 3.5
credits in flight on average. Bursts need several times that. A queue model
of this arrangement gives 4.0 updates per cycle at 8 entries (7 credits) and
4.9 at 12 (11 credits). We therefore set ``QUEUE_DEPTH`` between 12 and 24 from
the cell count after the first synthesis, and never below 12. The bench's
``workload`` run measures the figure.

A queue holds at most ``QUEUE_DEPTH`` - 1 lane entries, one per credit, and
one counter read. In practice a hot macro's backlog stays far lower, because
its pipeline takes an entry every cycle and a credit comes back six cycles
after it is spent. The own check ``check-queue-proof`` proves on the RTL of
the walker's issue stage, the lanes, one bank and the AHB-Lite core, with
the chunk landings, the other banks, the fabric side and the core reset left
free, that a queue's demand (entries held plus the cycle's allocations) is at
most 8 with 11 credits, with at most 7 lane entries held. Both figures are
exact, since 7 and 6 are breached within 12 cycles. Port 0 and reads fill
slots from the bottom and port 1 from the top, so every slot can be used, but
never more than 8 at once. Release 1.3 raises the credits to 16 so that all
12 entries serve (Lane credits, below). The own check ``check-queue-bound``
runs every bench run with an assertion of the queue's bounds, which holds on
the RTL only, since the signed off bench also runs on netlists.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
   * - bank queues, 8 x 16 entries
     - 30,000
   * - counter pipelines, 16
     - 8,000
   * - walker and lanes
     - 7,000
   * - membership, AHB-Lite, completions
     - 4,000
   * - hold buffers on macro inputs
     - 5,000 to 9,000

Each macro input needs 50 ps of hold at every corner, which takes a few
delay cells per input, so the placed count runs above the synthesized one.

The first synthesis came out well above this estimate. One bank took 6,053
cells at depth 16, about 290 cells per queue entry, and the block placed at
77,000 cells. ``QUEUE_DEPTH`` is therefore 12, the smallest depth that the
credit loop allows, and the planned size is corrected rather than any
function cut. At depth 12 the block synthesizes to 49,242 cells and the
routed block holds 58,664 cells and 5,067 taps, with about 5.7k buffers for
the slew limit and 1.4k for hold.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps

The clocks are asynchronous. The only paths between them are the AHB-Lite
handshake and the reset states, each through a two-flop synchronizer, and
the request and response words that the handshake holds stable. These
crossings are bounded with a maximum delay of one ``clk`` period.

Setup is timed with a late cell derate of 1.113, which is 5% on-chip
variation times the 6% aging derate, and an early derate of 0.95. Nets get
1.05 and 0.95. The macros have typical views only, so they get 10% more.
Hold is checked with the aged capture clock, which is the harder case, so
the fresh case is covered too. Maximum transition is 75 ps on data and 40 ps
on clock paths.

``rst_n`` and ``hresetn`` each pass a two-flop synchronizer in their own
domain. Control flops reset synchronously, since no ASAP7 scan flop has an
asynchronous reset. Each domain's reset state crosses to the other through
its own synchronizer, so each side knows when its peer is in reset. The
request fields and the response data of the handshake have no reset, so a
request or acknowledge that is seen always comes with stable data.

Scan replaces every flop with an ASAP7 scan flop, which has only QN, so the
chains invert. Twelve chains are stitched by location: chains 0 to 10 hold
``clk`` flops and chain 11 the ``hclk`` flops. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells with ``scan_en`` on the
test enable. In ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz.

Floorplan
---------

The outline is five times as tall as it is wide, with the long side running
north to south. The data flows that way, and the 84 um tall chunk macros
would not fit a core 78 um high. The descriptors enter on the north edge and
completions leave on the south edge. The membership stream enters on the
east edge and AHB-Lite on the west, where the clocks and resets also enter
at mid-height.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeregfile_128x64`` (counters)
     - 8.36 x 33.60
     - 16
     - 4,494
   * - ``fakeram_256x128`` (chunks)
     - 16.72 x 84.00
     - 2
     - 2,809
   * - ``fakeram7_256x32`` (groups, membership)
     - 8.36 x 42.00
     - 6
     - 2,107

With about 6,500 um2 of standard cells after scan and 9,410 um2 of macros,
52% starting utilization gives a core of about 78 by 390 um. Every macro has
its pins on M4 along its west side, so a macro on the west edge is mirrored
(MY) and one on the east edge is not, and all pins face the logic. From north
to south:

- a strip of about 8 um for the descriptor registers;
- the walker region, about 92 um, with the chunk macros on the west and east
  edges and the four group macros back to back in the middle, so each
  channel of about 14 um has a group macro pair and a chunk macro facing it;
- eight bank slices of about 35 um, bank 0 in the north, each with its two
  counter macros on the west and east edges facing each other, the queue in
  the middle and each pipeline at its macro;
- the membership macros back to back in the middle of banks 6 and 7, with
  their logic toward the east edge;
- the completion FIFO along the south edge.

The AHB-Lite unit sits at mid-height by the west edge, so counter read-back
and table writes travel at most half the block. Lanes, completions and the
AHB-Lite request bus run north to south in the middle on M5 and M7. Pins on
the north and south edges are on M5 and M7. Pins on the west and east edges
are on M6, because the counter macros block M1 to M4 along those edges. The
outline is fixed from the measured area at RTL freeze. The pins are frozen at
their places in release 1.0, since the chip's floorplan is built around them,
and each later floorplan sets every pin to that shape.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the first routed layout on. Later changes need a
reason from a report, a review or a failing test. One change has come since:
second-review case S5 (a core reset between a read-and-clear's clear and its
acknowledge lost the count) changed the AHB-Lite core, so that the snapshot
and SNAPSHOT_HELD survive a core reset. It added 10 flops and left the outline
as it was. The outline is fixed from
the measured areas at that point: 9,410 um2 of macros and the synthesized
cells with scan, at 52% starting utilization and a 5:1 aspect.

Release 1.1 changes the RTL again, for power: the register clock gating
below, after release 1.0's workload power of 56.2 mW showed the registers and
the clock tree drawing 21.5 mW of it. Function, ports and the outline stay.
The hold multiplexers that the gates replace go, so the gated RTL synthesizes
to 43,568 cells against 49,693, and the frozen outline now starts at 50.6%
utilization. The 52% stays a ceiling, not a floor.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 81.486 x 407.430 um, 33,200 um2
   * - core
     - 80.838 x 404.190 um, 32,674 um2
   * - utilization at the floorplan, taps included (r05, release 1.0)
     - 52.5%
   * - utilization of the routed block (r05, release 1.0)
     - 59.0%

Clock tree and power grid
-------------------------

``clk`` enters at mid-height on the west edge. Its trunk runs to the middle
and then north and south on M7, with branches on M6 into each bank slice and
the walker region. Clock nets above the leaf level stay on M5 to M7, apart
from pin access. We expect about 300 ps of insertion delay. The 40 ps clock
slew limit at the slow corner sets the buffer size and spacing. The macros'
clock pins, behind their clock gates, hang on the register tree. ``hclk``
has a small tree around the AHB-Lite unit.

Signals use M1 to M7, and M8 and M9 carry only power. Rails are on M1 and M2,
straps on M5 and M6 over the macro columns reach the macros' M4 supply pins,
and a mesh on M8 and M9 carries the current, with the block's supply pins on
M9. The static drop must stay within 3% on each rail. We add 1.2 mW for each
counter macro, 2.5 mW for each chunk macro and 0.8 mW for each 256x32 macro
(29 mW in all) to the macros' Liberty power. That Liberty charges 1.345 pJ
at every edge of every macro clock pin, so the 40 macro clock pins would
draw 108 mW ungated at 1 GHz. Each macro clock pin is therefore gated by its
own read, write or chip enable. With gating we expect the workload near
100 mW, about 150 mA at 0.7 V, and the grid is sized so that this current
drops at most 21 mV.

Register clock gating
---------------------

Release 1.0 gates only the 40 macro clock pins. On the workload its registers
draw 14.9 mW and the clock tree 6.6 mW of the block's 56.2 mW (run r05), and
nearly all of the register power is clocking, since a flop's clock pin
switches every cycle whether the flop loads or not. Release 1.1 therefore
gates the registers' clocks. Function, ports, pins, outline, constraints and
the testbench stay as they were.

Each gate is an ICG behind the ``mra_clock_gate`` wrapper, the same cell that
gates the macros. A gate's enable is the condition under which release 1.0
loads its registers, taken on the signal that enters the stage: the incoming
issue valid, a lane valid, a bank match, a slot's pending add. It is never
the stage's own registered valid, which would shut the gate in the cycle in
which a new entry arrives after an idle one. Registers shared by several lanes
load on any of them. A register drops its hold multiplexer only where its own
load condition equals its gate's enable. Where it does not, the group is split
by condition, or the register keeps its multiplexer behind a wider gate. Valid
bits, credits, state machines, synchronizers, reset-state registers, the
AHB-Lite handshake control and the counter read valid stay on the
free-running clocks. A register that resets synchronously has its gate opened
by the reset. Every gate drives at least eight flops.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gated
     - groups and their enables
   * - bank queues
     - 4,576
     - 4,344
     - per slot: row, source and clear on the slots that a port with an
       update or the read would take (the fill itself waits for the merge
       search, so these keep their multiplexers); packet and byte deltas on
       the slot's pending add. Age matrix on any update or read, read row and
       clear on the read's take, pending adds on an update, the pending
       target and reset, issued slots on the macro's issue
   * - bank pipelines
     - 1,200
     - 1,184
     - write address and flags on the incoming issue valid, data on the
       incoming or own valid
   * - counter read-back words
     - 520
     - 512
     - on the read's valid, the cycle after it and reset, so that the word
       that the AHB-Lite core ORs returns to zero; the read valid stays free
   * - walker
     - 1,493
     - 1,388
     - walk slot chunk on allocation or landing, remaining count on
       allocation or chunk read, order on allocation; issue entries on their
       landing, lane fields, shared length and issue order on a valid head;
       order entries on their push or update; completion word on its issue;
       chunk read data on its read
   * - lanes
     - 384
     - 338
     - middle stage on any lane valid, bank stage on any match of that bank
   * - completion FIFO
     - 597
     - 576
     - each entry on its write, the middle word on an incoming completion,
       the output word when it is loaded with a valid completion
   * - AHB-Lite core
     - 293
     - 253
     - request words on the start, staging words on their dispatch,
       snapshot on a counter result, response on completion
   * - group table, descriptor input, membership
     - 333
     - 313
     - staging, skid and output words on their loads
   * - AHB-Lite fabric (``hclk``)
     - 113
     - 99
     - address phase on its take, request words on the raise, read data on
       the acknowledge

The counts are those of the final netlist of run r09, where 8,908 of the
9,398 ``clk`` flops (94.8%) sit behind 355 register gates driving 9 to 96
flops each, median 22. The RTL has 349 of them; the layout adds six copies
for wide groups (below).

The ICG latches its enable while the clock is low, and the timer checks that
enable against the gate's own clock pin. That pin sees the edge about 40 to
60 ps before the registers behind the gate, by the gate's own delay and its
leaf buffer. Enables therefore come from registers or short cones. Where the
exact load condition comes out of a long cone, as the queue's fill does out
of the merge search, the gate takes a coarser condition that arrives early
and the registers keep their multiplexers.

In ``shift`` mode ``scan_en`` holds every gate's test enable at 1, so every
gate is open and the 12 chains shift as in release 1.0. The flow leaves
``scan_en`` free, so that shift paths through the gates are timed and
repaired with the functional ones. The timer of the layout tool passes the
clock through a gate whose test enable is held at 1, so the ``shift`` timing
reports time the gated registers as written. OpenSTA alone passes no edge
there, and the own clock-slew check, which runs in it, therefore reads the
slew at every tree pin and checks that every gate's pins are on the tree,
rather than following arrivals.

Each gate is placed at the centre of its registers before the clock tree is
built. Above 20 flops, or where its flops spread over more than 24 um, a gate
drives them through one level of leaf buffers, each with at most 20 flops
within 24 um. A group spread over more than 60 um (the snapshot words, whose
flops follow the eight banks' read-back wires) gets a copy of its gate for
each part, on the same clock, enable and test enable, so that no gate output
runs the length of the die. Gates and leaf buffers are sized until their
outputs meet a 32 ps slew aim at the slow corner. The tree is then built from
the clock ports to the gates and the free-running flops, counting the delay
behind each gate, so that gated and free leaves are balanced.

Power estimate
~~~~~~~~~~~~~~

A flop draws 1.57 uW at 1 GHz on the workload, nearly all of it clocking. A
gated group saves about its flops times the share of cycles its gate is shut
times 1.25 uW, taking 80% of a flop's power as clocking. Each bank takes about
0.6 updates per cycle over twelve slots, so a queue slot loads in about one
cycle in twenty.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - shut (estimate)
     - saving (mW)
   * - bank queues
     - 4,576
     - 90%
     - 5.1
   * - walker
     - 1,493
     - 50%
     - 0.9
   * - bank pipelines
     - 1,200
     - 70%
     - 1.1
   * - completion FIFO
     - 597
     - 80%
     - 0.6
   * - counter read-back words
     - 512
     - 99%
     - 0.6
   * - AHB-Lite, lanes and the rest
     - 1,123
     - 60%
     - 0.8

That gives about 9 mW in the registers. The leaf nets behind shut gates save
perhaps 2 mW more of the tree's 6.6 mW, and about 320 gates cost about 1 mW
with their clock pins and internal power. Leakage does not fall. We expect
about 10 mW less, or 46 mW on the workload, so the target is 48.0 mW with
2 mW of margin. With the clocks running and no traffic, nearly every register
gate stays shut, and the project measures that idle power too.

Run r09 measured more than this: the registers fell from 14.9 to 1.2 mW and
the tree with its gates from 6.5 to 3.8 mW, so the block draws 39.85 mW on
the workload and 37.0 mW idle (52.1 mW in release 1.0). A flop whose clock
stops draws almost nothing, and most gates are shut in more cycles than the
estimate assumed. The run record compares each group.

Lane credits (release 1.3)
--------------------------

Release 1.2's queue proof showed that a bank queue never holds more than 8 of
its 12 entries, because the walker's 11 credits per bank are partly on their
way back at any time. The credit loop, not the queue, then limits a burst to
one bank: with every copy of a burst on one bank, the lanes take 1.496
updates per cycle where the bank's two macros could take 2. Release 1.3
gives the walker as many credits as the 12 entries can take, as a functional
ECO on release 1.2's routed layout. Nothing else of the design changes.

The change
~~~~~~~~~~

``mra_pkg::LANE_CREDITS`` is 16, and each bank's credit counter in the walker
resets to it. A count of 16 needs a fifth bit. It is a register of its own
(``credit_high``), so the four bits of release 1.2 keep their register names
and their flops. The one- and two-credit tests take the fifth bit in, and the
sum is five bits wide. The credit return rules stay as they are (design
review R6): a credit comes back only for a lane entry that issues and a lane
update that merges, never for a read entry. With more than 11 credits no
entry is held back for a counter read any more, so the queue proof below, not
a reservation, keeps a read from being dropped.

Demand and the proof
~~~~~~~~~~~~~~~~~~~~

The queue's valid vector has 12 bits, so a bound of 12 on its occupancy can
never fail. An overflow shows instead as an update or a read that finds no
free slot. A dropped update loses a count without a trace, because its
completion has already left, and a dropped read leaves the AHB-Lite core
waiting until ``rst_n``. We therefore bound the queue's demand: the entries
held plus the entries that the lanes and the counter read allocate in the
same cycle. A slot that issues in a cycle is not free in that cycle, so
demand at most ``QUEUE_DEPTH`` is exactly the condition that nothing is
dropped.

The own check ``check-queue-proof`` proves the bound on the RTL of the
walker's issue stage, the lanes and one bank's queue, with every other input
free, and runs once for each of the eight banks. Credit conservation (the
walker's count, the copies on the lanes, the lane entries and the credits on
their way back add up to the credit count) and the demand bound hold only
together, since with more than 11 credits neither holds without the other.
Two induction steps prove them, each its own part while assuming all of
them in the cycle before. That is sound, because in the first cycle that
broke a fact all of them held in the cycle before, so the step proving that
fact would fail. The counter read arrives as the
AHB-Lite core makes it: a step of its own proves on the core and a whole
bank that after the queue issues a read, the core raises no counter request
for five cycles. The fastest spacing, a new request six cycles after the
issue, comes when a fabric reset has orphaned the request that the read
belongs to. Without an orphan the acknowledge and the request's fall come
first.

The step with the core also shows why mutant 27 survives. The queue's flag
for a queued read (``read_queued_q``) only gates the take of a new request,
and the core asks a bank only in the take cycle and the accept cycle, in
which the flag is the same whether it is held until the read issues or
dropped one cycle after the take, as the mutant does. The next request waits
until the read has issued. The step proves on each bank that a copy of the
flag built by the mutant's rule equals the design's whenever the bank is
asked, so the mutant takes the same reads in every cycle and no port can
tell it from the design. The case ``queue_proof_flag_free`` lets a request
reach the bank beside the core's, and the step fails on it.

.. list-table::
   :header-rows: 1

   * - credits
     - peak demand, proved
     - one lower
   * - 11 (release 1.2)
     - 8, reached at clock edge 9
     - 7 breached at edge 9
   * - 15 (a 4-bit counter, not built)
     - 11, reached at clock edge 12
     - 10 breached at edge 12
   * - 16 (release 1.3)
     - 12, reached at clock edge 13
     - 11 breached at edge 13
   * - 17
     - more than 12
     - 12 breached at edge 14

16 is therefore the largest credit count whose demand stays within the 12
entries, and at 15 one entry of each queue would still never serve. At 17,
after edge 14 a queue holds 11 entries when two new-row updates arrive with
one slot free, and both ports pick it, so one update is lost. The lane
entries held are exact too: at most 7 with 11 credits and 11 with 16, and 6
and 10 are breached. The proof takes bank 0 for every bank, since the
walker, the lanes and the core treat all banks alike, and it leaves the
queue's merge assertions (one merge target per row) to simulation. With free counter reads, as release 1.2's proof had them, 16 credits
would reach 13, so the read spacing is part of the argument. Slot indices
are no evidence here: port 1 fills from the top, so every slot already held
an entry at 11 credits.

The cycle model ``model/credit_loop.py`` predicted the same peaks (8 at 11
credits, 12 at 16 and 13 at 17 with the core's spacing), and the figures
below. It models the walker's issue, the three lane stages, the credit
return and all eight bank queues, and was checked against release 1.2's
measured workload.

.. list-table::
   :header-rows: 1

   * - credits
     - workload, model (20 seeds)
     - hot-bank burst, model
     - peak demand, model
   * - 11
     - 4.885 (4.703 to 5.029)
     - 1.496
     - 8
   * - 12
     - 4.894
     - 1.712
     - 9
   * - 13
     - 4.896
     - 1.800
     - 9
   * - 14, 15, 16
     - 4.896
     - 2.000
     - 10, 11, 12
   * - 17
     - 4.896
     - 2.000
     - 13

The workload is limited by the walker's rule of at most two copies per bank
per cycle, not by credits, so 16 credits gain it almost nothing; its goal
stays at release 1.2's measured 4.925 to show that nothing got worse. A
burst to one bank is credit-limited up to 13 credits, and from 14 on the
same two-copies rule binds at 2.0 updates per cycle.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

This held for releases 1.3 and 1.4. In release 1.5 the change is in the
sources and the block is laid out anew. Release 1.2's RTL, scripts and
bench stay as they are, and ``make`` still
rebuilds its routed database exactly. The RTL change and the bench change
are patches in ``eco/lane_credits/``, which ``make lane-sources`` applies to a
copy of the sources in the build folder, and the copy is synthesized on its
own. The script ``flow/lane_credits.tcl`` then edits release 1.2's routed
database. In each bank it adds the fifth bit's flop beside the counter, on
the leaf clock net of the counter's top bit and ahead of it in its scan
chain, and its next state, which toggles when the five-bit sum wraps. The
four low bits keep their own next-state logic, which already gives the low
four bits of the sum. Each AND of the two-credit test gets the fifth bit on
its output, and the low bits that used to reset to 1 get a reset clear. The
new cells go into free sites beside the logic they join, no cell of release
1.2 moves, and only the touched nets are routed again. The ECO stage proves
its netlist equal to the patched RTL before the final stages take it. The
ECO's own sign-off configuration keeps release 1.2's ports, pins, pin order,
outline, placement and clock tree in its frozen table, with the new flops and
the renamed ones listed.

Test work of release 1.4
------------------------

Release 1.4 changes no RTL, no constraint, no flow script and neither routed
layout. It closes the test items that releases 1.0 to 1.3 left open, and it
makes ``make signoff`` end cleanly, since a team taking the block over runs it
first. On release 1.3 it ended with status 1, because release 1.2's bench
expected LEAVE_AT_ZERO clear after its clear while a leave at zero accepted a
few cycles earlier set it again (design review L1).

STATUS against joins and leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification gives two ranges: from a join or leave being
accepted to its status bit, and from a STATUS write taking effect in the core
to its OKAY. The bench opens a window for each clear that ends at the OKAY
and starts both maxima before it. A join or leave at its limit accepted in
the window may leave its bit set or clear, one that sets the bit on the
clear's own edge counts as inside, since set wins, and one accepted after the
OKAY must set it. With nothing in the window the bit must read 0. Outside the
window the check is as strict as before.

Order of an update against a queued read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the ports, the read-and-clears of one counter are checked together: they
must hold every update of every completion seen before the last read's
address phase, and none of a descriptor accepted too late to be queued ahead
of that read. The specification gives the longest time from the address
phase to the read's queue entry, and the bench's cut-off is that time less
the 8 cycles a descriptor needs at least to reach a queue. Inside the bank, a
check in the bench's debug build sees that an update merges only into the
youngest entry of its row. A scenario holds a read behind older entries of
its macro while updates to its counter arrive.

Mutants and reach
~~~~~~~~~~~~~~~~~

Each mutant that survived release 1.3 gets a test that kills it or a proof
that no test at the ports can. Mutant 29 gets a scenario with a slot-7 entry
of bank 0 holding several packets. Mutant 27 changes no port value, and the
queue proof's step with the AHB-Lite core proves why. The three gate enables
stuck at 1 (102, 107, 108) change only which registers are clocked, which
the signed-off bench can't see, so an own check in the bench's debug build
compares the gates with their enables. The slot-age scenario checks in the
debug build that it reached its arrangement, and the ECO's bench again holds
an address phase through a fabric reset.

The queue proof
~~~~~~~~~~~~~~~

The queue proof covers every bank, and each of its steps must finish within
200 s as ``make signoff`` runs it (eight threads, every bank, the worst of
three runs), against its limit of 600 s, with no more solver processes in
flight than the machine has cores.

Spare cells and decoupling fill (release 1.5)
---------------------------------------------

Release 1.3's layout has no spare cells and no decap, and neither can be
added without moving cells. Release 1.5 therefore lays the block out anew,
with release 1.3's lane credits in the sources, and signs it off at every
target. A fix after tape-out can then be made in the metal layers alone,
with the spares, and the gaps between cells hold charge beside the logic
that switches.

The lane credits patch goes into ``rtl/`` and the ECO's bench patch into
``tb/``, so the ECO's configuration, patches and make targets leave main.
Releases 1.3 and 1.4 are still built from their own commits. The own checks
that assumed 11 credits now assume 16: a queue demand of at most 12 entries
with at most 11 lane entries held, every clock gate of queue slot 7 seen
open, a read brought to a demand of 12, and a port-0 merge beside a full
slot 7. The ECO's goals move into the block's configuration.

Spare groups
~~~~~~~~~~~~

The spares stand in groups of the primary threshold (RVT) at small drive:

.. list-table::
   :header-rows: 1

   * - kind
     - cells in a group
   * - inverters
     - INVx1, INVx2
   * - NAND2, NOR2, AND2, OR2
     - one of each
   * - XOR2, XNOR2
     - one of each
   * - AOI22, OAI22 (also used as muxes)
     - one of each
   * - buffer
     - BUFx2
   * - hold delay
     - two HB1xp67, five beside a macro's pin face
   * - tie-high, tie-low
     - one of each
   * - scan flops
     - two SDFHx1, the chains' own kind

That is 17 cells in a group, and 20 beside a pin face. A fix that re-sources
a counter macro's input needs about five delay cells there, since a macro
input needs 50 ps of hold at every corner and the FF hold margin is a few
picoseconds. The tie-high cell lets an OAI22 serve as an OAI21 without an
inverter.

The groups stand on a grid. In the bank slices there are three columns, one
6.5 um from each counter macro's pin face, which leaves the pin channel free
for hold buffers, and one on the middle line, staggered against the side
columns. Their pitch is about 27 um up the block. The walker region has a
column in each channel between its macros, and each strip has a group at
both ends and in the middle. On top of the grid, the walker's issue stage
and the AHB-Lite core get two groups each, and each bank queue and the
AHB-Lite fabric one, at the centre of their cells after global placement. A
group that lands in a macro or its pin channel moves out sideways. About 60
groups make about 1,100 cells, 1.5 to 2% of the block's. Every row segment
then has a group within 20 um, and every row site a spare of each kind
within 28 um, both measured between cell origins: a site midway between
four groups of the grid is 26 um from their centres, and a kind stands up
to 2 um from its group's centre.

The groups are placed after the first global placement and locked there,
so that legalization, repair and the clock tree move none of them. The gates
and the tie nets are dont_touch. Each group's gate inputs and flop data
inputs hang on its tie-low cell, and the gate outputs stay open. A spare
flop must be a timed and tested register from the start, because a
metal-only fix can neither grow the clock tree nor add a chain. Its clock
pin goes on the clock of most of the flops around it (``hclk`` for the
fabric's group) before the tree is built, so the tree balances it, and the
chains are stitched after the spares are placed, so they take the spare
flops like any flop. No chain ends on a spare flop, since its dont_touch
would keep the scan output's buffer off it. The spare flops count in the
gated share, the scan checks and the chains' lengths. Names are
``spare_g<group>_<kind><index>``, and a group's tie net is
``spare_g<group>_low``.

Decoupling fill
~~~~~~~~~~~~~~~

Every fill step takes the kit's decaps first, from the widest (DECAPx10, 22
sites) down to DECAPx1 (four sites), each of its neighbours' threshold, and
the single-site filler closes what is left. A run of fill between two cells
therefore holds at most three sites of single-site filler and no other
filler, and a decap whose neighbours share a threshold takes it. The ECO
stage removes fill before its repair and fills again from the same list. The
decaps have no Liberty view, so power and static drop leave them out, and no
dynamic drop is analysed. A metal-only change after this release runs no
fill removal, detailed placement or refill.

Macro clock gates
~~~~~~~~~~~~~~~~~

The layout from the new sources first missed the 40 ps clock limit by
0.3 ps at a membership macro's clock gate, which the placer had put 6 um
round the macro's corner from the clock pin. Each of the 40 macro gates is
now placed at its macro's clock pin before the tree is built.

Release 1.6: user accesses refused where they would change state, as a metal-only ECO
--------------------------------------------------------------------------------------

Up to release 1.5 the AHB-Lite slave ignores ``ahb_hprot``, so a master at
any privilege can rewrite the tables, clear STATUS bits, clear counters and
replace a snapshot that privileged software has not yet taken. Release 1.6
refuses a user access wherever it would change state. The change is made in
the metal layers of release 1.5's routed database, with its spare cells, and
nothing else of the design changes.

The change
~~~~~~~~~~

An access with ``ahb_hprot[1]`` low is a user access. Every user write ends
in the two-cycle ERROR response and changes nothing, and so does every user
counter low-word read (COUNTER_LOW and CLEAR_LOW). A low-word read replaces
the snapshot, SNAPSHOT_INDEX and SNAPSHOT_HELD even when it does not clear
the counter, so a user COUNTER_LOW could overwrite a held result for good
(design review U1). A user may still read the tables, STATUS, the snapshot
registers and the counter high words. In the fabric side's decode,
``legal`` gains one term::

    ahb_hprot[1] | ~(ahb_hwrite | (ahb_haddr[17] & ~ahb_haddr[16] & ~ahb_haddr[2]))

Among the legal addresses, only counter space has ``haddr[17]`` set and
``haddr[16]`` clear, so the term needs no full decode of the counter
ranges. There is no new register and no change to the clocks or scan.
``ahb_hprot[1]`` leaves the list of unread inputs, and bits 0, 2 and 3 stay
ignored. A master without protection information drives 0011, as the
AHB-Lite protocol advises, and sees no change. A chip that ties the port
low sees every write refused, which is the one new condition at the chip
level (integration notes, AHB-Lite connection). The reference model's
``ahb_read`` and ``ahb_write`` take a privilege that defaults to
privileged, so the shared case files stay as they are.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

``rtl/`` stays at release 1.5. The RTL and bench changes are patches in
``eco/user_access/``, which ``make user-access-sources`` applies to a copy
of the sources in the build folder, and the copy is synthesized on its own.
The ECO starts from release 1.5's final DEF, which ``make user-access-base``
rebuilds with release 1.5's own flow, and ``make user-access-eco`` runs the
mapping, the routing, the splice and the equivalence check below.

The script ``flow/user_access.tcl`` writes the change at existing nets
found by their function, because copying the resynthesized cone would add
cells. ``legal`` has no name in the netlist. It is found as the net on
``phase_legal``'s data pin, and each copy of it in the next-state logic of
the fabric state is found and changed as well. Written with the region that
``legal`` already implies, the term takes about five cells (design review
U5). The script counts the free spares of each kind in each group before
it takes any, and the gates come from the group nearest the driver of
``legal`` that has them all free. That is g26, 7 um from the decode, where
g59 over the fabric side lies 7.4 um away. The ``ahb_hprot[1]`` pin is
frozen at y = 144 um on the west edge, about 115 um south of the decode, so
the port takes the spare buffer of the west group nearest its pin as its
input buffer. Repeaters split the wire from there wherever a stage would be
longer than 55 um, because a spare buffer drove 81 um of wire with 78 ps
at the far pin against the 75 ps slew limit. dont_touch
is cleared on the spares used and on their tie net. No cell is added,
removed, moved or resized, and the ECO runs no fill removal, detailed
placement, refill or repair that inserts cells.

Only the changed nets are routed. The mapping writes the patched DEF with
those nets unrouted, and their list. The router then works in a scratch
session read from that DEF, in which every other net is held as special
wiring, so it can move neither an untouched neighbour nor a clock trunk.
The changed nets' wiring is spliced into the patched DEF, and that DEF is
the ECO's layout (design review U4).

The ECO's netlist must prove equal to the netlist synthesized from the
patched RTL before the final stages take it. The copy given to the check
drops only unused spares, those with every input on their group's tie-low
net and no load on their outputs, and the step fails where a spare that
drives a load would be dropped (design review U2). The final stages,
reports, views and checks are those of release 1.5, run on the ECO's flow
folder by the other ``make user-access-*`` targets.

Configuration
~~~~~~~~~~~~~

The ECO has its own sign-off configuration,
``signoff/iocaste_mra_user_access.toml``. Its frozen table starts from
release 1.5's final DEF and keeps the base layers, placement, clock tree,
ports, pins, pin order and outline, so every cell stays in its place, fill
included, and the change lies in the metal alone. Sign-off's count of
rerouted nets must equal the ECO script's list of changed nets. Worst
setup, hold and clock slew are compared with release 1.5's run r24, and any
figure worse than r24's is explained by its path and cause. The list of
unread inputs keeps ``ahb_hprot`` bits 0, 2 and 3.

Testbench
~~~~~~~~~

Release 1.5's bench draws ``ahb_hprot`` at random for every transfer, so on
the new RTL about half of its own writes and read-and-clears would be
refused and a correct design would fail (design review U3). In the patched
bench (``eco/user_access/tb.patch``) each request carries a privilege. The
bench's own requests are privileged, with bit 1 set and the other bits
random. User accesses come only in new directed cases and in a user branch
of the random operations and of the error accesses, and the reference model
predicts each response. The STATUS-clear sweep and the snapshot recovery
keep privileged writes. The design's checks allow twelve bench runs, all
taken, so the directed cases join existing runs: the refused kinds and the
allowed user reads run in ``tables``, the user low-word reads while
SNAPSHOT_HELD is set and the refused phases held over a fabric reset in
``reset_fabric``, and the user writes across a core reset in
``reset_core``. Sign-off's draw of mutants holds none in the new term, so
five broken forms of it stand in, each of which the ``tables`` run must
catch (``make user-access-term-cases``, in continuous integration).

The patched bench must pass on the patched RTL in every run and fail on
release 1.5's RTL (``make user-access-before``), which shows that it sees
the change. With the equivalence of the ECO's netlist to the patched RTL
and the frozen table, this shows that the block handed over is release
1.5's layout carrying the patched logic.

Release 1.7: the bench at other core clocks, and a timing trial of a faster grade
----------------------------------------------------------------------------------

Release 1.6 closes ``clk`` at 1.0 GHz with about 9 ps of setup slack, and
the counter read-modify-write, the bank queues' merge, the membership
input, the completion handshake and the clock-gate enables all lie within
80 ps of the period. The next grade runs ``clk`` about 10% faster, at
909 ps in the constraints, with the same derates, uncertainties and
absolute port budgets, and it will change the pipeline. Its testbench is
to be held fixed while the RTL changes, so the bench must first run at the
grade's clock and follow a pipeline change without edits. Release 1.7 is
that test work and a trial that measures the grade's shortfall. The RTL's
function, the netlist and both layouts stay as released, and ``make``
rebuilds both final DEFs exactly.

Port timing by formula
~~~~~~~~~~~~~~~~~~~~~~

The interface specification gave its port timing as counts that hold at
1.0 and 2.5 ns only, such as 8 to 10 ``clk`` edges from a STATUS clear to
the edge after its OKAY, which is 10 to 13 edges at 0.80 ns. Now every
figure at the ports that depends on the clocks or on a pipeline's depth is
stated once, in the specification's Port timing section, as a formula in
the two periods and in named depths. The depths are constants of the RTL
package. Each module that builds a depth's registers stops its elaboration
when the package differs from what it builds, and the bench imports the
package, as it already imported the queue depth. A pipeline change then
moves the bench's bounds only through the package. The descriptor-to-last-
write latency of 12 cycles stays a fixed requirement.

The bench at other clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench makes ``clk`` from two half-periods of whole picoseconds, so
0.909 ns runs at 0.910 ns. It states the periods that it applies at the
start and derives every bound from them in one place, and it records each
acceptance as the simulation time of its edge rather than rebuilding it
from a cycle count. Its start guard accepts a ``clk`` period from 0.80 to
1.25 ns with ``hclk`` at 2.5 ns only where every phase between the clocks
that a case waits for occurs, and where no edges of the two clocks fall on
one time step, and it fails the run with the reason otherwise. At 1.25 ns
``hclk`` is exactly twice ``clk``, so that period is refused. Every wait
for a phase ends in a bench failure after a bounded time, and a bound that
can't be stated at a period fails the run. The user access ECO's bench
patch gets the same changes.

The twelve runs pass at 0.80, 0.910, 1.0 and 1.24 ns on release 1.5's RTL
and on the patched RTL (``make check-bench-periods``). The committed bad
inputs of the clock-dependent bounds (the STATUS window, an update merged
ahead of a read, a late read entry and the reset lengths) fail at each of
those periods, and the guard has bad inputs at each end of the range and
at the 2:1 lock. Continuous integration runs a short set at 0.910 ns.
Each directed user-access case of release 1.6 also has a bad input that
fails on release 1.5's RTL with that case alone (design review P4).

Timing trial
~~~~~~~~~~~~

The core clock's period is a variable of the constraints, 1.0 ns unless a
trial sets it. ``make trial`` runs the release flow through placement and
the clock tree at 1.0 ns as the control and at 909 ps, each in a flow
folder of its own, and tabulates for each path group after both stages
the worst slack at the slow corner, the failing endpoints, the cells that
repair added or resized on the group's worst paths and their SLVT share.
The flow's slack differs from sign-off's after routing by about 10 ps, so
the trial reads the difference between the columns (design review C5).
Figures through a macro rest on typical-only views and are estimates. The
trial is a measurement, and nothing of the release is tuned on it.

Release 1.8: counter results across resets, the core's reset state and the stream readies
-----------------------------------------------------------------------------------------

Four faults at the ports of release 1.6 need RTL changes. A read-and-clear
could lose its value or be counted twice across a reset, an access could get
ERROR after the stated time when a core reset met a high acknowledge, and a
descriptor and a membership word could be taken at the edge where the core
enters reset. The block is laid out anew from RTL, so release 1.6's privilege
term, which was a metal-only ECO, becomes part of the sources. The floorplan,
pins, macro places, spare groups and flow are release 1.5's. The ECO's
scripts and patches stay in ``eco/user_access`` and run at the commit that
the README names, with the ``user-access-*`` targets that the sections on
releases 1.6 and 1.7 name. The checks of the privilege term against its bad
inputs now run on the main sources (``check-user-term-cases`` and
``check-user-case-inputs``), where the term's absence is a committed patch.

The outcome of a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~

The core cleared SNAPSHOT_HELD when the request fell after its acknowledge
and no fabric reset reached it within a window of 8 ``clk`` cycles. That
guess failed two ways. When the core's reset state crossed to the fabric one
``hclk`` edge before the acknowledge, the fabric ended a finished read with
ERROR while the core took the fall as delivery. When ``hresetn`` fell just
after an OKAY, its reset reached the core within the window and the result
stayed held, so software that restarts and recovers added it twice.

Only the fabric side knows how a data phase ended, so it now tells the core.
It keeps the request high for ``OUTCOME_DEPTH`` ``hclk`` edges after the
last edge of the data phase, until ``hresetn`` at that edge has passed its
synchronizer, and drops it with an outcome bit beside it. The bit is 1 when
the master took the data with OKAY and ``hresetn`` was high at the last
edge. An ERROR that a core reset causes, or a fabric reset, drops the request
with 0. The bit is written only as the request falls and held until the next
fall, so it crosses like the request fields: the core loads it on the
synchronized fall after its acknowledge and clears SNAPSHOT_HELD only on 1.
No reset and no order of the two crossings can change the result, and the
window goes.

The request now falls two ``hclk`` edges later, so an access right behind
another is raised at edge 6 of its address phase instead of 4 at 1.0 ns, and
a counter read right behind another transfer enters its queue by 21 ns
instead of 16. An idle transfer's times do not change.

The core's reset state
~~~~~~~~~~~~~~~~~~~~~~

The core held back its reset state while its acknowledge was high, so that a
finished read would end with OKAY. The fabric's echo could then end the
state while the core still waited, and the state came back for one ``clk``
cycle when the acknowledge fell, which refused accesses after the stated
leave time. With the outcome the wait is no longer needed: a read that the
fabric ends with ERROR keeps its result held. The state now runs from the
core reset until the echo after it, once for each reset (two resets less
than about a ``clk`` cycle apart share one, design review F8), and the leave
time has one formula.

The stream readies
~~~~~~~~~~~~~~~~~~

``desc_ready`` and ``memb_ready`` are registers that fall at the edge where
the synchronized core reset takes effect, so they were still high before it
and a word was taken at that edge and dropped. Each port is now gated with
the synchronized reset, so none is taken from edge ``SYNC_STAGES`` + 1 after
``rst_n`` falls. ``cmpl_valid`` falls at that edge, and a completion may
still leave there.

The workload's stimulus
~~~~~~~~~~~~~~~~~~~~~~~

The workload figure shows that nothing got worse, so it must not move with
anything but the design. Its group lists and descriptors came from the
bench's one random stream, and the slower set-up reads of this release
shifted that draw and moved the figure by 1% with the update path
unchanged. The workload now draws them from a stream of its own, seeded
as the run starts. Release 1.7's RTL and this release's give 4.904 on it,
which is the goal of no loss; release 1.2's 4.925 belonged to another draw.

Targets measured by the project
-------------------------------

The sign-off command has no figure for some targets, so the project's own
scripts check them on the final layout: SLVT cells at most 32%, clock slew at
every clock-tree pin at most 40 ps in every corner and mode, clock nets above
the leaf level only on M5 to M7 apart from pin access, at least 80% of the
``clk`` flops behind register gates of eight flops or more, a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and the frozen outline with its
starting utilization. They also measure the idle power of the final layout,
list the spare cells with their clocks, chains and reach, and count the
decaps by size and threshold.
Sign-off's configuration holds the workload's power to at most 48.0 mW, the
target of release 1.1.
