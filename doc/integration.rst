Iocaste-MRA integration notes
=============================

Iocaste-MRA is one flat hard block, ``iocaste_mra``, placed between the
replication stage to the north and the egress queue manager to the south.
These notes give the chip team what it needs to place, power, clock and time
the block, and the software its start-up and recovery steps. Formats and
registers are in *Iocaste-MRA interface specification*. Each figure names
the sign-off run that measured it, and the run records give the details.

Release 1.6 is the block handed over. It is release 1.5's layout with one
change made in the metal layers alone: the AHB-Lite slave refuses a user
access that would change state (interface specification, AHB-Lite
registers). Every cell, pin and clock-tree buffer stays where release 1.5
has it, so the chip takes the block in the same place, and the one new
condition at the chip level is the drive of ``ahb_hprot`` (AHB-Lite
connection, below). The figures below are release 1.5's (run r24) unless
they name run r27, the sign-off of release 1.6. The ECO kept every cell,
the clock tree's wires and the power grid, and its timing, power and drop
figures stand beside release 1.5's in the README.

Release 1.5 is a new layout of the block, with the 16 lane credits of
release 1.3 in the RTL, spare cells and decap fill (*Iocaste-MRA plan*,
Spare cells and decoupling fill). Its outline, pins, pin order, power grid
and macro places are those of releases 1.0 to 1.4, so the chip takes it in
the same place. Placement, the clock tree and routing are new, and the
figures below are those of its sign-off run r24. A counter read can wait
longer in a busy bank with 16 credits (interface specification, AHB-Lite
registers).

Outline
-------

The die is 81.486 by 407.430 um (33,200 um2) with its origin at the lower
left corner, and the core is inset by 0.324 um on the left and right and
1.620 um at the bottom and top. The outline was fixed at RTL freeze from the
synthesized area with scan and the 24 macros at 52% starting utilization and
a 5:1 aspect (*Iocaste-MRA plan*, Floorplan). The abstract blocks M1 to M9
over the whole block apart from its pins, so the chip routes around it.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layers
     - span along the edge (um)
   * - ``desc_*`` (66 pins)
     - north
     - M5, M7
     - 0.8 to 80.7
   * - ``cmpl_*`` (66 pins)
     - south
     - M5, M7
     - 14.0 to 29.8
   * - ``scan_*`` and ``scan_en`` (25 pins)
     - south
     - M5, M7
     - 0.8 to 80.7, beside the completion pins
   * - ``memb_*`` (34 pins)
     - east
     - M6
     - 1.0 to 406.3
   * - ``ahb_*`` (101 pins)
     - west
     - M6
     - 143.8 to 263.7
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - west
     - M6
     - 199.8, 207.4, 207.6, 207.5
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - four straps each, the block's full height

The pins are frozen at their places in release 1.0 (run r05), and release
1.1 keeps every pin's shape exactly. The LEF abstract gives every pin's
exact place.

Power
-----

Rails run on M1 and M2. Straps run on M5 and M6 at a 5.4 um pitch, on M7 at
10 um, and on M8 and M9 at 20 um (1.6 um wide). The macros' M4 supply pins
join the M5 straps. ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um
wide and 20 um apart, ``VDD`` at x = 7.1, 27.1, 47.1 and 67.1 um and ``VSS``
2.6 um west of each. The static drop was analysed with the grid fed along
the whole length of these straps. In run r24 it was 0.67% (4.7 mV) at
40.36 mW on the workload, of the 3% allowed per rail (release 1.0: 0.73% at
56.2 mW). The chip's grid adds its own drop down to the straps, so its share
of the budget is what remains, about 2.3%, and it should reach each strap at
several points along the block's height. With the clocks running and no
traffic the block draws 37.5 mW, 29.0 mW of it the stated macro power
(own measurement ``make idle-power``, r24). The decaps have no Liberty
view, so neither figure counts them, and no dynamic drop was analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - period
     - mean arrival at the registers, SS / TT / FF
     - skew (SS)
   * - ``clk``
     - west edge, y = 199.8 um, M6
     - 1.0 ns
     - 257 / 191 / 154 ps
     - 27 ps
   * - ``hclk``
     - west edge, y = 207.6 um, M6
     - 2.5 ns
     - 111 / 82 / 66 ps
     - 3 ps

The arrivals are sign-off's mean arrivals at the port registers in run r24,
and the skews are the layout flow's last report of that run. Release 1.1
put most registers behind clock gates, and each gate and its leaf buffers
add to the tree, so ``clk`` arrives about 15 ps later than in release 1.0
(243 ps at SS).

The two clocks are asynchronous. The chip's clock tree should balance
``clk`` at the block's pin against the arrivals above, since the port
budgets below are counted from the mean clock arrival at the block's
registers. Clock nets inside the block above the leaf level use M5 to M7 only,
apart from pin access. ``make clock-layers`` lists every clock net with its
layers and wire lengths.

Port budgets
------------

Each budget is the share of the clock period left to the chip outside the
block, counted from the mean clock arrival at the block's registers, at SS
with the aged derate.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``desc_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``cmpl_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``memb_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns
     - 1.1 ns
   * - ``scan_*``
     - ``clk``, chain 11 ``hclk``
     - 200 ps
     - 200 ps

The minimum delay is 0 on every port, and the block's inputs are timed
with a BUFx4 driver and 4 fF on every output. ``rst_n`` and ``hresetn`` are
asynchronous and enter two-flop synchronizers. Their wire to the first stage
is bounded to one ``clk`` period.

AHB-Lite connection
-------------------

The slave reads bit 1 of ``ahb_hprot`` and refuses a user write or a user
counter low-word read with ERROR. The chip must therefore drive
``ahb_hprot`` from its master. Where the master has no protection signal,
tie the port to 0011 (a privileged data access), as the AHB-Lite protocol
advises. Tied low, it makes every write end in ERROR, so software can't
even set up the tables. Bits 0, 2 and 3 are ignored. Every software step in
these notes (start-up, list changes, counter reads and their recovery)
needs privileged accesses, while a user master may still read the tables,
STATUS, the snapshot registers and the counter high words. Releases 1.5 and
earlier ignore ``ahb_hprot``, so a chip wired for release 1.6 suits them
too.

Resets and start-up
-------------------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``hclk`` cycles, and
``hresetn`` low for at least 3 ``hclk`` cycles, with both clocks running.
These are the interface specification's ``RESET_CLK_CYCLES`` and
``RESET_HCLK_CYCLES`` (Port timing), which hold at any clock period.
They may be released in any order and may each come alone later, in any
cycle. The memories come up with random contents, and no reset clears them,
so software initializes everything it relies on before traffic starts:

#. Write every group entry. Unused groups get 0, which marks them invalid.
#. Write the chunks that the valid groups use, words 0 to 3 of each chunk in
   that order.
#. Read every counter once through its read-and-clear alias (``CLEAR_LOW``).
   This zeroes it.
#. Write every membership word with 0.
#. Write 1 to STATUS bits 1 to 3 to clear them. SNAPSHOT_HELD has no reset,
   so it is undefined until this write.
#. Start descriptor and membership traffic.

A core reset drops descriptors, walks and queued updates that are in flight,
and may drop the membership updates accepted after ``rst_n`` falls. No
descriptor or membership word is taken from ``clk`` edge 3 after ``rst_n``
falls. A completion leaves once its updates are queued at their
banks, so updates of descriptors completed in the last ``QUEUE_DEPTH`` + 3
cycles before the reset may be lost too. Counters, tables and membership
counts are kept.

Changing a list under traffic
-----------------------------

A walk reads its group entry once and each chunk once, so a list may change
under traffic in only two ways.

- Edit copies inside a chunk and keep its next pointer. Each walk sees the
  whole old or the whole new chunk, since a chunk is written as one 128-bit
  word when its word 3 is written.
- Build a new list in unused chunks and switch the group entry to it with
  one write. Then poll STATUS until GROUP_PENDING reads 0 before reusing any
  chunk of the old list.

Removing a group works the same way: write its entry with the valid bit
clear, and wait for GROUP_PENDING before reusing its chunks.

Reading counters
----------------

Read the low word and then the high word of one counter. The low-word read
takes the snapshot (and clears the counter in the read-and-clear alias), and
the high-word read returns the rest of that snapshot. There is one snapshot,
so a second master must not interleave its counter reads with the first.
Every update of a descriptor whose completion was transferred is in a later
counter read, and a read-and-clear never loses an update or counts one
twice.

The packet count wraps at 2^28 and the byte count at 2^36. At 1.6 Tb/s of
1,500-byte packets a byte count wraps after about 0.3 s on a single hot
counter, so software should read and clear hot counters well within that.

A read-and-clear cut off by a reset is recovered from the snapshot. When a
counter read ends in ERROR, or software restarts after ``hresetn``, it reads
STATUS.

- SNAPSHOT_HELD set: the read took effect. SNAPSHOT_INDEX names the counter
  (bit 16 set for a read-and-clear), and SNAPSHOT_LOW and SNAPSHOT_HIGH hold
  its value at the read. Add that value to the totals, then write 1 to
  SNAPSHOT_HELD.
- SNAPSHOT_HELD clear: the read had no effect. Repeat it.

A held result must be taken before the next counter read, which overwrites
the snapshot. A read that ends with OKAY leaves SNAPSHOT_HELD clear.

Scan
----

Every flop is a scan flop in one of twelve chains, the 120 spare flops
included. Chains 0 to 10 hold the ``clk`` flops (864 or 865 each, run r35)
and chain 11 the 123 ``hclk`` flops. Chain ``n`` runs from ``scan_in[n]``
to ``scan_out[n]``. ASAP7's scan flop has only an inverted output, so a
chain of odd length inverts. In r35 chains 1 to 11 do, and the scan shift
check lists them for each layout. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.
``scan_en`` drives the test enable of every clock gate, the 40 macro gates
and, since release 1.1, the register gates (352 in run r35), so in ``shift`` every gate
is open and every flop shifts on each edge. ``scan_en`` is 0 in ``func``
mode, where each gate follows its own enable. After a scan test, both
resets must be applied before functional use, as after power-up: the gated
registers keep whatever was shifted in until their next load.

Metal-only fixes
----------------

Since release 1.5 the block carries 60 groups of spare cells (1,113
cells) for a fix made in the metal layers alone. The groups stand on a
grid over the standard-cell area: three columns up the bank slices, one 6.5 um from each
counter macro's pin face and one on the middle line, a column in each
channel of the walker region, three groups in each strip, and extra groups
over the walker's issue stage, each bank queue and the AHB-Lite core and
fabric. Every row segment has a group within 13.8 um, and every row site
a spare of each kind within 27.2 um (run r35). ``make spares`` writes the
listing ``build/reports/spares.txt`` with each group's centre, clock and
kinds, each spare flop's clock net and place in its chain, and the largest
distance of each kind.

.. list-table::
   :header-rows: 1

   * - kind
     - cell (RVT)
     - in a group
   * - ``inv``
     - INVx1, INVx2
     - 2
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 1 each
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - 1 each
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
   * - ``buf``
     - BUFx2
     - 1
   * - ``dly``
     - HB1xp67
     - 2, or 5 in the 31 groups beside a macro's pin face
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
   * - ``flop``
     - SDFHx1
     - 2

A spare is named ``spare_g<group>_<kind><index>``, for example
``spare_g07_nand20`` or ``spare_g33_dly4``. Every gate input and every
spare flop's D input is on the group's tie net ``spare_g<group>_low``,
driven by pin L of ``spare_g<group>_tielo0``, and the gate outputs and the
tie-high output (pin H of ``spare_g<group>_tiehi0``) are open. To use a
gate, cut the wire from the tie net to each input that the fix needs and
route the new signals to them, then route its output to its loads. Inputs
that the fix leaves unused stay on the tie net, or move to the tie-high
output where the function needs a 1 (an AOI22 used as an AOI21, or an AND2
used as a buffer). The spares are locked and dont_touch in the database.

A spare flop is already a timed and tested register. Its clock pin is on a
leaf net of the tree (``clk``, or ``hclk`` for the two flops of group g59
over the AHB-Lite fabric), the tree balanced it with the other registers,
and it sits in a scan chain with SE on ``scan_en``. A fix rewires only its
D input and takes its QN output, which also feeds the next flop of its
chain, so a chain that passes through a used spare flop still shifts. The
scan flop has no reset and only an inverted output, so the fix's logic
must bring its reset value in through D.

A metal-only change must keep every cell, decap and filler where it is:
run no fill removal, no detailed placement and no refill, and route only
the nets that the fix touches. The gaps hold the kit's decaps (45,546 cells
in run r35) and single-site fillers.

Release 1.6 was the first such change, on release 1.5's layout (run
records r26 and r27). Release 1.8 lays the block out anew with that change
in the RTL, so every spare of its layout is free.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout, after the layout
(``make final``). The files are in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - rests on
   * - GDS
     - ``iocaste_mra.gds``
     - the routed layout merged with the kit's cell layouts; the macros are
       the kit's abstract views
   * - LEF abstract
     - ``iocaste_mra.lef``
     - the routed layout, with M1 to M7 blocked
   * - Liberty, SS, TT and FF
     - ``iocaste_mra_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the routed netlist with its extracted parasitics, one session per
       corner; arcs through the macros are estimates, because the macros
       have typical views only
   * - netlist
     - ``iocaste_mra.v``
     - the routed layout, with scan
   * - SPEF
     - ``iocaste_mra.spef``
     - the router's extraction of the final layout
   * - SDC, ``func`` and ``shift``
     - ``iocaste_mra_func.sdc``, ``iocaste_mra_shift.sdc``
     - the project's constraints for each mode
   * - aged timing reports
     - ``build/reports/timing``
     - ``make timing-reports``, also run by ``make signoff``
   * - clock-net layer listing
     - ``build/reports/clock_layers.txt``
     - ``make clock-layers``

The Liberty views leave out the bounded paths between ``clk`` and ``hclk``
(the handshake and reset crossings). They stay inside the block and are
timed by the block's own sign-off.

What the checks did not cover
-----------------------------

- The macros have typical timing views only. Timing through them carries a
  10% derate on top of the block's derates and is an estimate, and so are
  the Liberty views' arcs through them.
- The block was signed off alone. Hold inside the block can read a few ps
  worse in the chip's flat timing, and the chip should check it there.
- Sign-off's draw of mutants on release 1.5's RTL: the bench catches 29 of
  30 (bar 85%) and 17 of 20 in control logic (bar 70%). Mutant 27 is proved
  invisible at the ports by the queue proof, and the three control
  survivors are clock gate enables stuck at 1, which the own clock gate
  check fails (run record r20).
- The bank queues' demand is proved on the RTL of the walker's issue stage,
  the lanes, one bank and the AHB-Lite core, with every other input free:
  at most 12 entries with 16 credits, own check ``check-queue-proof`` on
  each of the eight banks. The own check ``check-queue-bound`` asserts the
  bound on every bench run, on the RTL only. The proof leaves the queue's
  merge assertions to simulation.
- The decaps have no Liberty view, so power and static drop leave them
  out, and no dynamic drop was analysed.
- Sign-off's DRC runs the kit's deck on a sample of the die's windows, and
  ASAP7 has no LVS deck, so LVS traces the metal and vias to the cells' pins
  without extracting devices.
- The order of an update against a queued counter read is checked at the
  ports only through totals.
