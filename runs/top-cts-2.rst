top-cts-2: trials of the tree and global-route changes after top-route-3
===========================================================================

Three changes aimed at the misses of top-route-3 were tried on the placed database of top-route-2 (the stages
from placement repair on, in a scratch folder, 7 or 8 threads), each judged at the tree or at global route
before any routing. A clean-clone ``make signoff`` was also started and stopped after the tile.

Clock buffer downsizing (top-cts-2, not kept)
---------------------------------------------

The tree builder sizes nearly every buffer BUFx12, including leaves with 2 fF of load and the 175 delay buffers
in series ahead of the top's registers. Right after the tree was built, each buffer was swapped for the smallest
size that kept its own output's arrival within 1 ps at SS and FF. On the tree of top-route-2 that downsized 810
of 1,881 buffers (741 to BUFx8, 63 to BUFx4) and took the top's clock power at SS from 13.2 to 11.2 mW
(``report_power``, default activity). In the full stage the drift did not stay at 1 ps: the register arrivals
that set the west SRAM branch moved 116 ps earlier (target 248.2 ps against 364.5 ps before), and hold at FF was
-258.3 ps before repair and -67.4 ps (TNS -2,954 ps) after it, against +4.4 ps on top-route-2. The change was
taken out. A downsizing that holds the arrival at every sink, not only at each buffer, is still open, and with it
the one-polarization power ratio. A probe on rebuild-1's tree that downsized leaf buffers alone (512 of 893),
checking the arrival at each leaf's own registers, saved 1.1 mW at SS but moved other registers' arrivals by up
to 77 ps through their parents' load; it did not go into the flow either.

Port registers behind clock gates
---------------------------------

u_feed/coef_taps[334], 63 ps ahead of the mean at SS in signoff, is the first register of a scan chain and so a
port register in the functional mode, behind the coefficient gate of slot 6. The tree stage now moves such a gate
so that its port registers centre on the mean, where its other registers stay inside the inner window::

    port registers: gate u_feed/g_coef[6].port_gate/icg moves +67.5 ps

With the port window narrowed to 30 ps the tree stage moved 40 gates, and hold after the tree's repair was -27.5
ps (scan paths from u_feed's coefficient registers into u_regs, behind the cloned late gates); setup was -11.0 ps
against -16.2 ps on top-route-2. The window went back to 35 ps.

Clones of clock gates
---------------------

The 680 ps slew on three test enables in signoff comes from clock gates that the tree builder cloned
(``Clock net "clonenet_1_u_regs/active_clk" has 72 sinks`` at the start of the tree stage). The clones' SE pins
join the original gate's net of the scan enable's tree, far from it, and the functional mode holds scan_en at 0,
so no repair sees that wire. ``repair_timing -skip_gate_cloning`` was tried first and stopped the tree stage with
``[ERROR STA-0576] -repair_tns '1wires' is not between 0 and 100``, and a guard on the gated nets in placement
repair changed nothing, since the clones come from the tree builder. Each clone now gets a buffer of its own
beside the net's driver. Inserted at global route, before repair, its unrouted net crashed setup repair; inserted
after repair, the router's callbacks crashed legalization (``grt::GlobalRouter::addDirtyNet``). It now goes in
at the tree stage, before legalization.

Slew margin at global route (top-grt-3, not kept)
-------------------------------------------------

signoff read slew up to 451 ps on long u_feed and u_collect nets of top-route-3, where the flow's own extraction
read none over 320 ps. A 40% slew margin at global route found 721 violations, added 1,143 buffers and resized
177 cells; setup before repair went to -56.8 ps (TNS -513.3 ps) against -36.3 ps on top-route-2, and hold repair
to a 15 ps margin then inserted 10 buffers for 3,041 endpoints and stopped (``RSZ-0064``). The margin was taken
out; those slews stay open.

Tile in a clean-clone rebuild (tile-signoff-2)
----------------------------------------------

``make signoff`` in a clean clone of ea8db39 rebuilt the tile (8 threads) and ran its signoff, which ended::

    FAIL  electrical   12 of 13 items passed, 52 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    SIGNOFF FAIL nsq_tile (not signed off): 25 passed; failed: electrical

The tile's placement repair buffered its ports while scan_en was held at 0, which ``buffer_ports`` skips, and
tile-signoff-1 ran before this signoff version checked port buffers. Placement repair now frees scan_en before
``buffer_ports``. The rebuild was stopped there and started again on the fixed flow.

The buffer beside the original driver did not serve: on rebuild-1's tree the clones sit up to 250 um east of
their originals, and a BUFx4 there left 450 to 555 ps on the clones' test enables (465 ps at global route in
top-grt-4). Each clone's test enable now joins the scan enable net of the nearest register instead, which read
54 to 62 ps on the same tree (placement parasitics, scan_en free).
