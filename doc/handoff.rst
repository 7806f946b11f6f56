Hand-off
========

The block is handed to chip integration once for each revision, A0 on the
base outline and B0 on the reduced one, as a folder of views written from the
final databases of its three levels. The views describe the whole block, the
top ``cru`` with ``cru_order`` and the four placements of ``cru_slice``
inside it.

Hand-off folder
---------------

``make handoff-A0`` and ``make handoff-B0`` write ``build/handoff/A0`` and
``build/handoff/B0``, and ``make handoff`` writes both. A revision names its
top level and its partition levels. A0 is built from ``cru``, ``cru_order``
and ``cru_slice``, and B0 from ``cru_b0``, ``cru_order`` and
``cru_slice_b0``. A B0 level keeps the module of its A0 level, so both
folders hold the same file names. The prerequisites of the target are the
final databases of the three levels, and the target fails while one of them
is missing, as the B0 databases are now. No hand-off file is committed.

======================  ================================================  ===============================
File                    Content                                           Written by
======================  ================================================  ===============================
``cru.gds``             the whole block, the partitions' GDS merged in    the layout flow (final GDS of
                                                                          the top), copied
``cru.lef``             abstract of the top, every layer in use blocked   the router, from the top's
                        over the die                                      final database
``cru.CORNER.lib``      timing model of the block in the func mode at     the timer, flat, one session
                        the slow, typical and fast corners                a corner
``MODULE.v``            netlists of ``cru``, ``cru_order`` and            the router, from each final
                        ``cru_slice``, without taps, end caps and fill    database
``MODULE.CORNER.spef``  parasitics of the same three at each corner       the router's extraction
``cru.MODE.sdc``        constraints of the func and shift modes, written  the timer, flat
                        flat
``manifest.rst``        every file with its SHA-256, the SHA-256 of each  ``scripts/handoff_manifest.py``
                        database, the commit and the read-back results
======================  ================================================  ===============================

The netlists and SPEF files are the ones that flat timing reads
(``6_final.v`` and ``6_final.CORNER.spef`` of each level), and the target
checks that they were written from the present databases. It also checks
that no database changed while the folder was written. The logs of every
session stay in ``build/handoff/work/REVISION``.

Times and capacitances are in ps and fF in the timing models and the SDC
files. The SPEF files give their own units in their headers. The three SPEF
files of a level come from one extraction, because the kit's extraction rules
hold a single corner. The SRAM cells of the GDS are empty, since the kit
gives the SRAMs as abstracts only.

Timing models and constraints
-----------------------------

The timing models and the SDC files are written from the block timed flat,
with the three netlists linked under ``cru``, the top's SPEF file read onto
the top and each partition's file onto each of its instances. Each corner's
model is written in a session of its own, from the func constraints without
their ``set_driving_cell`` lines, because the model would otherwise count
the port driver into every arc. The partitions' own timing views are not
used, because they are written without the wires inside the partitions. On
the A0 databases of runs a0-8 and a0-9, a slow model of the top built on
those views had its 1,038 clock-to-output arcs 70 ps earlier on average
(243 ps at most) and its clock tree 74 ps shorter than the flat model.

Each mode's SDC is the level's own SDC, read by the timer in that mode and
written out flat with its driving cells. Its port budgets refer to the
register whose clock arrival lies nearest the mean over all registers of the
block at the slow corner, as in flat timing. The same register serves every
corner.

Read-back
---------

Each view is read once by the tool that takes it, and a view that cannot be
read fails the target.

======================  ==================================  ==================================================
Views                   Read by                             Checked
======================  ==================================  ==================================================
GDS                     KLayout                             ``cru`` is the only top cell and spans the die of
                        (``scripts/handoff_gds.py``)        the abstract, ``cru_order`` and ``cru_slice``
                                                            have layout and are placed as often as the top
                                                            netlist places them, and every other cell but the
                                                            SRAMs has layout
abstract and models     the timer, under                    the block of the abstract and the cell of the
                        ``tests/cases/handoff_top.v``, one  model have the same signal pins with the same
                        session a corner                    directions, and setup and hold paths run through
                        (``scripts/handoff_block.tcl``)     a check port and the APB port both ways
netlists, SPEF and SDC  the timer, flat                     the netlists link, every driver with a load has
                        (``scripts/handoff_flat.tcl``),     parasitics, the SDC names no missing object, and
                        func at three corners and shift at  both clocks reach registers
                        the slow and fast corners
SDC                     the same runs at the slow corner    the written SDC gives the same count of
                                                            unconstrained endpoints, WNS, TNS and violations
                                                            as the level's own SDC
======================  ==================================  ==================================================

The A0 hand-off was made at commit 87bb647 from the databases of runs a0-8
(``cru_slice``) and a0-9 (``cru_order`` and ``cru``), in 117 s with 4
threads. Every read-back passed. The abstract is 290.615 x 464.984 um with
2,960 signal pins, the same as the model's at every corner. The GDS has the
top cell ``cru`` alone, with one ``cru_order`` and four ``cru_slice``. In the
flat runs 124 drivers without a load have no wire and no parasitics, and
every other driver has both.

==========  ==========  =========  ==================================================
Mode        Corner      Setup ps   Hold ps
==========  ==========  =========  ==================================================
func        slow        +10.5      +31.0
func        typical     +115.0     +18.1
func        fast        +157.4     +11.4
shift       slow        +6,479.4   +31.0
shift       fast        +6,696.5   +11.4
==========  ==========  =========  ==================================================

These equal the figures of flat timing on the same databases, except setup
in func at the fast corner, where flat timing reads 159.2 ps because it takes
the reference register at that corner.

``make test-handoff`` (30 s) passes only when the checks fail on four copies
of the A0 folder with one file broken.

==================================  ===================================================================
Copy                                What the check printed
==================================  ===================================================================
abstract without ``chk0_valid``     ``FAIL pins: 0 only in the abstract (), 1 only in the model
                                    (chk0_valid), 0 of another direction ()``
func SDC naming ``apb_pselx``       the timer's warning ``port 'apb_pselx' not found``, which fails the
                                    session
slice SPEF with its first net only  ``FAIL 184420 loaded drivers have no or partial parasitics``
GDS with an empty ``cru_slice``     ``FAIL cell cru_slice holds no layout``
==================================  ===================================================================

Pin comparison
--------------

The specification keeps every north, west and east pin of B0 where A0 has it
and on the same layer, and moves the south pins with the south edge in the
same order. ``scripts/compare_pins.py`` compares the pins of the two
revisions twice, from the final DEF of each top and from each hand-off
abstract, and checks each abstract against its own DEF. The chip's frame is
that of A0. B0's die lies with its west and north edges on those of A0, so
its origin lies the band above A0's, the band being A0's height less B0's.
A pin belongs to the edge that its shapes touch, and the supply pins are
judged apart.

=====================  ==========================================================================
Pins                   Rule
=====================  ==========================================================================
north, west and east   the same shapes on the same layers at the same place in the chip's frame
south                  the same shapes on the same layers at the same place relative to the die's
                       south-west corner, so moved north by the band in the chip's frame, and the
                       same order from west to east
supply                 the same layers and widths at the same place in the chip's frame, with
                       each strap's north end in place and its south end at the same distance
                       from the south edge
on two edges or none   the same shapes at the same place in the chip's frame, and listed
=====================  ==========================================================================

B0 must also be as wide as A0 and at most 96% as tall, and a pin of one
revision alone is a fault. The script prints a line for each class of pins
with its count and verdict, up to ten lines of detail for each fault, and
ends with ``PINS MATCH`` (exit 0) or ``PINS DIFFER`` (exit 1). A file that is
missing or holds a pin statement that it does not read ends it with exit 2.
A0 has 179 north pins on M5, 1,192 west pins on M4 and M6, 63 east pins on M4
and M6, 1,526 south pins on M5 and M7, and the two supply pins on M9, the
same in the abstract as in the DEF.

``make compare-pins`` compares the two revisions. It fails now, because B0
is not laid out and ``build/cru_b0/6_final.def`` does not exist.

``make test-compare-pins`` (11 s) runs the comparison on reduced copies of
the A0 pins made by ``tests/cases/reduced_pins.py``. Each copy of the final
DEF and abstract has a die of 290.615 x 446.384 um, the tallest in DEF units
that is at most 96% of A0, so the band is 18.6 um. North, west and east pins
move down by the band, south pins stay at the south edge, and the supply
straps lose the band at their north end. The other DEF sections are copied
as they are and not read. The target passes only when the good copy passes
and the two broken ones fail on their fault alone.

==============  ===========================================================================
Copy            Change and result
==============  ===========================================================================
``good``        none, ``PINS MATCH``
``west_track``  ``chk0_valid`` moved north by one M4 track (0.048 um), ``FAIL DEF west:
                1191 of 1192 pins in place`` and the same for the abstract, nothing else
``south_swap``  the neighbours ``axi2_araddr[0]`` and ``axi2_araddr[1]`` on M5 exchanged,
                ``FAIL DEF south: 1524 of 1526 pins moved by the band`` and ``FAIL DEF south
                order``, the same for the abstract, nothing else
==============  ===========================================================================

Limits
------

* The comparison has run only on the reduced copies of A0, since B0 is not
  laid out.
* The specification gives no rule for the supply pins. The rule above
  assumes that the B0 top builds its grid from its own die edges as A0 does.
* The timing models leave out the exceptions that end at ports (the bounds on
  ``scan_out``), so the model times those outputs as ordinary outputs.
* The top's own sign-off takes the reference register of the port budgets
  among the top's registers alone. An earlier version of this target wrote
  the SDC on the top with the partitions' views, and so took that register.
  Timed flat, that SDC missed hold by 11.1 ps at the fast corner at
  ``u_slice2/u_axi.r_data[52]`` in both modes.
