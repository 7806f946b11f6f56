Slice SRAM arrangement
======================

The slice master is 136 x 165 um and holds six SRAMs: per bank two
``fakeram_256x128`` data SRAMs (16.72 x 84 um) and one ``fakeram_256x64``
tag SRAM (16.72 x 42 um), with every signal pin on the left edge on M4. The
plan asks for the macros along the slice's outer (west) edge, with their
pins facing the bank logic, each bank's data SRAMs facing each other across
the compare and select logic, the tag SRAM beside them and the south edge
left to the AXI4 logic.

Cause
-----

Two data SRAMs stacked are 168 um tall, more than the 165 um outline, so a
bank cannot have both ways in one column on the west edge. Turning the
macros by 90 degrees would make them fit in height, but their M4 pins would
then lie on a horizontal edge, across the direction of the M4 tracks, and
every pin would have to be reached by a via from M5. That was judged too
risky for the 1,346 SRAM pins of a slice and was not tried.

Decision
--------

The macros stay upright, in R0 or MY only. The four data SRAMs stand in one
row under the north edge, starting at the west edge, and the two tag SRAMs
stand under the outer ways, so the macros form an inverted U along the west
and north edges.

========================  ======  ==========  ==================  ===========
SRAM                      Orient  Pins face   x (um)              y (um)
========================  ======  ==========  ==================  ===========
bank 0 way 0              MY      east        1.08 to 17.80       80.16 up
bank 0 way 1              R0      west        39.37 to 56.09      80.16 up
bank 1 way 0              MY      east        57.19 to 73.91      80.16 up
bank 1 way 1              R0      west        95.47 to 112.19     80.16 up
bank 0 tag                MY      east        1.08 to 17.80       37.06 up
bank 1 tag                R0      west        95.47 to 112.19     37.06 up
========================  ======  ==========  ==================  ===========

Each bank's ways face each other across a 21.6 um channel, which holds the
tag compare, the nibble and way select, the bump datapath and the hold
buffers at the SRAM inputs. The tag SRAM faces the same channel from below
its outer way. The two banks stand back to back, 1.1 um apart, and each
tag SRAM stands 1.1 um below its data SRAM. The SRAMs carry M4 up to their
edges, and in the first placements, where the banks stood 0.02 um apart and
the tag SRAMs abutted the data SRAMs, the routed slice broke M4 spacing
between them (Clock tree and routing of the partitions gives the count).
The south 37 um of the slice, and the region between the tag SRAMs, take the AXI4
port, the miss buffers and the writeback buffers. The 21.6 um channels are
wider than the 14 um that a row needs to get a tap, and no row piece under
14 um is kept. Macro origins lie on the M4 track grid so that every SRAM pin
is on a track.

The bank ports (292 pins) lie at the east end of the north edge on M5, from
x = 92.3 um, bank 0 to the west of bank 1 and the clock, reset, scan and
configuration ports at the corner. The 360 AXI4 pins lie along the south
edge on M5, centred. The slice's M5 tracks are offset by 0.028 um, so that
they fall on the top's M5 tracks at both placements, R0 at x = 2 um and MY at
x = 147 um.

Figures
-------

Run place-0, on an earlier slice netlist (33,768 cells, 8,240
flip-flops), and run place-1 (netlist ``b6be4376d40a``, 32,662 cells, 8,311
flip-flops), both with this arrangement:

=====================  ========  ========
Figure                 place-0   place-1
=====================  ========  ========
setup WNS (ps)         -25.0     0.0
setup TNS (ps)         -61.8     0.0
cell area (um2)        6,154     6,125
utilization            58.7%     58.6%
=====================  ========  ========

The worst path of place-0 ran from the register of ``rsp_miss_revoke`` in
bank 0 to its output pin at the north-east corner (-25.0 ps), against an
output budget of 470 ps. In place-1 the worst endpoints are the miss buffer
data registers of bank 1 (+1.7 ps), and no output path is among them.

Unmet
-----

The floorplan check fails the slice in place-1 on two targets. The
utilization is 58.6%, 3.4 points under the 62% that the outline was sized
for, because the netlist's cell area (6,125 um2 placed) is below the plan's
estimate of 6,860 um2. Each of the four scan chains holds 2,077 or 2,078
flip-flops, over the 2,000 that a chain may hold, because the slice has
8,311 flip-flops and only four chains (``SLICE_SCAN_CHAINS``).
