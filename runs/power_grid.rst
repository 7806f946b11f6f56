Power grid and slice clock slew
===============================

The first whole sign-off of the slice (run signoff-slice-1) failed its
static drop and its clock slew at TT, and the drop of ``cru_order`` and of
the top had not been measured. This record covers the grid and clock tree
changes that followed. Every layout run here went through the flow's
stages in ``build/pwr/``, with 3 threads, from the synthesized netlists
``cc9c3ecb6303`` (slice, 136 x 158 um) and ``fd2ba5d45d3e`` (``cru_order``,
136 x 123 um). Each was judged by sign-off with ``--only ir`` and, for the
slice, ``--only clocks``, on a copy of the level's configuration that names
the run's final DEF. Runs are named by their folders in ``build/pwr/``,
and sign-off's reports of run X lie in ``build/pwr/ir_X``.

Sign-off counts each SRAM at its Liberty power plus the limits file's
``macro_mw``, so a 256x128 macro draws 6.9 mW and a 256x64 macro 5.7 mW,
39.1 of the slice's 54.4 mW. The grid is therefore sized for more SRAM
power than the specification's 3.0 and 1.8 mW.

Static drop in the partitions
-----------------------------

The drop maps of both partitions show a low background of 1 to 4 mV and
hot spots at row ends. In the slice the worst points lay at the ends of the
rows beside the SRAMs, in the bank channels and east of bank 1, and in
``cru_order`` along the core edges::

  fail drop/VDD: 1.4129 % (at most 1), 9.89 mV at clkbuf_leaf_39_clk (37.692, 153.63)
  fail drop/VDD: 1.7057 % (at most 1), 11.9 mV at hold20692 (1.323, 1.35)
  fail drop/VDD: 1.3283 % (at most 1), 9.3 mV at rebuffer7419 (134.028, 87.21)

The first is signoff-slice-1, the others ``cru_order`` on its earlier and
its present outline (runs cru_order_0 and cru_order_0b).

The rails are 18 nm wide on M1 and M2, about 28 ohm/um together. With M5
straps 8.64 um apart for each net, a row that ends at an SRAM or at the core
edge is fed from one side only, up to 6.6 um from the nearest strap of one
net (the first VDD strap of ``cru_order`` stood 6.5 um from its west core
edge). The worst cells are clock buffers, which draw 40 to
90 uA each; the worst one of the slice, ``clkbuf_leaf_39_clk``, also drove
two SRAM clock pins (see below) and drew 62 uW.

The grid now has M5 straps every 4.32 um and a pair of M5 straps on each
side edge of the core, so that every row end lies within 4.3 um of a strap
of each net and the core edges are fed at the rails' ends. The straps at
4.32 um first made the slice's global route overflow by one track at the
pin side of bank 1's way 1, where one strap fell into the 1.08 um strip
between the row ends and the SRAM's M4 pins. The SRAMs' own grid therefore
takes a halo of 1.08 um, which keeps the core's straps out of the SRAM and
that strip, and lays its own M5 straps over the SRAM's M4 supply bars. Both
partitions then route with no DRC violation. Before the layout runs, each
candidate grid was rebuilt on the signoff-slice-1 placement and solved with
that run's instance powers (build/pwr/probe), which reproduced sign-off's
1.41% exactly and gave 0.81% for the new pitch alone.

Clock slew in the slice
-----------------------

::

  fail slew/func/TT: 82.678 ps (at most 60), g_bank[0].u_bank.stage_nibble[1]$_DFF_P_/CLK; 41 of 8691 pins over

The 41 pins are the registers of one leaf, ``clknet_leaf_39_clk``, a
BUFx12f at the north end of bank 0's channel. Besides its registers it
drove the clock pins of both data SRAMs of bank 0, 25 fF each, which the
flow takes off the net before the tree is built and hangs afterwards on the
nearest leaf. The leaf thus drove 74 to 79 fF where the tree builder had
sized it for about 28. It did not meet the limit at the slow corner either:
the same leaf read 107.9 ps at SS, with 165 pins over 60 ps, and 71.2 ps at
FF (OpenSTA on sign-off's own extraction of that run).

Each SRAM clock pin now gets a buffer of its own, of the same cell as the
nearest register leaf's driver, placed beside that driver and fed from the
same net, so the SRAM is clocked at the depth of the registers around it.
Placed at the SRAM's pin instead, the buffer pulled the net above it into
the SRAM's pin side and the global route overflowed there. The tree builder
also gets sign-off's 60 ps as ``-max_sink_slew``; in these runs it built the
same tree with and without it.

Top
---

The top's grid was rebuilt for the bump array of the plan: each rail on a
50 um grid, VSS half a pitch off VDD in both directions, the pattern
centred on the die. M8 and M9 carry no signal at the top, so they form a
mesh of 1.8 um straps with VDD and VSS alternating every 5 um, and every
bump lands on a strap of its own net. M7 is unchanged. The floorplan writes
the bump sites, 54 for VDD and 45 for VSS on the die of 285 x 467.096 um,
to ``bumps.toml`` in the build folder as sign-off's feed points.

Sign-off's ``ir`` check could not run at first. On the routed top of run
final-6 its parasitics could not be read::

  error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line 737419, syntax error

That SPEF held 701 nets with an empty ``*CONN`` section. The first of them,
``_01268_``, joined a pin of ``u_slice0`` to a pin of ``u_order`` and
nothing else. The top routed later with the new grid (``build/cru``,
netlist ``c423a476c63a``), with 98 nets from partition to partition, and
its parasitics then read. Four sign-off runs were made on the top, the
last two after the die became 290.615 x 464.984 um:

=================  ==========  ======================  ======  ======
Run                Pins        Partition power         VDD     VSS
=================  ==========  ======================  ======  ======
ir_cru_top         whole       none, as configured     0.71%   0.60%
ir_cru_top_mw      whole       55.0 and 39.9 mW        3.86%   4.72%
ir_cru_top_mw2     whole       55.0 and 39.9 mW        3.93%   4.69%
ir_cru_top_split2  in pieces   55.0 and 39.9 mW        1.22%   1.28%
=================  ==========  ======================  ======  ======

The first used ``signoff/cru.toml`` as it stands. No whole run of either
partition lay under ``build/signoff``, where sign-off looks for a hardened
block's power, so each partition counted 0 W (6.7 mW in all, the top's own
cells), and the check passed without a note saying so. The others add the
partitions' powers from runs cru_slice_7 and cru_order_1 (55.0 mW a slice,
39.9 mW for ``cru_order``) as ``macro_mw`` in a copy of the
configuration::

  fail drop/VDD: 3.9316 % (at most 2), 27.5 mV at u_order (72.605, 403.704)
  fail drop/VSS: 4.6913 % (at most 2), 32.8 mV at u_slice3 (217.579, 80.68)

With whole pins the worst points are the partitions themselves, and the
top's own cells read at most 0.94% (VDD) and 1.48% (VSS) in run
ir_cru_top_mw. The solver puts a macro's current at the middle of each of
its supply pin shapes. A partition's pins are its M6 straps, 134 um long,
so the whole current of a strap meets at its middle, up to 5.4 um of
1.3 ohm/um strap away from the nearest M7 via of its net, where in the
partition the M5 mesh spreads it along the strap. The partitions' middles
lie about 5 um from an M7 strap of one net, VDD in the west column and VSS
in the east, which is where each rail is worst. In run ir_cru_top_split2
each supply pin shape of the partitions' abstracts was cut into 25 pieces
in a copy, so that the current is spread along the pins as the partition
spreads it, and the top then passes::

  pass drop/VDD: 1.2207 % (at most 2), 8.54 mV at _06576_ (131.949, 170.64)
  pass drop/VSS: 1.2773 % (at most 2), 8.94 mV at clkbuf_leaf_6_clk (138.618, 165.51)

Before the top routed, the project's own run of the same solver
(build/pwr/probe) judged the grid on placed tops (stage ``3_place``) of
the die of 285 x 467.096 um, with pins cut and whole, the bump sites as
feeds, 54.0 mW for each slice, 38.9 mW for ``cru_order`` and 8 mW spread
over the top's cells. The earlier grid served as the before figure with
its own bump arrangement (VSS 12.5 um off VDD), since the earlier straps
do not lie under the new sites. These figures are estimates.

Results
-------

=========  ====  =========================  =======  ======  =====  =====
Level      Rail  Runs (before, after)       final-1  before  after  share
=========  ====  =========================  =======  ======  =====  =====
cru_slice  VDD   cru_slice_0, cru_slice_7   1.41%    0.90%   0.69%  1%
cru_slice  VSS   cru_slice_0, cru_slice_7   1.15%    0.97%   0.57%  1%
cru_order  VDD   cru_order_0b, cru_order_1  1.71%    1.33%   0.45%  1%
cru_order  VSS   cru_order_0b, cru_order_1  0.87%    0.99%   0.47%  1%
cru        VDD   cru_0b, cru_7; pins cut             2.56%   1.69%  2%
cru        VSS   cru_0b, cru_7; pins cut             3.28%   1.84%  2%
cru        VDD   cru_0b, cru_7; whole pins           6.67%   5.46%  2%
cru        VSS   cru_0b, cru_7; whole pins           8.19%   5.56%  2%
=========  ====  =========================  =======  ======  =====  =====

The final-1 column is the earlier layouts of the partitions (the slice
136 x 165 um from netlist ``6e32b9b1faaf``, ``cru_order`` 136 x 100 um),
as sign-off read them (signoff-slice-1, and build/pwr/ir_cru_order_0). The
before runs take the present outlines and netlists through the flow with
the earlier grid and clock scripts, so they differ from the after runs in
those scripts alone. On the present outline the earlier slice grid passes
by a narrow margin, with its worst points at the same row ends. The top's
rows are the project's own solver runs described above. With whole pins,
the top's own cells read 2.07% (VDD) and 2.66% (VSS) there, against 4.09%
and 5.64% before.

=====================  ============  =====  =====  =====
Clock-pin slew (ps)    Run           SS     TT     FF
=====================  ============  =====  =====  =====
clock pins             final-1       107.9  82.7   71.2
clock pins             cru_slice_0   204.9  140.5  106.7
clock pins             cru_slice_7   48.1   39.1   35.1
every tree pin         cru_slice_7   54.5   45.2   42.3
=====================  ============  =====  =====  =====

These are OpenSTA on sign-off's extraction of each run, over every
register, clock gate and SRAM clock pin, and for the final slice
(build/pwr/ir_cru_slice_7) separately over every input of the tree's
buffers. In cru_slice_0 the worst leaf again carried both data SRAMs of
bank 0, one of them 23.2 um from the leaf's driver. Sign-off judges
the registers' clock pins at TT only, and passes them::

  pass slew/func/TT: 24.797 ps (at most 60), g_bank[0].u_bank.u_miss.g_entry[0].data[87]$_DFF_P_/CLK; 0 of 8691 pins over

The final slice routes with no DRC violation at +11.7 ps setup and
+12.8 ps hold, and ``cru_order`` at +1.3 ps and +10.8 ps.

Open points
-----------

- The top fails its 2% under sign-off with the partitions' abstracts as
  written, at 3.93% on VDD and 4.69% on VSS, and passes at 1.22% and
  1.28% with their supply pins in pieces. The abstracts are written by the
  views stage, which this work did not change.
- As configured, the top's sign-off counts the partitions at 0 W, and
  passes, while no whole run of theirs lies under ``build/signoff``.
- The top's own power (6.7 mW in sign-off's run) was taken as 8 mW in the
  solver runs.
- At the top, the 4.32 um M5 pitch takes 6% of the top's M5 and 3% of its
  M3 routing resources, where the top's global route is tight.
- The slice's floorplan reports that the VDD rail at the lower edge of each
  tag SRAM's halo has no via up over two strap pitches (PDN-0257), because
  the halo also stops the straps there. That rail reads 0.9 mV. A halo on
  the SRAMs' sides only cleared the warning, but the slice's global route
  then overflowed by 5 tracks (run cru_slice_8), so the halo stays on all
  four sides.
- Only the ``ir`` and ``clocks`` checks (and ``parasitics`` for the slew
  at SS and FF) were run on these layouts. The whole sign-off of the slice
  in ``build/signoff/cru_slice``, on the main build with the same scripts,
  reads the same 0.69%, 0.57% and 24.8 ps and passes. No whole run of
  ``cru_order`` with the new grid was judged here.
- Once the partitions' whole runs lie under ``build/signoff``, the top's
  sign-off takes their power and, with the abstracts as written, fails
  its drop as in run ir_cru_top_mw2.
