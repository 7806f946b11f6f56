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
``report_clock_skew`` compares the registers (about 405 ps) with the
partitions' clock pins (about 194 ps) and reads a skew of 221 ps. That
figure leaves out the latency inside the partitions, which their views add.

Runs final-1 to final-6 took the top from its floorplan as far as the flow
let it go. Each changed one thing against the run before.

=======  ======================================  =========  ========  ======  ======  ===  ========
Run      Change                                  Stopped    Overflow  Setup   Hold    DRC  Area um2
=======  ======================================  =========  ========  ======  ======  ===  ========
final-1  none (density 0.60)                     5_1_grt    1,671     -61.8   -5.3         1,466
final-2  feedthrough nets unbuffered             5_1_grt    2         +62.3   -25.6        1,198
final-3  layer adjustment 0.05, not kept         5_1_grt    2         +66.4   -27.4        
final-4  density 0.45, adjustment 0.10           6_final    0         +98.0   -42.0   0    1,198
final-5  only feedthroughs within 10 um          5_1_grt    1         +65.6   -24.4        
final-6  density 0.40                            6_final    0         +78.0   -43.0   0    1,394
=======  ======================================  =========  ========  ======  ======  ===  ========

Setup and hold are in ps over both corners at the last stage reached, on
global-route estimates at ``5_1_grt`` and on extracted wires at
``6_final``. Area is the top's own standard cells. The worst setup paths of
final-1 were check inputs into ``u_order`` (``chk_valid[1]`` at -61.8 ps).
Its tightest gcell, at (2.3, 354.5) um, and most of its overflow lay in the
2 um margin along the west edge of ``u_order``, where the congestion report
lists check-port nets and buffer nets. Repair had buffered the nets that
run from a die pin straight to a partition pin. The margin has no rows, so
the buffers stood at the corners of ``u_order`` and the nets ran along the
margin to them. Run final-2 marks all 2,784 such nets don't-touch. Its
overflow of 2 lay in the channels beside the east edge of ``u_order``,
which a lower placement density cleared in final-4. The don't-touch nets of
final-4 included the scan inputs of the south-row slices, about 300 um from
their die pins on the east edge, and left 9 slew violations on them
(``u_slice3/scan_in[1]`` at 433.5 ps against 320 ps). From final-5 on, only
the 2,012 nets whose die pin lies within 10 um of the partition pin are left
unbuffered. Run final-6 is the committed flow. Its global route first
overflowed on 2 edges, and on none after the repair, and it leaves no slew,
capacitance or fanout violation.

The top GDS holds ``cru`` as its one top cell, with ``cru_order`` and
``cru_slice`` as cells of their own GDS. A first merge of it could not find
the partition LEFs, because KLayout looks for a relative LEF path beside the
DEF, and only warned. Every LEF and GDS path is now made absolute, and the
merge stops on one that is missing or relative. It was seen to stop on the
relative path of the slice's GDS.

The netlist of the top's ECO stage in final-6 was proved equal to the RTL
in functional mode (``make equiv-final-cru``, 2 s), with ``scan_en`` held at
0 and the scan outputs left out.

Open points
-----------

* Hold misses at the check inputs of ``u_order``, by 43.0 ps at worst
  (``chk_cap[192]``) with a TNS of -3,236.9 ps in final-6. The input counts
  from the mean latency of the top's registers (about 333 ps at the slow
  corner, where the worst paths lie), and the registers of ``u_order`` are clocked about 43 ps later.
  These nets are left unbuffered, so the ECO cannot mend them. Clocking
  ``u_order`` earlier, or delay inside ``u_order`` behind its check pins,
  would.
* The full DRC check was not run again after fill at any level.
* The top's sign-off was not run.
