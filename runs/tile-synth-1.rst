tile-synth-1: first full synthesis of the tile
==============================================

The first full synthesis of ``nsq_tile`` (RTL of 4e5d5e0, flow of 0c91761) ran with ``make synth-tile`` in 26 s on
one core. Yosys reads the RTL with ``read_slang``, keeps every module boundary, maps the flops to the DFFHQN family
(DFFHQx4, SDF and ICG cells barred), keeps the RTL's ICGx1 instances and maps ``nsq_engine_loop`` to SLVT and all
else to LVT, at SS.

Mapping script
--------------

Our first mapping used ABC with a delay script and no area recovery (strash, dch, map, buffer and sizing) on
Kogge-Stone carry chains. It gave 31,245 cells at order 4, three quarters of them in the history taps (637 cells
each) and the dither scaling (850 each). ABC's own script with the delay target, which recovers area after mapping
for delay, gave less than half of that and still met the period before placement:

.. list-table::
   :header-rows: 1

   * - Mapping (order 4)
     - Cells
     - Area (um2)
     - Slack before placement (ps)
   * - Delay script, Kogge-Stone, target 888.8 ps
     - 31,245
     - 3,540
     - +84
   * - ABC's script, ripple carry, target 888.8 ps
     - 13,648
     - -
     - +26
   * - ABC's script, Kogge-Stone, target 700 ps (kept)
     - 14,452
     - 1,825
     - +52

We kept the last. Its target of 700 ps is the period less the uncertainty, clock-to-Q, setup and about 10% for
wires and derates. The slack is from an unplaced STA at SS with the functional SDC (zero wire load).

Cell counts
-----------

``NSQ_ORDER`` is a localparam of ``nsq_pkg``, so ``-G`` and ``chparam`` cannot reach it. ``make synth-tile
NSQ_ORDER=N`` synthesizes from a copy of the package in build/synth/orderN/ with only that line changed, and leaves
the RTL alone.

.. list-table::
   :header-rows: 1

   * - Order
     - Cells
     - Area (um2)
     - Flops
     - SLVT cells
   * - 3
     - 12,224
     - 1,536
     - 1,302
     - 2,044 (16.7%)
   * - 4
     - 14,452
     - 1,825
     - 1,526
     - 1,992 (13.8%)
   * - 5
     - 16,767
     - 2,122
     - 1,750
     - 1,992 (11.9%)
   * - 6
     - 19,082
     - 2,418
     - 1,974
     - 1,992 (10.4%)

Each order adds one history tap to all eight engines, about 2,300 cells. At order 4 an engine has 250 loop cells,
250 in each history tap and 420 in the dither, and the two slot feeds take 2,300. Order 6 comes nearest the
planned 23,000 cells. Placement then adds about 180 port buffers, a few hundred repair buffers and 681 taps and end
caps (14,627 cells and 681 taps at order 4).

``make synth-top-count`` synthesizes ``nsq_top`` with ``nsq_tile`` as a black box and the SRAM from its Liberty
(RTL of 2980a01). It has 26,832 standard cells (431 ICGs and 6,837 flops among them), 12 SRAMs and 8 tiles, in
26 s.

Not checked
-----------

Counts and slacks are before placement, and the tile count at orders other than 4 was not taken further.
