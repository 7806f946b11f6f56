Flat timing and SLVT share
==========================

Sign-off times the top on the partitions' Liberty views, so paths inside a
partition and the clock latency that the views stand in for are never timed
together with the top's own wires. The flat timing check times the whole
design at once, from the final layouts of all three levels, in every mode and
at every corner. The SLVT check counts the cells of the final netlists
against the specification's limit on the Vt mix.

Flat timing
-----------

The stage ``flow/stages/6_parasitics.tcl`` reads each level's
``6_final.odb`` and writes ``6_final.v`` and ``6_final.CORNER.spef`` (slow,
typical, fast) beside it. The netlist leaves out the cells without a signal
pin (taps, end caps, fill), as the netlist of the equivalence check does. The
parasitics are extracted with the platform's ``rcx_patterns.rules``, the rules
of the finishing stage. These rules hold a single model, so the three SPEF
files carry the same RC, and the corners differ only in their cell
libraries.

``scripts/flat_timing.tcl`` runs once for each mode (``func``, ``shift``)
and corner. A session reads the LVT and SLVT cell libraries of its corner and
the SRAMs' typical view, but not the partitions' own views, so that the link
of ``cru`` takes the partitions' netlists. It reads the top's SPEF and that of
``cru_order`` under ``u_order`` and of ``cru_slice`` under each of
``u_slice0`` to ``u_slice3``, then ``constraints/cru.sdc`` with the clocks
propagated. A top net that drives several pins of one partition (the
crossbar's shared mask bits, for example) meets one SPEF entry for each pin,
and the timer sums them (warning STA-3280).

Only the top's SDC is read. Every path inside a partition runs from register
to register on ``clk``, which the top's clocks constrain. The partitions'
own SDCs add exceptions only on their scan ports, and in the flat design
those paths start and end at the top's scan ports, which carry the same
exceptions in the top's SDC. In ``shift`` the partitions' ``rst`` is not
held by case analysis, as it is in their own SDCs, because it comes from a
top register. Those paths are therefore timed flat and untimed at the
partition level.

The SDC places the port budgets at the register nearest the mean clock
arrival. In the flat session that mean is taken over every register of the
design, 34,788 of them in the slices, 9,193 in ``cru_order`` and 1,181 in the
top, whereas the top's own layout and sign-off see only the top's registers.
The two references differ by the skew between the levels, which is given
under Results.

``make flat-timing`` fails when any run has negative setup or hold slack, an
unconstrained endpoint, or a loaded net without parasitics, and when a run
did not end, wrote no summary or left a line unread. It also fails when the
layouts read do not belong together, which is when the top's floorplan was
made on other versions of the partitions' views, or when a view was written
from another version of the partition layout than the one read. Two kinds
of endpoint that ``check_setup`` calls unconstrained, and drivers without a
load, are counted apart and do not fail the run (counts of the first run in
func):

==============================  ======  ======================================
Kind                            Count   Reason
==============================  ======  ======================================
inputs that drive nothing       585     capability bits and ``apb_penable``,
                                        which the unit never reads (func)
setup timed, hold left out      29      the first flip-flop of each scan chain,
                                        whose hold the SDC leaves out in func
drivers without a load          130     the unused carry outputs of adder
                                        cells, which have no wire to annotate
==============================  ======  ======================================

The summary ``build/flat/summary.txt`` gives the figures of every run, and
each run folder holds the 20 worst paths of each side, the 200 worst
endpoints, the output of ``check_setup`` and the annotation report.

Clock insertion delay and skew
------------------------------

Sign-off judges clock skew over the registers of one level only, so each
flat session also writes ``clock_latency`` into its run folder. It gives the
insertion delay from the clock port to every flip-flop and latch clock pin
through the trees and parasitics of all three levels, for each clock of the
mode. A pin counts at the midpoint of its early and late arrival, where the
5% derates cancel. The SRAM clock pins are listed apart from the registers.
Each group is given over the whole design and for the top's own registers,
``u_order`` and ``u_slice0`` to ``u_slice3``, with the count, least, mean
and largest delay and the skew (largest less least). The summary prints the
mean of each instance beside the skew, then every figure. A run fails when
the skew of a clock's registers exceeds its bound, when a clock has no
bound, and when the report is missing, lacks the registers of a clock, has
a line that cannot be read, or names a pin without a rising arrival. The
SRAMs' skew is reported but not judged.

The bounds stand in ``SKEW_BOUNDS_PS`` of ``scripts/flat_timing_summary.py``
and are provisional until the plan derives them. ``clk`` in func has 60 ps,
twice the 30 ps by which the sign-off clock check lets a port register stand
off the mean arrival. ``pclk``, and both clocks in shift, have 1,000 ps,
twice 5% of their 10 ns period.

On runs a0-8 and a0-9, with the scripts of commit 47a5194, the registers'
skew on ``clk`` is almost all the offset between the top and the
partitions. Inside each instance it is 8.0 to 21.9 ps. Shift gives the same
figures as func, because both modes clock the same trees. Delays are in ps,
means for the instances.

======  ========  =====  =========  ===============  ==========  =========
Corner  clk skew  Top    cru_order  Slices           SRAM skew   pclk skew
======  ========  =====  =========  ===============  ==========  =========
SS      70.1      367.9  421.2      415.6 to 417.4   39.1        1.3
TT      53.5      277.2  317.1      312.3 to 319.6   34.3        1.1
FF      49.4      224.6  257.3      253.4 to 263.8   31.1        1.2
======  ========  =====  =========  ===============  ==========  =========

The partitions' registers are clocked 48 to 53 ps after the top's at SS and
29 to 39 ps after them at FF, although the top's tree is built to meet the
partitions' insertion delay. The cause was not traced. At SS the skew
exceeds the 60 ps bound, so ``make flat-timing`` fails in func at SS and
passes the other five runs. The 85 ``pclk`` registers all sit in the top.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of each level's
``6_final.v``, which are the cells with a signal pin, clock, hold and tie
cells included. SRAM macros and partition instances are not cells. A cell is
SLVT when its master ends in ``_ASAP7_75t_SL``. The whole design counts the
top's cells and each partition once for every instance that the top places
(``cru_order`` once, ``cru_slice`` four times). ``make slvt-share`` fails
when the share exceeds 25% at any level or over the whole design, and when
a netlist cannot be read or places a master that is neither a known cell, an
SRAM nor a level. The specification sets the limit on the design. Each level
is held to it too, because each level is handed over as a block of its own.

Failing cases
-------------

``make test-flat-timing`` and ``make test-slvt-share`` pass only when the
checks fail on these inputs for the reason given.

===============================================  ====================================================
Case                                             Seen to fail with
===============================================  ====================================================
func at SS without the SPEF of ``u_slice2``      ``FAIL no_slice2_spef: 45888 loaded nets without
                                                 parasitics``
func at SS with ``clk`` at 614 ps                ``FAIL tight_clock: setup WNS -89.5 ps, TNS
                                                 -225568.9 ps, 11290 endpoints``
a top floorplan sum of another slice LEF view    ``FAIL layouts: the top was laid out on another
                                                 version of build/cru_slice/views/cru_slice.lef``
func at SS with ``u_slice2/clk`` at 500 ps       ``FAIL late_slice2: clk skew 135.7 ps over 45246
                                                 registers exceeds the bound of 60.0 ps``, and
                                                 ``u_slice2`` at 500.0 ps in the report
a latency report without the line of ``clk``     ``FAIL no_clk_latency: ... lacks the registers of
                                                 clk``
a latency report with an unread figure           ``FAIL unread_latency: unread line in ...:
                                                 registers clk top 1289 --- 367.9 372.2 8.0``
every LVT cell of the slice renamed to SLVT      ``cru_slice ... 100.0% FAIL``, ``cru whole ... 73.0%
                                                 FAIL``
===============================================  ====================================================

The case lines are those of the last test run, on runs a0-8 and a0-9. The
case of ``u_slice2`` sets a clock latency of 500 ps on that pin in a copy of
the SDC. The real skew at SS already exceeds the provisional bound, so the
case also asks for that instance's row at 500.0 ps, which only the set
latency gives. The unread figure is the least delay of the top's registers
written as ``---``.

Results
-------

The first flat run read the final layouts of commit 07b9411 (top run
final-6, partitions run final-1) with the scripts of commit 9149848. Slack is
in ps, TNS over all failing endpoints, with 5% OCV and the SDC's uncertainty.

=======  =======  ============  ============  ===========  ==========  =======
Mode     Corner   Worst setup   Setup TNS     Setup fails  Worst hold  Hold TNS
=======  =======  ============  ============  ===========  ==========  =======
func     SS       -55.9         -101.7        3            +2.2        0
func     TT       +122.7        0             0            +4.9        0
func     FF       +167.2        0             0            +1.9        0
shift    SS       +6,458.7      0             0            -8.6        -8.6
shift    TT       +6,604.2      0             0            -6.7        -6.7
shift    FF       +6,675.9      0             0            -7.6        -7.6
=======  =======  ============  ============  ===========  ==========  =======

The worst hold endpoint in func is ``u_order/g_lane[1].u_lane.s0_address[11]``
at SS and TT and ``u_slice3/u_axi.r_data[37]`` at FF. The one failing hold
endpoint in shift is the SI pin of ``u_apb_bridge.apb_prdata[20]``. The six
sessions took 74 s on 2 threads, and ``make flat-parasitics`` 15 s for the
three levels. No run had an unconstrained endpoint or an unannotated loaded
net.

The levels' own figures on the same layouts are those of the layout runs
table and the sign-off pending list:

=========  ==========================  =======================================
Level      Own timing                  Flat timing
=========  ==========================  =======================================
cru        setup +78.0, hold -43.0 at  setup -55.9 and -41.9 at the slices'
           the check inputs of         ``tag_base[19]``, -3.9 at the crossbar;
           cru_order                   hold +2.2 (SS) to +6.5 (FF) at the check
                                       inputs
cru_order  hold +10.2, shift hold      no miss on a path that starts and ends
           -23.5 at ``scan_in[5]``     in the partition, in either mode
cru_slice  hold +13.0, shift hold      no miss on a path that starts and ends
           -63.0 at ``scan_in``        in the partition (+10.7 at the SI pin of
                                       ``stage_id[7]`` in shift at SS)
=========  ==========================  =======================================

Three setup paths fail at SS in func. The top's ``slice_tag_base[19]``
register drives the ``cfg_tag_base[19]`` pins of all four slices through an
inverter and five buffers with slews up to 279 ps. From the register's clock
pin to the slice pins this takes about 555 ps, against the 280 ps that the
partition budget gives the top. The two inverters behind the pin in
``u_slice2`` add 162 ps at that slew, which leaves -55.9 ps (-41.9 ps in
``u_slice3``). The third path runs from ``u_order/u_arbiter.grant_source[6]``
to ``u_crossbar.req_set[13]`` (-3.9 ps). At TT the tag base path has
+184.0 ps. The top's own run, which times these paths through the views,
found no setup slack below +78.0 ps. Why the views give that much more was
not traced further.

The flat clock reaches the registers at these mean latencies (ps):

=======  =====  =========  ===============
Corner   Top    cru_order  Slices
=======  =====  =========  ===============
SS       357.5  416.8      419.8 to 427.4
FF       216.6  253.4      263.8 to 266.3
=======  =====  =========  ===============

The top's tree was balanced to the partitions' views, but flat the
partitions' registers are clocked 59 to 70 ps after the top's at SS (37 to
50 ps at FF), so a path from a partition register to a top register loses
that much. The cause was not traced.

The skew also decides the hold figures at the check inputs, which the
pending row ``routed_cru`` lists at -43.0 ps. Flat, the SDC takes the port
reference from the whole design (420.6 ps at SS, 261.3 ps at FF), and the
check inputs meet hold at every corner. With the reference pin that the top's
own run chose (``order_region_base[10]``, a top register) put into a copy of
the SDC, the same flat paths miss hold by 56.1 ps at SS and 35.3 ps at FF,
and the AXI4 read data into the slices by 39.8 ps at FF. The top's -43.0 ps is
therefore no artefact of the views, and the check inputs need either hold
buffers or a top tree that reaches its registers as late as the partitions
reach theirs.

In shift, ``scan_in[2]`` reaches the first flip-flop of the top's ``pclk``
chain with a hold miss of 8.6 ps at SS. The path lies inside the top, so the
top's own sign-off will see it too. The partitions' shift misses at their
``scan_in`` pins do not appear flat, because the top's scan input buffers
add delay ahead of them.

The SLVT share on the same layouts is well under the limit:

==============  =======  ======  =====
Level           Cells    SLVT    Share
==============  =======  ======  =====
cru             9,572    886     9.3%
cru_order       80,660   18,803  23.3%
cru_slice       44,809   1,146   2.6%
whole design    269,468  24,273  9.0%
==============  =======  ======  =====

``cru_order`` is closest to the limit. The partitions rebuilt after commit
9dba151 give 21.2% for ``cru_order`` and 3.1% for the slice.

Open points
-----------

* The flat timing check fails on the three setup paths at SS and the shift
  hold at ``scan_in[2]``, and neither is listed in the pending list yet.
* The partitions were rebuilt after commit 9dba151 and the top was not, so
  ``make flat-timing`` now stops on the layout check. The rebuilt set has not
  been timed flat.
* Every figure rests on the SRAMs' typical-only view with the SDC's 10%
  derate, and on the single RC model of the platform, so they are estimates.
  Crosstalk is not timed.
* The nets behind the STA-3280 warnings were traced to top nets that drive
  several partition pins for a sample only, not net by net.
* Neither check runs in the landing checks yet.
