Equivalence of the layout netlists
==================================

The last database of each level's layout flow is written as a Verilog
netlist and proved equal to the RTL with ``make equiv-final-LEVEL``. The
netlist holds everything that layout changed after synthesis: every
flip-flop swapped for its mux-D scan twin and stitched into the chains, the
clock tree buffers, the hold buffers and the repair buffers. Taps, end caps
and fill are left out, since they have no signal pin.

The proof is made in ``func``. ``scan_en`` is held at 0 and ``scan_out`` is
taken off both designs, because the RTL ties ``scan_out`` to 0 and the chains
exist only after layout. The SRAMs, and at the top the five partitions, are
compared at their pins. Registers are matched freely after power-up (mode
replace), with the synthesis stages as hints, and 4 threads.

Before the proof, the netlist is followed back through the input sums of
every layout stage to the synthesized netlist, and the RTL hashes in the
synthesis record are compared with the RTL from which the reference is read.
The check stops when any link differs. The RTL of the checkout is newer than
the RTL synthesized for ``cru_order`` and the top, so those two were proved
against an export of the commit whose RTL files match the record
(``EQUIV_SOURCE``).

Results
-------

==========  ========  ============  ============  =========  =====  ========  =======  ======
Level       Database  Its sha256    Netlist       RTL        Time   Outputs   Box      Peak
                                                             (s)              pins     (MB)
==========  ========  ============  ============  =========  =====  ========  =======  ======
cru_slice   6_eco     869619c4c0e1  6e32b9b1faaf  612d58c    9      278       706      1,022
cru_order   6_eco     26da743a58f6  fd2ba5d45d3e  3d25f6e    16     635       0        1,809
cru         3_place   9726aed7d336  d470ef41c604  d0fc785    1      1,009     3,047    355
==========  ========  ============  ============  =========  =====  ========  =======  ======

The databases are those in the checkout's build on 24 December, the
partitions' from the same netlists as run route-3. The RTL column names the
commit whose RTL files match the synthesis record.

Every level passed with exit 0. The slice's verdict line reads::

  EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants:
  scan_en=0; the golden powers up in whatever state serves; coarse_cells: true (...);
  boxes, compared at their pins alone: 6

Counted by instance name, the routed slice netlist holds 8,691 scan
flip-flops, 395 clock tree buffers, 7,372 hold buffers, 3,369 buffers and
inverters from timing repair and 380 gates that repair mapped anew.
``cru_order`` holds 9,193, 497, 5,778, 9,167 and 3,884 of them. The placed
top holds 1,256 scan flip-flops, its 10 synchronizer flip-flops and 4,325
buffers from placement repair, and has no clock tree yet. An earlier slice
database, made from netlist ``02c7dee36893`` (RTL of ``c37941f``), also
passed, in 7 s.

Failing cases
-------------

``make test-equiv-final`` turns the first AND2x2 of the slice netlist above
(instance ``_34657_``) into an OR2x2. The check ended in exit 1 after 30 s
with ``NOT-EQUIVALENT`` and 8,303 differing points, the first at an address
pin of the way-0 data SRAM of bank 0, and the target passed.

The origin check failed twice on real states of the shared build while the
partitions were rebuilt. Once ``5_1_grt.odb`` of the slice was older than its
sums, because the global route was still running. Once the new ``cru_order``
netlist had been synthesized from other versions of ``cru_lane.sv`` and
``cru_response_collect.sv`` than the checkout held.

The ``cru_order`` database of netlist ``0069bcf9c946`` (RTL of ``98f491a``)
was proved without hints, because the synthesis stages of that netlist had
already been replaced. The run ended in exit 2 (no answer) after 102 s, with
no relation found between the registers. Such an end fails the target.

What is not checked
-------------------

* The scan chains themselves and the ``shift`` mode. ``scan_out`` is off both
  designs and ``scan_en`` is held at 0, so neither the chain order nor the
  partitions' ``scan_out`` bits that pass through the top are compared.
* The top was proved on its placed database only, because it does not route
  yet. It has no clock tree, and its own ``6_eco`` netlist is unproved.
* The top runs with ``control_rule: off``, so glitches on clocks and resets
  and the crossings between ``clk`` and ``pclk`` are not judged.
  ``cru_order`` runs with ``golden_x: dont_care``, so an x of the RTL (reads
  past the end of the 24-entry queue arrays) may take any value.
* The ``cru_order`` and top netlists were proved against the RTL of
  ``3d25f6e`` and ``d0fc785``. The later changes to ``cru_lane.sv`` and
  ``cru_response_collect.sv`` were not proved against these layouts.
* The landing checks do not call ``make equiv-final`` yet.
* The failing case changes one gate in the slice only.
