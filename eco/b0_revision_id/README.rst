B0 revision ID
==============

Bits 7:0 of the ``ID`` register give the stepping. A0 and the frozen RTL read
0x4352_5501, and B0 reads 0x4352_5502. B0 gets the new value by a metal-only
change to the signed-off base layout of its top (level ``cru_b0_eco``), so the
RTL, the bench and the scripts in the repository stay as they were frozen.
``revision_id.patch`` holds the change to the sources, and make applies it to
a copy.

======================================  ==========================================
File                                    Change
======================================  ==========================================
``rtl/cru_config.sv``                   ``ID_VALUE``, which ID reads return
``tb/cru_model_pkg.sv``                 ``ID_VALUE``, which the bench expects
``tests/unit/top/cru_registers_tb.sv``  the four ID values of the unit register
                                        bench
======================================  ==========================================

No other source holds the value. The interface document gives both
revisions' values (section "Registers").

Patched copy
------------

``make eco-source`` copies into ``build/eco/b0_revision_id/src`` every file
that ``design.json`` names for the design and its bench, the sources in the
bench's include folder, the files that the patch changes and the unit register
bench's makefile. It applies the patch there without fuzz, then writes
``src/design.json``, in which the RTL, include and bench paths point into the
copy and every other entry is that of the checkout. A sign-off configuration
whose ``design`` is ``build/eco/b0_revision_id/src/design.json`` therefore
runs the bench on the patched RTL, once ``make eco-source`` has run.

The copy is made again when the checksum of a source, the patch,
``design.json`` or ``eco/design_copy.py`` changes (``src.sums``), and not when
only a date does. A patch that does not apply exactly leaves no copy behind,
and the target fails.

Checks
------

``make eco`` runs every target below and ``make test-eco`` the cases that must
fail. The steps that run a tool are described in the Tools document, section
"B0 revision-ID ECO". Files are under ``build/eco/b0_revision_id`` unless the
path starts with ``build/``.

======================  =============================================  ===============================  =======
Target                  Check                                          Writes                           Time
======================  =============================================  ===============================  =======
``eco-source``          the patched copy                               ``src``                          4.0 s
``eco-synth``           synthesis of the patched top, with the         ``build/cru_b0_eco/1_synth.v``   5.9 s
                        settings of the top's own
``eco-equiv``           the ECO netlist equal to the patched RTL       ``build/cru_b0_eco/equiv``       6.2 s
``eco-difference``      logic difference of the base and ECO netlists  ``difference.txt``               6.6 s
``eco-bench``           the register run on frozen and patched RTL     ``bench``                        27.3 s
``eco-reset-x``         four-state reset check of the patched RTL      ``reset_x``                      5.1 s
``eco-unit-registers``  unit register bench of the copy, at three      ``unit_registers``               22.7 s
                        clock ratios
======================  =============================================  ===============================  =======

Every target passed at commit 8339ea0. The times are those of the whole
target, each started alone after the one above it, beginning from an empty
``build/eco`` with the base netlist ``build/cru/1_synth.v`` already written.
About 3.5 s of each is make reading the project's makefiles. Every step ran
at 2 threads.

Logic difference
~~~~~~~~~~~~~~~~

The patch changes the constant that ``cru_config`` returns for an ID read.
That constant reaches only the APB bridge's read data register
``response_data``, and 0x01 and 0x02 differ in bits 0 and 1, so the next
state of ``u_apb_bridge.response_data[0]`` and ``[1]`` must change and nothing
else. ``difference.expected`` lists these two registers. The comparison pairs
every register of the two netlists by name and compares its next state, every
output and every pin of the partitions' black boxes. At commit 8339ea0 it
found a difference and wrote::

  compare points: 6853 of 6853 compared, 0 undecided

  Points whose function differs (2):
    register u_apb_bridge.response_data[0]
    register u_apb_bridge.response_data[1]

  PASS the patch changes exactly the expected points

The patched top synthesizes to 5,562 cells against the base's 5,655, with
the same 1,364 flip-flops. The layout change is made on the routed base
database of ``cru_b0``, not from this netlist, which serves the difference
and the proof alone.

Bench runs
~~~~~~~~~~

``eco-bench`` runs the register run of the top's bench four times, and its
results are given in the Top-level testbench document, section "B0 revision
ID". ``eco-unit-registers`` runs the copy's unit register bench, which expects
0x4352_5502 at address 0x0FC and 0x0FF, after a main reset and after an APB
reset. It passed at all three clock ratios of its makefile.

``signoff run --only lock,design,bench -j 2`` on a copy of the B0 top's
configuration whose ``design`` was the copy's description passed the design
check (14 of 14 items) and the bench (16 of 16 items in 222 s, 1.0 hits per
bank cycle and a hit latency of 9 cycles) at commit 8339ea0. The build log shows the
copy's ``rtl/cru_config.sv`` and ``tb/cru_model_pkg.sv``. Its lock check
failed, because the project did not yet hold the locked limits of
``cru_b0_eco``.

Cases that must fail
~~~~~~~~~~~~~~~~~~~~

=========================  ===========================================  ==========================================
Target                     Case                                         What the check printed
=========================  ===========================================  ==========================================
``test-eco-source``        the patch with its context line of the ID    ``Hunk #1 FAILED at 47``, and no copy
                           address changed to ``10'h03E``               was left
``test-eco-equiv``         the base netlist against the patched RTL     a difference, first at
                                                                        ``apb_prdata[0]``
``test-eco-difference``    a copy whose ID is 0x4352_5506, which also   three registers, ``FAIL unexpected
                           sets bit 2                                   difference: register
                                                                        u_apb_bridge.response_data[2]``
``test-eco-difference``    the base netlist against itself              no point, both expected registers missing
=========================  ===========================================  ==========================================

Not covered here
~~~~~~~~~~~~~~~~

The difference and the proof judge synthesized netlists of the top. The
netlist of the ECO layout must be proved against the patched RTL on its own.
The copy is checked against its checksums only when make is run, so a hand
edit inside ``build/eco/b0_revision_id/src`` stays until a source changes or
the copy's ``design.json`` is removed.
