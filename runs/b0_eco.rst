B0 spare cells and revision-ID ECO
==================================

B0's own levels were laid out again with spare cells (run b0-5), and B0's
first late change, the stepping in bits 7:0 of ``ID``, was then made in
metal on the routed B0 top (run eco-1). A0 and ``cru_order`` were rebuilt
in the same build folder, and their final DEFs equal those of release 1.0
byte for byte. The landing checks' dry run of commit bbb9020, from an empty
build folder, made the same final DEFs at all six levels: A0's three equal
to release 1.0's, and those of b0-5 and eco-1. So did ``make signoff`` at
commit fa42143 (signoff-6), in which every level of A0, the B0 base and the
ECO ended its whole sign-off run in SIGNOFF PASS.

Spare cells
-----------

The islands are placed as the plan's section "Spare cells" describes. The
B0 slice holds 211 spare cells in nine islands (24.6 um2) and the B0 top 179
in nine islands (19.8 um2). The floorplan check passes on both levels with
the spare cells counted, the slice at 65.1% against the 66% bar::

    pass utilization: 65.1% (cells 6310 um2, macros 7022 um2, outline 20491 um2); B0 allows at most 66%
    pass spares: 211 cells in 9 islands as planned, 24.6 um2, inputs tied and outputs open
    pass spares: 179 cells in 9 islands as planned, 19.8 um2, inputs tied and outputs open

The views of the B0 slice first failed to read at the top (a clock tree path
of ``-inf``), because the script that measures the flip-flops' clock
arrivals took the spare flip-flops, whose clock pins are tied, as
registers. Flip-flops on a spare tie net are now left out of that
measurement.

==============================  ============  ============  ============  ============
Final report (``6_report``)     slice b0-4    slice b0-5    top b0-4      top b0-5
==============================  ============  ============  ============  ============
setup at SS, ps                 +17.2         +24.8         +15.0         +18.4
hold, ps                        +11.6         +11.5         +13.4         +12.5
cell area, um2                  6,995         7,012         1,822         1,884
DRC after routing               0             0             0             0
==============================  ============  ============  ============  ============

The placed cells of B0 as a whole are 277,094, of which 1,023 are spare
cells (179 in the top and 211 in each of the four slices), by the SLVT
share check on the final netlists. The SLVT share is 4.8% in the slice,
10.5% in the top and 10.9% overall.

Logic difference
----------------

The patch of ``eco/b0_revision_id`` changes ``ID_VALUE`` from 0x4352_5501
to 0x4352_5502 in a copy of the RTL and the bench. The copy was synthesized
with the top's own script and settings, and the equivalence of the base
netlist with the patched netlist was tried register by register. Of 6,853
compare points, all were decided, and exactly two differ::

    Points whose function differs (2):
      register u_apb_bridge.response_data[0]
      register u_apb_bridge.response_data[1]

The ID register has no state of its own. The read multiplexer of the
configuration registers drives the bridge's response register, which
loads it while ``access_valid`` is high, and the synthesized netlist merges
the ID decode into the multiplexer's other terms, so no existing net gives
the ID read alone. The change is therefore made on the response register's
next state: bits 0 and 1 are inverted when ``access_valid`` is high and the
word address is 0x03F.

Spare cells used
----------------

The ECO script builds the strobe from the inverted outputs of the address
and ``access_valid`` registers and puts an XOR in front of each of the two
response register bits. Each gate takes the free spare of its kind nearest
to its inputs' drivers. Each XOR is taken beside the read multiplexer's
last gate and the register instead, since that input arrives late; with
the strobe's island chosen first, the XOR of bit 1 lay 32 um away in the
configuration island and its path missed setup by 0.1 ps.

========================  ===========  ==============================================
Spare cell                Island       Function
========================  ===========  ==============================================
``spare_apb_nor2_2``      apb          address bits 2 and 3 both high
``spare_apb_nor2_0``      apb          address bits 4 and 5 both high
``spare_apb_nor2_1``      apb          address bits 6 and 7 both high
``spare_apb_nand2_0``     apb          address bit 8 or 9 high
``spare_apb_nand2_1``     apb          address bit 10 or 11 high
``spare_apb_nand2_2``     apb          not all of address bits 2 to 5 high
``spare_config_nor2_1``   config       address bits 8 to 11 low
``spare_config_nor2_0``   config       address bits 2 to 5 high and ``access_valid``
``spare_config_nand2_2``  config       not (bits 6 and 7 high and bits 8 to 11 low)
``spare_config_inv_2``    config       inverse of the ``access_valid`` term
``spare_config_nor2_2``   config       the ID read strobe
``spare_apb_xor2_1``      apb          next state of ``response_data[0]``
``spare_apb_xor2_0``      apb          next state of ``response_data[1]``
========================  ===========  ==============================================

Routing
-------

Only the 28 touched nets were routed again: the 11 register outputs, the
two old next-state nets, the 13 new nets and the two islands' tie-low nets.
Three ways were tried on the routed base.

========================================  =============================  ===============
Router setting                            Nets changed                   DRC
========================================  =============================  ===============
ECO layers M2 to M4, nothing held         10,410, every net above M4     10,488
level's layers M2 to M7                   28, 13 of them on M5 or M6     0
ECO layers, every other net held special  28, all on M1 to M4            0
========================================  =============================  ===============

The script holds every other routed net as a special net while the router
runs, so that it treats their wires as fixed, and clears the flag before the
database is saved. Sign-off's frozen check compares the ECO's final DEF
with the base's::

    PASS  frozen       18 of 18 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

Ports, pins, pin order, outline, clock tree and base layers are unchanged,
and so is every layer from V4 up. The new wires lie on M1 to M4 and V1 to
V3, which the configuration logic and the spare islands share.

Timing
------

===================================  ============  ============
Final report (``6_report``)          base b0-5     ECO eco-1
===================================  ============  ============
setup at SS, ps                      +18.4         +18.4
hold, ps                             +12.5         +12.5
``response_data[0]`` setup, ps       +114.3        +53.7
``response_data[1]`` setup, ps       +119.4        +42.7
``response_data[0]`` hold, ps        +35.4         +41.3
``response_data[1]`` hold, ps        +35.4         +50.8
===================================  ============  ============

The two changed endpoints lose up to 77 ps to the strobe's seven gates and
the XOR, and stay far from the top's worst path (the crossbar's request
valid bits).

Checks of the ECO
-----------------

Each was run on the layouts of b0-5 and eco-1. The project's own checks were
run at commit 471dca5 and its successors, which change no layout script.

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
equivalence, ECO netlist to patched RTL     equivalent in 11 s (``make equiv-final-cru_b0_eco``)
sign-off's equiv and rtl on the ECO         PASS (signoff-5)
register run, patched RTL and bench         BENCH PASS, ID 0x4352_5502 (``make eco-bench``)
register run, frozen RTL and bench          BENCH PASS, ID 0x4352_5501; each bench fails on the
                                            other RTL on its eight ID reads alone
sign-off's bench and gate simulation        PASS on the patched copy (signoff-5)
scan shift through every chain              29 of 29 chains pass on the ECO netlist
four-state reset check, patched RTL         RESET X PASS (``make eco-reset-x``)
flat timing of B0 with the ECO top          setup +15.0 ps at SS, hold +11.5 ps at FF, ``clk``
                                            skew 31.8 ps at SS against 60
pin comparison, A0 against the B0 ECO       PINS MATCH, 2,962 pins; the B0 base's DEF matches
                                            too
hand-off of B0 from the ECO's database      every read-back passes; the manifest names the ECO
                                            and its base
==========================================  ====================================================

Whole sign-off runs (signoff-5)
-------------------------------

signoff-5 is the whole sign-off run of ``cru_slice_b0`` (8 threads, 15:26
to 16:17 UTC) and of ``cru_b0`` and ``cru_b0_eco`` side by side (7 threads
each, 16:17 to 18:50), in the development build folder, on the layouts of
b0-5 and eco-1 with the bench of commit 432af3a. It is not one ``make
signoff`` invocation.

The slice ended in SIGNOFF PASS. Both tops passed every check but
``levels``, which failed on ``cru_order`` alone::

    FAIL  levels       1 of 2 items passed, 0 s
            fail cru_order: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL cru_b0_eco (not signed off): 29 passed; failed: levels

``cru_order``'s layout is A0's, and its release 1.0 run (signoff-4) had
judged that GDS, whose report had been placed in the build folder. A
``make signoff`` started there by mistake at 15:45 began a new run of
``cru_order``, which emptied its report folder, and was stopped. With
signoff-4's report of ``cru_order`` put back, ``levels`` run alone passes on
both tops (``pass cru_order: build/signoff/cru_order/report.json says
PASS``). The tops' whole runs are therefore not signed off, and the power
figure of both tops (227.7 mW) lacks ``cru_order``'s own run, which the
power check adds to a top's figure (266.15 mW in signoff-4).
With that start's runs beside the B0 slice's run and the ECO top's first
run, the machine ran out of memory, and the kernel ended the ECO top's first
run, which was then run again.

================================  ============  ============  ============
Figure (signoff-5)                slice b0      top b0        ECO
================================  ============  ============  ============
verdict                           PASS          FAIL, levels  FAIL, levels
setup at SS, ps                   +24.5         +18.9         +18.9
hold, ps                          +11.6         +12.5         +12.5
static IR drop                    0.62%         1.25%         1.25%
clock slew at TT, ps              26.4          22.2          22.2
mutants caught                    100%          96.7%         96.7%
line and branch coverage          100%          100%          100%
DRC, LVS                          pass          pass          pass
frozen                            \-            \-            18 of 18
run time                          51 min        2 h 33 min    2 h 33 min
peak memory, GB                   14.5          22.5          21.5
================================  ============  ============  ============

Peak memory is the summed resident memory of the run's process tree,
sampled every 5 to 10 seconds. The slice's figure was sampled from 12
minutes into its run, so an earlier peak may have been missed. Two tops at
7 threads take about 44 GB of the machine's 47 GB together, so a third run
cannot go beside them, and ``make signoff`` must run the three tops in two
groups.

One make signoff (signoff-6)
----------------------------

signoff-6 is ``make -j3 signoff`` at commit fa42143 in a clean clone with an
empty build folder, run as one invocation with no other heavy run on the
machine. It started at 20:21 UTC and exited with status 0 at 02:29, after 6
hours 8 minutes. The layouts of every level took 14 minutes. Their final
DEFs equal those of release 1.0 for A0 and ``cru_order`` and those of b0-5
and eco-1 for B0, byte for byte. The partitions then ran side by side at 4
threads, the A0 top and the B0 base top side by side at 7, and the ECO alone
at 14, and the project's own checks took the last 10 minutes::

    SIGNOFF PASS cru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cru_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cru_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cru_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cru_b0_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  ============  ============  ============
Figure (signoff-6)                slice b0      top b0        ECO
================================  ============  ============  ============
verdict                           PASS          PASS          PASS
setup at SS, ps                   +24.5         +18.9         +18.9
hold, ps                          +11.6         +12.5         +12.5
static IR drop, VDD and VSS       0.62%, 0.51%  1.14%, 1.27%  1.14%, 1.27%
clock slew at TT, ps              26.4          22.2          22.2
power on the workload, mW         54.38         266.91        266.91
mutants caught                    100%          96.7%         96.7%
line and branch coverage          100%          100%          100%
DRC, LVS                          pass          pass          pass
frozen and goals                  \-            \-            18 of 18, 8 of 8
run time                          1 h 6 min     2 h 35 min    1 h 42 min
peak memory, GB                   12.7          20.6          26.4
================================  ============  ============  ============

The ECO's hold figure is 12.489 ps against the base's 12.485 ps, and its
other figures equal the base's. The A0 levels' figures in the record equal
those of signoff-4. Their runs took 1 h 5 min (``cru_slice``), 1 h 21 min
(``cru_order``) and 2 h 40 min (``cru``), with peaks of 13.6, 18.0 and
22.3 GB. The tops' DRC ended 5,160 s (B0) and 5,340 s (A0) after their LVS at 7
threads, and the ECO's 1,890 s after its LVS at 14. LVS itself ended after
about 4,200 s in all three top runs, at 7 threads and at 14 alike, so more
threads shorten a top's run only in DRC.

The own checks passed on every level: scan shift through all 29 chains of
both revisions and the ECO, the four-state reset check on the frozen and
the patched RTL, flat timing of A0 (+7.3 ps setup at SS, +10.9 ps hold at
FF, ``clk`` skew 25.7 ps), of the B0 base and of B0 with the ECO top
(+15.0 and +11.5 ps, skew 31.8 ps), the SLVT share (B0 10.9% overall), the
floorplan check (B0 slice 65.1%), the ECO's equivalence, difference,
register runs and failing cases, and the pin comparison of A0 against the
ECO (PINS MATCH, 2,962 pins).

Not done
--------

* ``make release`` has not been run on the layouts and record of
  signoff-6, so release 1.1 is not declared.
* The ECO's spare flip-flops and their path to a clock net were not used by
  this change, so that path is described but untried.
* The XOR of each changed bit takes the read multiplexer's late output on
  the pin that the script finds first. The other pin was not tried.
