First synthesis
===============

Each level was synthesized alone at the slow corner from the RTL of commit
``2d3186e``, with the settings of ``make synth-LEVEL`` and 4 threads. The top
was synthesized with ``cru_order`` and ``cru_slice`` as black boxes. Flip-flops
are the plain flip-flops that layout later swaps for scan flip-flops, so each
counts as the scan flip-flop that replaces it.

Cell counts
-----------

===============================  =========  ==========  ======
Count                            cru_slice  cru_order   cru
===============================  =========  ==========  ======
cells                            32,662     58,865      4,981
flip-flops                       8,311      8,407       1,071
synchronizer flip-flops          0          0           10
clock gates (ICGx1)              24         24          0
SRAM macros                      6          0           0
hardened block instances         0          0           5
buffers                          47         1,144       3
inverters                        5,241      11,368      1,018
SLVT cells                       4.8%       16.4%       0.7%
estimate of the specification    49,000     60,000      20,000
locked ``cells``                 98,000     120,000     40,000
allowed at sign-off (1.5 times)  147,000    180,000     60,000
===============================  =========  ==========  ======

Every level lies under its estimate, and far under the 110,000 synthesized
cells that sign-off fits on this machine for one level. The slice is placed
four times, so the design holds 4,976 + 58,865 + 4 x 32,662 = 194,489 cells
before placement, repair and the clock tree, against the 276,000 placed cells
of the plan. SLVT stays under the quarter that the specification allows.

Setup slack after synthesis
---------------------------

The slack is given three ways, all in ``func`` at the slow corner. The first is
synthesis's own estimate of the layout (wires, tree and port buffers). The
second times the netlist with ideal clocks and wires by fan-out alone, with no
repair, so nets that synthesis leaves to layout for buffering count unbuffered.
The third is OpenSTA on the netlist with the level's SDC, ideal clocks and no
wire load.

=====================================  =========  ==========  ======
Worst setup slack (ps)                 cru_slice  cru_order   cru
=====================================  =========  ==========  ======
synthesis estimate of the layout       0          -6          1
ideal clocks, fan-out wires            -31.2      -150.6      6.9
OpenSTA, no wires                      -9.5       0.2         71.8
=====================================  =========  ==========  ======

Synthesis spends spare time on area, so slacks near 0 are expected. The
slice's OpenSTA figure is the output ``rsp_done_slot[0]``, a flip-flop that
drives the 30 fF output load without a buffer (layout adds the port buffer).
The order's fan-out figure comes from 80 nets that drive up to 24 register
pins each, whose buffer trees are left to layout. The order's estimate misses
on ``whz_valid`` to ``hazard_count``, which has 223 ps inside the partition
after the 470 ps write-hazard input delay.

Equivalence
-----------

``make equiv-LEVEL`` proved each netlist equal to the RTL of the same commit.

=========  ==========  ========================================
Level      Time        Result
=========  ==========  ========================================
cru_slice  8 s         equivalent, 6 SRAM macros compared at their pins
cru_order  16 s        equivalent, with x of the RTL as don't-care
cru        2 s         equivalent, 5 hardened blocks compared at their pins
=========  ==========  ========================================

The check fails on a bad input: with one NAND2 of the slice's netlist replaced
by an AND2, the checker answered not equivalent (exit 1, 274 registers
without partner).

``cru_order`` needs the x of the RTL as don't-care, because the free queue
reads its 24-entry arrays (``order_slot``, ``visible``, ``entry_start``,
``entry_end``) with 5-bit indexes that can pass the end. Synthesis warns of
these four reads.

A stricter check that pairs every register one to one gave no answer on the
slice (185 s). 274 register bits of the reference have no partner. 272 of them
are the diagonal and lower half of the miss buffer's 16 x 16 ``waiter_before``
matrix in each bank, which the RTL keeps for i < j only, so nothing reads them
and synthesis removes them. The sign-off RTL check, which also pairs
registers, is not run yet.

Sign-off runs on these netlists
-------------------------------

=====================================  ===========  ==========  ==========
Run                                    cru_slice    cru_order   cru
=====================================  ===========  ==========  ==========
``--only lock,design,size``            partial,     partial,    partial,
                                       all pass     all pass    all pass
``--only lock,design,bench``           fail         fail        open
``--early`` on ``1_synth.v``           fail         fail        partial
``--early`` on ``3_place.def``         partial      partial     partial,
                                                                open
=====================================  ===========  ==========  ==========

The bench runs ``frees``, ``hazards``, ``errors``, ``resets`` and ``random``
fail at every level on checks answered, and write-hazard requests granted,
before a pending free over their address is acknowledged, and in ``resets`` on
outputs that are active while the main domain is in reset. ``signoff/pending``
lists them, so the top's run is open. The partitions' bench runs, made before
the ``frees`` row was added, failed on those same runs.

On the synthesized partition netlists the four scan exceptions of ``func``
match no path, because the RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread. The placed layouts have stitched chains, and there the exceptions
match and the early runs pass. At the top, with the partitions' slow, typical
and fast views, 172 outputs are unconstrained in both modes: the 43 AXI4
outputs of each slice that the interface fixes (AxLEN, AxSIZE, AxBURST, WSTRB,
WLAST) are constants inside ``cru_slice``, and its timing view has no arc for
them. They stand in ``signoff/pending`` for the early runs, which are then
partial with that check open.

The four-state simulation of the top's bench (``make sim-TEST``) fails the
``workload`` and ``apb`` runs, the only two tried, at the first clock edge. The credit assertions of the bank arbiter
(``wait_credits_in_range``, ``writeback_credits_in_range``) see unknown values
while ``rst`` is still unknown. With registers started at 0 the ``apb`` run
passes.

Choice of the bank count
------------------------

With these counts and the placed sizes of the routed partitions (run
final-1: 48,172 placed instances in the slice with its taps and buffers), the
design comes to about 287,000 placed cells with two banks per slice, against
the plan's 276,000. A trial synthesis of the slice with three banks gave
48,768 cells and missed 714 ps by 61 ps on the word address, and would bring
the design to about 380,000 placed cells and 36 SRAM macros. One bank would
leave it near 190,000. ``BANKS_PER_SLICE`` therefore stays 2.
