Release 1.6: the user access ECO on release 1.5's layout
========================================================

Run r26 is the series of ECO trials that shaped ``flow/user_access.tcl``,
each the script's three sessions and the splice run by hand on release
1.5's final DEF (MD5 ``45e0ea30...``, rebuilt by ``make`` from the
sources), and judged on the save session's timing (slow corner for setup,
fast for hold, ``func`` mode) and on the slew at every pin of a changed net.
The last trial is what ``make user-access-eco`` runs.

.. list-table::
   :header-rows: 1

   * - trial
     - mapping
     - nets changed
     - setup WNS (ps)
     - hold WNS (ps)
     - slew misses
     - worst slew on a changed net
   * - release 1.5
     - none
     - 0
     - +5.5
     - +5.7
     - 0
     -
   * - t1
     - gates in g26, input buffer in g11, one repeater (g20)
     - 17
     - +5.5
     - +6.2
     - 2
     - 78.0 ps at ``spare_g20_buf0/A``, after 81 um
   * - t2
     - repeaters where a stage passes 55 um (g17, g23)
     - 19
     - +5.5
     - +6.2
     - 0
     - 54.4 ps at ``spare_g26_aoi220/B1``; 53.6 ps on the port's wire

Each trial took about 15 seconds: 1 for the mapping, 5 for the routing
session, 5 for the splice and 5 for the saved database with its
extraction.

Mapping
-------

The script finds ``legal`` as ``_45204_``, the net on ``phase_legal``'s
data pin, driven by an inverter from ``_44983_``. Following buffers and
inverters from there gives two readers: ``phase_legal``'s D, of ``legal``,
and ``_78627_/B``, an AND with the take whose output reaches the D pin of
``state[0]`` seven cells on, of its complement. The two states that
``legal`` chooses between, ISSUE (0010) and ERROR_FIRST (0011), differ
only in that bit. So the term feeds an AND2 for the first reader and a
NAND2 for the second, and the nearest group to the decode with a free
NOR2, AOI22, OR2, AND2 and NAND2 is g26, 7.2 um from the inverter (g59, over
the fabric side, is 7.4 um away). The mapping, from the script's list::

    spare_g11_buf0   BUFx2   A=ahb_hprot[1], Y=eco_hprot1
    spare_g17_buf0   BUFx2   A=eco_hprot1, Y=eco_hprot1_1
    spare_g23_buf0   BUFx2   A=eco_hprot1_1, Y=eco_hprot1_2
    spare_g26_nor20  NOR2x1  A=net96642 (haddr[16]), B=net96647 (haddr[2]), Y=eco_low_word_bits
    spare_g26_aoi220 AOI22x1 A1=net96643 (haddr[17]), A2=eco_low_word_bits, B1=B2=net96693 (hwrite), Y=eco_user_allowed
    spare_g26_or20   OR2x2   A=eco_hprot1_2, B=eco_user_allowed, Y=eco_permitted
    spare_g26_and20  AND2x2  A=_45204_, B=eco_permitted, Y=eco_legal to phase_legal D
    spare_g26_nand20 NAND2x1 A=_45204_, B=eco_permitted, Y=eco_illegal to _78627_ B

Each group used held one free spare of each two-input kind and a buffer
before the ECO, as the script counts them first. The address and write
nets are the ones that the input buffers drive, found from the ports.

t1 put one repeater in g20, nearest the middle of the 134.7 um from g11 to
g26. The 81 um stage from g11 to g20 reached its far pin with 78.0 ps
(75.2 ps at the driver) against the 75 ps limit, and the 54 um stage from
g20 to g26 with 69.4 ps. From t2 on the script walks from the input buffer
to the gates and takes, at each step, the group with a free buffer that
brings the wire nearest the gates within 55 um. That gave g17 and g23, with
three stages of 54, 54 and 27 um and at most 53.6 ps at their far pins. The
worst slew on a changed net is then 54.4 ps on ``net96693``, the write
strobe's buffered net, which gained the AOI22's two inputs (54.0 ps at its
driver).
The same 54 um gave 69.4 ps in t1 and 52.4 ps in t2, since the router
laid the stages on other layers, which the script's bound of 55 um allows
for.

Routing
-------

The routing session reads the patched DEF, turns the wire of each of the
57,447 other nets into special wiring (1,314,054 shapes), and then runs
global and detailed routing, which see only the 19 changed nets::

    user access ECO: 57447 nets held with 1314054 shapes, 19 to route
    global route: overflow 0
    user access ECO: detailed route left 0 violations

The 19 nets are the eight new ones (``eco_hprot1``, ``eco_hprot1_1``,
``eco_hprot1_2``, ``eco_low_word_bits``, ``eco_user_allowed``,
``eco_permitted``, ``eco_legal``, ``eco_illegal``), the port net
``ahb_hprot[1]``, the four address and write nets that gained loads
(``net96642``, ``net96643``, ``net96647``, ``net96693``), ``legal`` and its
complement (``_45204_``, ``_44983_``), and the tie-low nets of the four
groups used (``spare_g11_low``, ``spare_g17_low``, ``spare_g23_low``,
``spare_g26_low``), which lost the inputs that the ECO freed. The splice
replaced the 19 nets' entries of the patched DEF and kept every other
line. A ``diff`` of release 1.5's final DEF against the spliced DEF
changes only the NETS count and the entries of the 19 nets. The splice was
seen to fail on a list that names a net that was not changed (``_44984_ is
already routed in the patched DEF``) and on a routed DEF with a connection
missing (``eco_hprot1_2 has other connections in the routed DEF``).

Equivalence
-----------

The first ``make user-access-eco`` stopped at the equivalence check:
without pairing, the tree's cloned copies of four register gates of the
AHB-Lite core had no partner (``unmatched-registers``). With
``EQUIV_CLONED_GATES=allow``, as release 1.3's ECO check had it, the ECO's
netlist proved equal to the netlist synthesized from the patched RTL in
8 s. Release 1.5's final netlist against the same patched RTL is not
proved (exit 2), with the data of ``phase_legal`` and ``state[0]`` among the
points that differ.

Sign-off's checks of t2
-----------------------

With ``--only`` and an out folder of their own, on t2's final layout::

    PASS  frozen       7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  routing      6 of 6 items passed, 362 s

``frozen`` gave 0 cells added, removed, resized and moved, and 19 nets
rerouted, the script's 19. Setup at SS in ``func`` mode was +8.95 ps
against r24's +7.64 ps, on the same path (``memb_data[16]`` to
``u_membership.memb_ready``), and FF hold +6.075 ps on r24's path. The
setup path's cells and wires are unchanged. Sign-off's input budget for
the ``clk`` ports takes a reference register, and that changed from
``bank[3].u_bank.u_queue.bytes_q[175]`` to
``bank[6].u_bank.u_pipe_1.write_data_q[19]``, whose clock arrives 1.3 ps
earlier in sign-off's timing. The mean clock arrival moved by less than
0.01 ps, and the flow's own timing puts both registers' arrivals within
0.003 ps of release 1.5's.

The flow's hold WNS went from +5.7 to +6.2 ps. Its worst path in release
1.5 was ``ahb_haddr[17]`` to ``u_ahb.u_fabric.phase_addr[14]`` (5.67 ps),
through ``net96643``, which the ECO rerouted with the AOI22's input on it,
and that path now has 9.60 ps. The worst is now the clk scan path to
``u_walker.slot_valid[3]`` (6.19 ps), as in sign-off's FF hold, which is
unchanged.

Not run in r26: the bench, coverage and mutants of sign-off on t2 (they
ran on the bench patch's own out folder, and in r27), power, drop, DRC,
LVS and the goals (r27 runs them), and the own checks of the ECO with the
patched bench. A first pass of the ECO's own checks ran before the bench
patch existed and failed the three that run the bench (queue bound, gate
check, simulation cases) on writes that the old bench made at random
privilege. r27 runs them all with the patched bench.

A first ``make signoff THREADS=8`` from a clean checkout of ``cd75c0c``,
before the bench patch, ended with status 2. It rebuilt release 1.5's
final DEF exactly (MD5 ``45e0ea30...``) and gave::

    SIGNOFF PASS iocaste_mra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check of release 1.5 passing, and the same ECO layout as t2
(MD5 ``ff86550d...``). The ECO's configuration failed the bench, gatesim,
coverage, mutants, power, drop and goals, all on the old bench's writes at
random privilege (``write of 10004 size 2: expected OKAY, seen ERROR``),
and its record check, since ``runs/signoff.csv`` had no row for it. Its
frozen, equivalence, structure, routing, DRC and LVS checks passed.
