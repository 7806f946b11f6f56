Partition interfaces
====================

The top ``cru`` holds the per-bank crossbar multiplexers and registers, the
APB bridge, the configuration registers, the counters and the reset
synchronizers. ``cru_order`` (instance ``u_order``) holds the decode lanes,
the pending-bump queue, the bump sequencer, the epoch counters, the free and
write-hazard ports, the bank arbitration and the response collection.
``cru_slice`` (instances ``u_slice0`` to ``u_slice3``) holds two banks and
one AXI4 port. Buses that repeat for each lane or bank are flattened, lane
or bank 0 in the lowest bits. Global bank ``b`` is bank ``b mod 2`` of slice
``b / 2``.

Every signal that crosses a partition edge is driven by a register and is
registered again where it arrives. The configuration is registered once more
inside each partition before any logic uses it. The write-hazard ports come
from the middle of the die's south edge, about 350 um from ``cru_order``, so
the top registers them near their pins in both directions, and the hazard
port's skid buffer allows for the two extra cycles.

Schedule
--------

The grant of cycle ``g`` (cycle 3 of a check) is loaded into the grant
registers of ``cru_order`` at the end of cycle ``g``. The table gives what
happens to a bank operation granted in cycle ``g``.

=======  ==========  ======================================================
Cycle    Level       What happens
=======  ==========  ======================================================
g        cru_order   grant register and lane or sequencer output register
g+1      cru         bank request register (crossbar)
g+2      cru_slice   SRAM inputs driven from the request register; the SRAMs
                     capture the read at the end of the cycle
g+3      cru_slice   SRAM output, tag compare, way select, nibble select,
                     loaded into the lookup register
g+4      cru_slice   color compare, loaded into the bank response register;
                     a miss enters the waiting list
g+5      cru_order   bank response input register; for a bump or fill, the
                     SRAMs capture the write at the end of this cycle
g+6      cru_order   port output register
=======  ==========  ======================================================

A bump or fill (a read-modify-write operation) granted in cycle ``g``
reserves the grant slot ``g+3`` of its bank, in which nothing is granted to
that bank, and no other bump or fill is granted to that bank in cycles
``g+1`` to ``g+3``. A bump or fill therefore always reads the word after the
previous read-modify-write of its bank has written it. A check granted in
``g+1`` or ``g+2`` reads the word before the write; this is safe because a
check never looks at a granule that a pending free is bumping, and because a
fill only evicts a word whose contents do not change.

Credits
-------

=======================  ======================================================
Credit                   Rule
=======================  ======================================================
waiting credits          16 for each bank, kept by ``cru_order``. A check or
                         bump grant that is sent spends one. The bank returns
                         one for each check or bump that hits, and one for each
                         waiter that leaves its waiting list (``bank_credit``
                         counts 0 to 2 a cycle).
miss-response credits    2 for each bank, kept by the bank. A miss response
                         spends one. ``cru_order`` returns it when it passes
                         the response to its port (``bank_miss_credit``).
writeback credits        4 for each bank, kept by the bump sequencer. A bump
                         grant spends one. Every bump ends in exactly one
                         ``bank_done_valid``, which returns it.
=======================  ======================================================

Top to slice (for each bank in the slice)
-----------------------------------------

=================  ===  ===========  =================================================
Port               Dir  Width        Description
=================  ===  ===========  =================================================
clk                in   1
rst                in   1            synchronous reset from a top register
slice_index        in   2            tied at the top: the slice's number
scan_en            in   1
scan_in            in   5
scan_out           out  5
cfg_tag_base       in   36           tag storage base, bits 39:4
init_start         in   1            pulse: invalidate every tag again
req_valid          in   2            an operation in this cycle
req_op             in   2x2          0 check, 1 bump, 2 fill
req_set            in   2x8
req_tag            in   2x21
req_nibble         in   2x5          granule within the word (check)
req_color          in   2x4          (check)
req_port           in   2x3          requesting port (check)
req_id             in   2x8          check ID (check)
req_epoch          in   2x1          epoch of the check (check)
req_mask           in   2x32         granules to bump (bump)
req_slot           in   2x5          pending-queue entry of the bump (bump)
rsp_ready          out  2            tag initialization done
rsp_hit_valid      out  2            the check of cycle g+4 hit
rsp_hit_revoke     out  2            its answer
rsp_credit         out  2x2          waiting credits returned
rsp_miss_valid     out  2            a response to a check that missed
rsp_miss_port      out  2x3
rsp_miss_id        out  2x8
rsp_miss_epoch     out  2x1
rsp_miss_revoke    out  2
miss_credit        in   2            a miss-response credit returns
rsp_done_valid     out  2            a bump has ended
rsp_done_slot      out  2x5
rsp_done_error     out  2            its write or read failed
rsp_fill_req       out  2            pulse: the bank wants one fill slot
evt_miss           out  2            pulse: a check missed
evt_read_error     out  2            pulse: a read response other than OKAY
evt_write_error    out  2            pulse: a write response other than OKAY
axi_*              -    -            the AXI4 port, as ``axi<s>_`` at the top
=================  ===  ===========  =================================================

The bank answers a granted check in ``rsp_hit_valid`` at cycle ``g+4`` if it
hits. It never raises ``rsp_hit_valid`` in another cycle. After
``rsp_fill_req`` the bank waits for one fill operation before it asks again.

Order to top
------------

=================  ===  ===========  =================================================
Port               Dir  Width        Description
=================  ===  ===========  =================================================
clk, rst           in   1
scan_en            in   1
scan_in, scan_out  -    6
chk_*              -    8x           the check ports, as ``chk<p>_`` at the top
free_*             -    -            the free port, as at the top
whz_*              -    2x           the write-hazard ports as registered at the top:
                                     ``whz_valid`` is a request already transferred
                                     at the pins, with no handshake of its own
cfg_enable         in   1
cfg_region_base    in   31           first word of the region (byte address bits 39:9)
cfg_region_limit   in   31           word after the region
lane_valid         out  8            the lane's check is sent (not held)
lane_set           out  8x8
lane_tag           out  8x21
lane_nibble        out  8x5
lane_color         out  8x4
lane_id            out  8x8
lane_epoch         out  8x1
seq_set            out  8
seq_tag            out  21
seq_mask           out  32
seq_slot           out  5
grant_valid        out  8            bank b has an operation
grant_source       out  8x4          0 to 7: lane, 8: bump sequencer, 9: fill
bank_*             in   8x           the slices' ``rsp_*`` outputs, by global bank
bank_miss_credit   out  8
status_idle        out  1            nothing pending, in flight or queued
evt_check          out  8            pulse per port: a check answered
evt_revoke         out  8            pulse per port: a check answered revoke
evt_unchecked      out  8            pulse per port: answered without lookup
evt_hold           out  8            pulse per port: a check was first held
evt_free_ack       out  1            pulse: a free acknowledged
=================  ===  ===========  =================================================

The top forms the bank request register of bank ``b`` from the source that
``grant_source[b]`` names: a lane's fields with ``req_port`` set to the lane
number and ``req_valid = grant_valid[b] & lane_valid[source]``; the
sequencer's fields with ``req_op`` = bump; or a fill with ``req_op`` = fill.
Fields that an operation does not use are don't-care.
