Finished partitions and the top's clock tree
============================================

Run final-1 takes the route-3 databases of both partitions through the
finishing stage (``make LEVEL-final``) and the top from its floorplan to
global routing on views written from those routed partitions. Run final-2
repeats the top with its feedthrough nets left unbuffered. Every run used 4
threads.

Finishing stage
---------------

The stage ``6_final`` fills every gap in the rows with the L and SL filler
cells and keeps the taps, times the layout on extracted wires and writes
``6_final.odb`` and ``6_final.def``. The half-width filler is named in the
stage, because the dont-use list bars it from logic. A first run with the
L fillers alone stopped with ``DPL-0050`` (no filler for the SLVT rows).
The GDS is then merged by KLayout from the final DEF, read with the
platform's layer map, and the cells' own GDS, with every cell kept as an
instance. The SRAMs have no layout in the PDK and stay empty cells, so they
are black boxes. Pins are on datatype 251, which is what the platform's
layer map gives and what sign-off reads for ASAP7.

=========  ============  =========  ======  =======  ========  ====================================
Level      Netlist       Fillers    Setup   Hold     Area um2  GDS top cell, bounding box (um)
=========  ============  =========  ======  =======  ========  ====================================
cru_slice  6e32b9b1faaf  243,017    +6.1    +13.0    14,011    ``cru_slice``, 0,0 to 136,165
cru_order  fd2ba5d45d3e  82,418     +10.2   +10.2    10,876    ``cru_order``, 0,0 to 136,100
=========  ============  =========  ======  =======  ========  ====================================

Slack is in ps over both corners on extracted wires and equals that of the
ECO stage. The full DRC check was not run again after fill. Each GDS was
opened again in KLayout, which found one top cell of the design's name.

The merge stops when a placed master other than an SRAM has no layout,
when the GDS has a second top cell, and when KLayout writes no file. It was
seen to stop on the slice merged without the SLVT layouts::

  ERROR: RuntimeError: gds: no layout for 69 masters, such as ['AND2x2_ASAP7_75t_SL', ...]

Before the last rule was added, a merge that failed ended with status 0
and no GDS, because KLayout does not pass on the script's exit status. The
first merge also left every unused library cell as a second top cell. These
are now pruned before the check.

The partitions' LEF and timing views are now written from ``6_final.odb``
with propagated clocks on extracted wires, one corner a session, from the
SDC without its driving cells. Their clock pins carry the insertion delay as
``max_clock_tree_path`` and ``min_clock_tree_path`` (slice at the slow
corner, 172.6 to 204.4 ps rising; cru_order 140.9 to 172.8 ps).

Top
---

The top's tree is built from ``clk`` and ``pclk`` with the same settings as
the partitions. The tree builder reads the partitions' insertion delay from
their views and delays the top's registers to meet it. At the top,
``report_clock_skew`` compares the registers (about 400 ps) with the
partitions' clock pins (about 190 ps) and reads a skew of 215 ps. That
figure leaves out the latency inside the partitions, which their views add.

Both runs reached global routing and stopped there:

=============================  ================  ================
Figure                         final-1           final-2
=============================  ================  ================
setup at ``3_place``           +31.3             +31.3
setup, hold at ``4_cts``       +0.3, -12.4       +19.2, -37.9
setup, hold at ``5_1_grt``     -61.8, -5.3       +62.3, -25.6
overflow                       1,671             2
tightest gcell                 245%              118%
cell area um2 at ``5_1_grt``   1,466             1,198
=============================  ================  ================

The worst setup paths of final-1 were check inputs into ``u_order`` (``chk_valid[1]`` at -61.8 ps).
The tightest gcell, at (2.3, 354.5) um, and the rest of the overflow lay in
the 2 um margin along the west edge of ``u_order``. The congestion report
lists check-port nets and buffer nets there. Repair had buffered the nets
that run from a die pin straight to a partition pin. The margin has no
rows, so the buffers stood at the corners of ``u_order`` and the nets ran
along the margin to them. The top's floorplan now marks these 2,784 nets
don't-touch. Global routing then overflowed on 2 gcell edges (one on M4 and
one on M6, the tightest at (142.5, 395.6) um), so detailed routing did not
start, as the flow requires.

Open points
-----------

* The top is not routed. Its global route overflows on 2 edges.
* Hold misses by up to 25.6 ps at 50 check inputs of ``u_order``
  (``chk_cap[192]`` the worst). The input arrives with the mean latency of
  the top's registers (363 ps), and the registers of ``u_order`` are clocked
  about 26 ps later. The nets are now left unbuffered, so hold can only be
  met by clocking ``u_order`` earlier than the top's registers or by delay
  inside ``u_order``.
* The top's detailed routing, ECO, fill, final DEF and GDS were not
  reached.
