Ingham-CRU design specification
===============================

Ingham-CRU is the colored-capability revocation unit of the application
processor. Every capability carries a 4-bit color, and DRAM tag storage holds
a 4-bit version for each 16-byte granule. The unit answers each capability
load from the eight core clusters with keep, when the color equals the
version of the granule that holds the allocation's base, or revoke. A free of
an address range increments (bumps) the version of every granule in it, so
every capability that still carries the old color is revoked from then on.

The unit is built in ASAP7 for 1.4 GHz at the slow corner (SS, 0.63 V,
100 C) as three hardened levels: the top ``cru``, the check-and-order
partition ``cru_order`` and the slice ``cru_slice``, which is placed four
times. Ports and registers are given in the interface document, and the
signals between the levels in the partition interface document.

Sizes
-----

======================  =====================================================
Item                    Value
======================  =====================================================
check ports             8, one check a cycle each
write-hazard ports      2
slices                  4, each with ``BANKS_PER_SLICE`` banks and one AXI4
                        port
``BANKS_PER_SLICE``     2 (allowed 1 to 3), so 8 banks and 24 SRAM macros
bank                    2 ways of 256 sets of 128-bit version words; two
                        ``fakeram_256x128`` data SRAMs and one
                        ``fakeram_256x64`` tag SRAM
pending-bump queue      24 frees
miss buffer             8 words and 16 waiting checks or bumps per bank
writeback buffer        4 words per bank
hit latency             9 cycles, port register to port register
throughput              one check per bank per cycle on hits
======================  =====================================================

Sizing
~~~~~~

``BANKS_PER_SLICE`` is 2. The first synthesis of each level (the synthesis
record in ``runs/``, RTL of commit 2d3186e) gave 32,662 cells for the slice,
58,865 for ``cru_order`` and 4,981 for the top, 194,489 for the design with
four slices. Layout adds taps, the clock trees, port, repair and hold
buffers: the routed slice of run route-1 holds 48,172 placed instances and
the routed ``cru_order`` of run route-2 82,298, so with the top's 11,811
placed instances of run place-6 the design comes to about 287,000 placed
cells, 4% over the 276,000 of the plan. A trial synthesis of the slice with
3 banks gave 48,768 cells and missed 714 ps by 61 ps on the word address,
whose bank select becomes a division by 12. With layout's growth it would
take the design to about 380,000 placed cells and 36 SRAM macros instead of
24, and 1 bank would leave it near 190,000. The value 2 is therefore the
nearest to the plan.

Address map
-----------

Physical addresses have 40 bits. A version word holds the versions of 32
granules (512 bytes), granule 0 in bits 3:0, so the word index of an address
is bits 39:9 and the nibble is bits 8:4. The colored region is the range of
words from REGION_BASE to REGION_LIMIT, and only words inside it have
versions. The relative word ``rel = word - region_base`` selects the bank and
the cache line:

=====================  ================================  =====================
``BANKS_PER_SLICE``    Bank                              Line
=====================  ================================  =====================
1 (4 banks)            ``rel mod 4`` (bits 1:0)          ``rel / 4``
2 (8 banks)            ``rel mod 8`` (bits 2:0)          ``rel / 8``
3 (12 banks)           ``rel mod 12``                    ``rel / 12``
=====================  ================================  =====================

The set is bits 7:0 of the line and the tag is bits 28:8 (21 bits, held in
bits 20:0 of each 32-bit half of the tag SRAM word, with the valid bit in bit
31). Global bank ``b`` is bank ``b mod BANKS_PER_SLICE`` of slice
``b / BANKS_PER_SLICE``. Consecutive words go to consecutive banks, so a
free walks every bank in turn. The version word of ``rel`` is stored in DRAM
at ``tag_base + 16 * rel``.

Check path
----------

A check is accepted in cycle 0 into the input port register of its decode
lane. Decode stage 1 clamps the exponent and forms the shifted address
fields, and decode stage 2 rebuilds the allocation base (interface document,
"Capability format"), the word, the nibble, the region test and the bank,
set and tag. The granule entering stage 2 is compared with the 24 pending
ranges in the same cycle, and the compare results are registered beside it,
so in cycle 3 the hold is only an OR of registered bits while the bank
arbiter grants, from the stage-2 registers alone, one operation to each bank. The hold then only gates the
lane's output valid and its credit, so a check that is held in the cycle it
is granted wastes one bank slot and is never sent.

======  ==========  ====================================================
Cycle   Level       Register loaded
======  ==========  ====================================================
0       cru_order   input port register (check accepted)
1       cru_order   decode stage 1
2       cru_order   decode stage 2, and the registered compare of its
                    granule with every pending range
3       cru_order   hold, bank grant, lane output register
4       cru         per-bank crossbar register
5       cru_slice   SRAM inputs (captured by the SRAMs)
6       cru_slice   SRAM read, tag compare, way and nibble select
7       cru_slice   color compare, bank response register
8       cru_order   response input register
9       cru_order   output port register (response valid)
======  ==========  ====================================================

A check with its tag bit clear or with its base outside the region is
answered keep without a lookup, through a delay line that reaches the port
output register in cycle 9 as well, and is counted in UNCHECKED.

``cru_order`` owns every SRAM slot of every bank. The grant of a bank goes,
in this order, to a fill the bank has asked for, to the bump sequencer, and
to the lanes in round-robin order. A bump or fill granted in cycle ``g`` reads
its word at the read slot of ``g`` and writes it in the slot of ``g+3``, which
is not granted to anyone, and no other bump or fill of that bank is granted in
``g+1`` to ``g+3``. Every read-modify-write of a bank therefore reads the
word after the previous one has written it, which settles both hazards of the
design review's finding O1 without a forwarding path.

Responses
~~~~~~~~~

The bank response bus has a scheduled field, which carries hits in cycle 7 of
their check, and a miss field, which carries the answers of checks that
missed, under two credits for each bank. ``cru_order`` queues miss responses
for each bank, and the port output register takes, in this order, the hit of
the check that its lane sent six cycles earlier, the keep of a check without
lookup, and a waiting miss response. While a miss response waits for port
``p``, lane ``p`` skips one grant, so the output slot six cycles later is free
for it and no miss response waits behind a stream of hits (finding O4).

Bump completions are not scheduled. Each bank gives one ``done`` for every
bump, with the pending-queue slot of its free, when the AXI4 write response of
that bump arrives, or at once with an error when the read of its word failed.

Credits
~~~~~~~

Each bank has 16 waiting credits, which ``cru_order`` spends on each check or
bump that it sends, so the waiting list never overflows. About seven are in
flight at full rate on hits. The bump sequencer holds four writeback credits
for each bank, spends one on each bump grant and gets it back with the bump's
``done``, so a bump's reserved write never finds the writeback buffer full
however slowly DRAM answers writes.

Bank
----

Each bank looks up every granted operation on the fixed schedule of the
partition interface document.

========  ===================================================================
Op        What the bank does
========  ===================================================================
check     On a hit, answers in the scheduled field. On a miss, puts the check
          on the waiting list of its word.
bump      On a hit, adds 1 modulo 16 to each granule of the mask, writes the
          word back in the reserved slot and puts it into the writeback
          buffer. On a miss, puts the bump on the waiting list.
fill      Reads the tags, picks the victim (an invalid way, else the bank's
          round-robin bit) and writes the word and its tag in the reserved
          slot.
========  ===================================================================

A waiter attaches to the miss entry of its word, or allocates a free entry.
An entry whose read failed takes no new waiter, so it answers only the checks
and bumps that wait for it when the response arrives, and a later miss on the
word allocates an entry that reads it again.
A new entry takes the newest copy of its word from the writeback buffer if
the word is there, because AXI4 does not order a read after a write, and
reads DRAM otherwise. Once an entry has its data, its waiters are resolved one
a cycle: a check is answered in the miss field, and a bump is applied to the
entry's data and put into the writeback buffer. When no bump waiter is left,
the entry asks for one fill slot. A fill is abandoned and asked for again if a
bump has attached since the request, and checks that keep missing on the word
never delay it. After the fill has written, the entry stays two more cycles
so that lookups which read the tags before the write still find it.

Bumps are written through, and cached words are never dirty, so an eviction
writes nothing (finding O2) and a main reset alone loses no acknowledged bump
(finding L1). A read response other than OKAY installs nothing, answers the
waiting checks with revoke, ends the waiting bumps with an error and no write,
and sets the sticky read-error bit and a counter. After reset, and after each
write of the region or the tag storage base, the bank writes every tag entry
invalid (256 cycles) before it reports ready.

Frees, holds and acknowledges
-----------------------------

The free port rounds the range out to whole granules with a 41-bit end and
clips it to the region. A free of length 0 covers nothing. The pending match and the bump sequencer both use
that one range. A free with nothing left is acknowledged at once. Any other
free enters the pending queue two cycles after its transfer and is pending,
that is visible to the match, from then on.

Two epoch counters count the looked-up checks in flight. A sent check carries
the current epoch, and its response decrements that epoch's counter when it
enters the port output register. A free is pending from the cycle it enters
the queue, two cycles after its transfer, and from then on it holds the
checks and write-hazard requests in its range. It also waits for a flip of
the current epoch, which happens in the first cycle in which the other
epoch's counter is zero. After the flip it waits for the old epoch's counter
to reach zero, since that epoch holds every check that was looked up before
the free became pending. A free is acknowledged once the sequencer has issued
all its words, every one of its bumps has its ``done`` and its epoch has
drained. The acknowledge carries the error flag if any ``done`` had one. Held
checks are not counted, since they are ordered after the free.

The bump sequencer takes pending frees oldest first and walks their words in
order, one bump a cycle at most, with the mask of the granules that the range
covers in each word.

A write-hazard request is held while its 64-byte line overlaps a pending
range, and grants return in request order on each hazard port.

Clocks and resets
-----------------

=========  ========  ===================================================
Clock      Period    Domain
=========  ========  ===================================================
clk        714 ps    every level: lanes, banks, crossbar, registers
pclk       10 ns     the APB side of the bridge at the top
=========  ========  ===================================================

``clk`` and ``pclk`` are asynchronous. ``rst_n`` is asserted asynchronously
and released through a two-stage synchronizer at the top, registered once
more for the top and once per partition instance, and registered again inside
each partition. Every flip-flop outside the synchronizers resets
synchronously, because ASAP7 scan flip-flops have no reset pin. The reset thus
reaches the last flip-flop of a partition within five ``clk`` cycles of the
synchronizer's output.

The minimum reset lengths of the interface document follow from this.
``rst_n`` must cover the five-cycle distribution with margin for the longest
pipeline that must clear (64 cycles cover the tag SRAM walk's start and the
AXI4 handshakes of the memory fabric), and it must last four ``pclk``
periods so that the bridge sees the main domain's reset state through its
synchronizer and ends any access in flight with PSLVERR. ``presetn`` must
last four ``pclk`` cycles for its own synchronizer and at least four ``clk``
cycles so that the ``clk`` side of the bridge sees the request fall.

The APB bridge uses a four-phase request and acknowledge handshake. After
either reset each side waits until the other side's handshake is idle before
it starts a transfer (finding L4), and while the main domain is in reset every
access ends at once with PSLVERR. The configuration registers reset with
``rst_n`` and the enable bit resets to 0, so after a main reset alone the
traffic ports stay not ready until software has programmed the region and set
the enable.

Test
----

Scan uses mux-D flip-flops (SDFH) swapped in after the floorplan and stitched
by location after global placement, in chains of at most 2,000 flip-flops,
separate for ``clk`` and ``pclk``. Each level's chains end on its own
``scan_in`` and ``scan_out`` ports, and the top brings them all out on the
east edge: 3 chains of the top, 6 of ``cru_order`` and 5 of each slice. Clock
gates pass the clock in shift through their test enable, which is
``scan_en``. In ``func`` the constraints hold ``scan_en`` at 0, and in
``shift`` at 1 with ``rst_n`` inactive and both clocks at 10 ns.

Floorplan
---------

The die is 290.615 x 464.984 um (135,131 um2), 1.6 times as tall as wide,
with 2 um between the partitions and the north and south edges. Each partition is sized to 62% utilization after
placement, cells and SRAMs together, so that repair, the clock tree and
hold buffers fit without crowding the routes.

=============  ==============  ===================  ===========================
Region         Size (um)       Lower left (um)      Place
=============  ==============  ===================  ===========================
``cru_order``  136 x 123       4.592, 339.984       north-west corner, on the
                                                    north and west edges
top region     136 x 123       149.592, 339.984     north-east corner, on the
                                                    north and east edges
``u_slice0``   136 x 158       4.592, 172           north row, west
``u_slice1``   136 x 158       149.592, 172 (MY)    north row, east, mirrored
``u_slice2``   136 x 158       4.592, 4             south row, west
``u_slice3``   136 x 158       149.592, 4 (MY)      south row, east, mirrored
=============  ==============  ===================  ===========================

The heights add up to 2 + 2 + 158 + 10 + 158 + 9.984 + 123 + 2 =
464.984 um: 4 um lie under the south row, the south row channel is 10 um
and the north row channel 9.984 um. The widths need only 136 + 9 + 136 =
281 um, so to keep the ratio of 1.6 the die's west and east margins are
4.592 and 5.023 um, with the 9 um central channel between the columns. The
north channel and the west offset are whole numbers of M4, M5 and M6 track
pitches, so the tracks of the partitions meet the top's. The central channel
holds no cells beside ``cru_order``, and neither does the north row channel
under the partition's write-hazard pins, because both carry the wires of its
east and south pins.

The core reaches within 0.54 um of the die edge, so the margins between the
die pins and the partitions have rows. Rows come within 0.27 um of the
partitions' north and south edges and 1.08 um of their east and west edges,
and rows narrower than 14 um are dropped, except for the west margin beside
``cru_order``, which gets 456 rows of 3.51 um with a tap each. Every top port
whose buffer meets a partition pin has that buffer in the margin between its
die pin and the partition edge that the pin faces, in pin order, as near the
pin along the edge as the rows allow and spread over the margin's rows:
1,192 check buffers west of ``cru_order``, 100 free-port buffers over it,
1,440 AXI4 buffers under the south row and 52 scan and reset buffers by the
east edge. The buffers are fixed before global placement and kept as they
are.

The check pins lie on the west edge of ``cru_order`` on M4 and M6, the free
port on the north edge above it, APB on the north edge of the top region,
and clocks and scan on the east edge. The AXI4 ports of the slices lie along
the die's south edge, the north-row buses running south over the south row
on M7, and the write-hazard pins at the middle of the south edge. Every
north, west and east pin lies above the southern 18.60 um (4% of the
height), so the reduced outline can keep them in place.

In the slice the six SRAMs stay upright, because turned by 90 degrees their
M4 pins would lie across the M4 tracks. Two data SRAMs stacked are 168 um
tall, more than the slice, so the four data SRAMs stand in one row under the
north edge, each bank's two ways facing each other across a 21.6 um compare
channel, and each tag SRAM stands under its bank's outer way. The south
30 um are left to the AXI4 logic. Abutting SRAMs break M4 spacing, so they
stand 1.08 um apart.

The measured utilization after placement is 62.1% in the slice and 61.1% in
``cru_order`` (runs a0-4 of the run table).

Reduced outline
~~~~~~~~~~~~~~~

B0 removes the southern 18.624 um of the die. The specification asks for 4%
of A0's height, 18.599 um, which is rounded up to 97 steps of 0.192 um, the
smallest length that is a whole number of both M4 (0.048 um) and M6
(0.064 um) pitches, so the horizontal tracks of the kept die stay where they
were. The die is 290.615 x 446.360 um (129,719 um2), and every north, west and
east pin keeps its place and layer in the chip.

=============  ================  ===================  ==========================
Region         Size (um)         Lower left (um)      Change from A0
=============  ================  ===================  ==========================
``cru_order``  136 x 123         4.592, 321.360       none, same place in the
                                                      chip
top region     136 x 123         149.592, 321.360     none
``u_slice0``   136 x 150.672     4.592, 160.704       7.328 um shorter
``u_slice1``   136 x 150.672     149.592, 160.704     7.328 um shorter, mirrored
                                 (MY)
``u_slice2``   136 x 150.672     4.592, 4.032         7.328 um shorter
``u_slice3``   136 x 150.672     149.592, 4.032 (MY)  7.328 um shorter, mirrored
=============  ================  ===================  ==========================

The heights add up to 4.032 + 150.672 + 6 + 150.672 + 9.984 + 123 + 2 =
446.360 um. ``cru_order`` is reused with its layout and views, and the north
channel stays 9.984 um. The strip under the south row is 4.032 um, for the
top's buffers of the AXI4 and write-hazard ports. The row channel between the
slice rows narrows from 10 to 6 um, since the top's cells leave it. The two
slice rows then get 301.344 um, so the slice is 150.672 um tall. The row pitch
of 156.672 um is 816 steps of 0.192 um, so both rows see the same M4 and M6
track offsets, and the columns do not move, so the slice's M5 pins meet the
top's tracks at every placement as in A0.

The B0 slice (level ``cru_slice_b0``) is laid out from the A0 slice's netlist
and floorplan script on the shorter outline. Its cells and SRAMs take about
13,300 um2, 64.9% of the 20,491 um2 outline after placement (run b0-2)
against the specification's 66%. The SRAMs stay under the north edge, so the band left to
the AXI4 logic shrinks from 30 um to 22.7 um. Every slice pin keeps its edge,
layer and x, and the north pins keep their distance from the north edge, so
the bank ports of the north row stay where A0 had them in the chip and the
AXI4 pins keep their order along the south edge.

Spare cells
-----------

B0's own levels, ``cru_b0`` and ``cru_slice_b0``, carry spare cells in
their base layout, so that a late fix in B0 can be made in metal only. A0 is
left as released and holds none. ``cru_order`` holds none either, because
both revisions share its A0 layout and views, and spare cells there would
change A0. A fix inside ``cru_order`` therefore needs new base layers.

The spare cells stand in small islands of four rows, each beside the
registers or port buffers whose logic it serves, so that a fix is wired over
a few micrometres. Each island holds enough for one typical late fix: a
wrong decode term (two to four two-input gates), a wrong read field or
constant (an XOR per bit and a select), a missed enable or a changed select
(a 2:1 multiplexer, made of AO22x1 and an inverter, since the library has no
multiplexer cell), an inverted sense (an inverter) or a lost cycle (a
flip-flop and a multiplexer). Register islands take two flip-flops and two
XORs, since their fixes are bitwise; datapath islands take three XORs and
three AO22x1, since the compare and select logic of the lookup, bump and
crossbar paths is wide; port islands take four buffers, since a port path
most often needs buffering or an inverted sense.

=========  ====  ===  ======  ======  =====  =====  ====  ====  ===========
Mix        INV   BUF  NAND2   NOR2    AOI21  OAI21  XOR2  AO22  DFF (reset)
=========  ====  ===  ======  ======  =====  =====  ====  ====  ===========
register   3     2    3       3       2      2      2     2     2
datapath   3     2    3       3       2      2      3     3     1
port       2     4    2       2       1      1      1     1     1
=========  ====  ===  ======  ======  =====  =====  ====  ====  ===========

The cells are the LVT INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
XOR2x1, AO22x1 and DFFASRHQNx1, and each island adds one TIEHIx1 and one
TIELOx1.

=================  ========  =====================================================
Island             Mix       Beside
=================  ========  =====================================================
``cru_b0``
config             register  the configuration registers (``u_config``)
apb                register  the APB bridge (``u_apb_bridge``)
crossbar_0, _1     datapath  the crossbar's request registers, in two halves
check_ports_0, _1  port      the check ports' buffers in the west margin, in two
                             halves
free_ports         port      the free port's buffers under the north edge
axi_ports_0, _1    port      the AXI4 and write-hazard port buffers in the south
                             strip, in two halves
``cru_slice_b0``
bankN_lookup       datapath  bank N's lookup and stage registers
bankN_bump         datapath  bank N's write registers, which the version bump
                             and the fill load
bankN_miss         register  bank N's miss buffer
bankN_writeback    register  bank N's writeback buffer
axi                register  the AXI4 logic
=================  ========  =====================================================

The B0 top holds 179 spare cells in 9 islands and the B0 slice 211 in 9
islands, 24.6 um2 or 0.1% of its outline, so the slice is placed at 65.1%
against the specification's 66% (run b0-6).

Every input of a spare gate is tied low through its island's TIELOx1. A
spare flip-flop has its D, CLK and RESETN pins tied low and SETN tied high,
so it is held in reset with its output defined, and its output is left open
like every spare output. The islands are placed after the scan chains are
stitched and the cells are not scan flip-flops, so they are in no chain.
The gates, the tie cells and the tie nets are marked dont-touch, so timing
repair neither sizes, buffers nor removes them. The flip-flops are left
free, because the tree builder stops on a dont-touch flip-flop, and they
are not clock sinks, because their clock pins are on the tie net. A fix
that needs a clocked spare flip-flop moves its CLK pin from the tie net to
the nearest leaf net of the clock tree (``clknet_leaf_*``) with the other
new wires, which adds one load to that leaf's buffer.

The islands are placed by a script that finds them by query, after the
incremental global placement with the scan chains and before detailed
placement. An island's target is the median position of the cells that it
names, and the island takes the nearest window of four rows that no fixed
cell, tap, port buffer, blockage or other island occupies. Its cells are
fixed (``FIRM``), with one free site between neighbours for pin access,
and detailed placement moves the logic around them. The floorplan check
verifies each island's mix, placement status and tie-offs, and counts the
spare cells into the utilization.

Power
-----

Each partition has M1 and M2 rails under every row, M5 straps every 4.32 um
with a pair more at each side edge of the core, and M6 straps every
8.64 um, and its M6 straps are its supply pins. The SRAMs' M4 supply bars are
crossed by M5 straps of their own, and the core's straps keep off the strip
beside each SRAM's pins. The top has M7 straps every 10.8 um and a mesh of
1.8 um M8 and M9 straps, VDD and VSS alternating every 5 um, laid on the
bump array: each rail's bumps sit on a 50 um grid centred on the die, VSS
half a pitch off VDD in both directions, and every bump lands on a strap of
its own net. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8
to M9 vias 0.114 um, because the default arrays break via spacing. The 3%
static drop is shared as 2% for the top and 1% for each partition, with
3.0 mW for each 256x128 SRAM and 1.8 mW for each 256x64 SRAM.

Timing budgets
--------------

Every path across a partition edge starts and ends at a register. A 200 um
route on M7 from a register to the far pin, timed with the platform's
extraction rules, takes 137 ps, 34.5 ps of it in the wire. The 714 ps period,
less the 21 ps setup uncertainty, is therefore split as 223 ps in the
sending level, 57 ps of route and 413 ps in the receiving level, so each
partition input has an input delay of 280 ps and each output an output delay
of 470 ps. Partition ports that lead to top ports add the top's own share to
the top budget: check ports 380 in and 400 out, the free port 350 in and
325 out, the write-hazard ports 470 (they are registered at the top), and
AXI4 340 in and 330 out. The inputs take 10 ps more than the outputs
because the top launches them from the mean of its own registers, which
shares only the trunk of the tree with the partition's flip-flops, so the
derates cost them about that much more at the top than in the partition
(``free_valid`` and ``axi1_arready`` missed by 1.4 and 2.1 ps in run
a0-11, and ``chk7_valid`` by 0.4 ps in A0 and 9.3 ps in B0 in run a0-12).
The free port's inputs take 15 ps more again: flat timing launches them
from the mean of all the block's registers, and at 335 ps they missed it by
0.4 ps at SS (``u_free.in_len[13]``, run a0-13). The check and free valid
inputs, which reach ``cru_order``'s lane counters through their port buffer
alone, get an SLVT port buffer where the routed top leaves them short of
the setup margin (four ports in run a0-13). In
``shift`` every port has 3,000 ps at the top and 6,000 ps at the partitions.
Every constraint is listed with its reason in the constraints document.

Partition inputs that are reached from die pins through one port buffer
of the top also take part of the top's hold. The top launches them at the
mean clock arrival of its own registers, and the launch and capture clocks
of such a path get no reconvergence credit for their common tree. The top's
tree clocks the partitions' flip-flops at that mean (section Clock balance),
so what remains is the early derate on the partition's own tree, 5% of
about 250 ps at FF, and the balance of up to 9 ps that the top leaves. ``cru_order`` therefore gives its check and
free inputs, and the slice its AXI4 inputs, a minimum input delay of
-25 ps. The outputs that leave through a top buffer keep a minimum output
delay of 0 ps, because the buffer, at 8 ps or more at FF, covers the same
balance on the way out. The scan ports keep the hold budget of ``shift`` in
every layout run.

Clock balance
-------------

The top's tree drives its own registers and the partitions' clock pins.
Each partition's view gives, as its clock tree paths, the earliest and the
latest clock arrival at its flip-flops after the pin, measured on the routed
partition without derates: 210 to 229 ps in the slice and 205 to 227 ps in
``cru_order`` at SS. The tree builder balances the top's registers against
these, and after it the top delays each partition's clock pin by a chain of
BUFx12f buffers, about 17 ps each at SS, while that brings the mean of the
partition's flip-flops nearer to the mean of the top's registers at SS. This
leaves at most half a buffer, about 9 ps, between the two. Delay at a pin
cannot make a partition earlier, so where the tree builder clocks a
partition's flip-flops later than the top's registers, the top's registers
are delayed first, by a buffer ahead of each of their leaf nets, one level
at a time, until their mean reaches the latest partition's; one B0 top was
built with its south slices 60 ps late. The flat timing check then measures the
clock arrival at every register of all three levels at each corner and mode.
The sign-off clocks check holds each level's port registers within 30 ps of
their mean, so over the whole design the skew of ``clk`` in ``func`` is
bounded at twice that, 60 ps, and ``make signoff`` fails above it. The
10 ns clocks are bounded at 1,000 ps, 10% of their period.

RTL freeze
----------

The RTL is frozen at commit 355c4ab, with 100% of lines and branches reached
at every level. An RTL change needs a reason from a report, a review or a
failing test, written in its commit. The last one mends the decode lane's
correction of the allocation base and the miss entries of failed reads
(review rows R3 and R4).
