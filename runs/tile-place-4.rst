tile-place-4: history tap masks registered
==========================================

The worst path of tile-place-3 (-1.9 ps at SS) started at the first-word flags of ``nsq_tile_feed``. The mask that
clears a history tap's error at a block start was an OR of those flags formed after the flops, then sent through
an AND3, an AND3 and an inverter of fanout 7 to the taps of all four engines of the slot, about 218 ps before the
tap's own multiple select and 16-bit add.

The RTL of e31b88a decodes the mask one cycle early from the inputs of the flag stages and registers it in each
engine, one flop per tap and rail (40 in the tile), so each register drives one tap. The tile bench and a private
comparison against the old RTL over 11 seeds gave identical codes. ``make tile-place`` then ran on the unchanged
flow at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-place-3
     - tile-place-4
   * - Synthesized cells
     - 19,082
     - 19,127
   * - Placed cell area (um2)
     - 2,668
     - 2,644
   * - WNS at SS (ps)
     - -1.9
     - +39.8
   * - TNS at SS (ps)
     - -3.8
     - 0
   * - Hold WNS at FF (ps)
     - +11.8
     - +11.7

The new worst path (+39.8 ps, 20 levels) starts at the loop's SLVT error register, whose inverter of fanout 9
and BUFx5 of fanout 14 feed every history tap of the engine, and ends at ``history[2].stage/partial_out[15]``.
All 30 worst endpoints start at that register, so splitting its fanout is the next step if the clock tree takes
the margin. Clocks are still ideal; nothing after placement was run.
