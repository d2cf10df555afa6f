power-breakdown-2: where the power goes with polarization Y off, on rebuild-4
=============================================================================

``make power-breakdown`` (``scripts/power_breakdown.tcl`` as at 129a9e1, unchanged since) in rebuild-4's clean
clone, on its final netlists and SPEF and the three traces that its ``make power`` wrote; make was given ``-o``
for the traces, so the simulations were not run again. One OpenSTA process on one thread, 365 s. The tables add up
to ``make power`` of rebuild-4: workload 144.078 mW, one_pol 87.096 mW (60.45%), idle 13.313 mW (9.2%).

The run must lose 0.65 mW of one_pol power at unchanged full load to reach the limit, and about 2.1 mW to reach
59%.

What changed since power-breakdown-1 (rebuild-3)
------------------------------------------------

Power in mW at TT, one_pol run, the part that serves Y alone:

.. list-table::
   :header-rows: 1

   * - Row
     - rebuild-3
     - rebuild-4
   * - u_in_stage, other logic
     - 0.550
     - 0.178
   * - top: other logic
     - 1.843
     - 1.459
   * - u_feed, other logic
     - 1.103
     - 1.151
   * - tiles: registers, gated
     - 0.683
     - 0.686
   * - tiles: other logic
     - 0.922
     - 0.873

The zero load of a disabled rail's input lanes (b78e817) took the input stage's Y logic down by 0.37 mW, but
``u_feed``'s Y logic did not move. Its cause is the one that power-breakdown-1 gave for the feed: the capture lanes
``u_feed/g_capture[bank].g_lane[rail]`` of a disabled rail are gated off and keep what they last loaded, a
different value in each of the eight banks, and the rotation mux (``word = capture_word[bank]``, the bank
changing with the read step) keeps switching the Y bytes into the gated rotate lanes. The input stage's lanes
are now zero, but the input banks' Y columns are written only through the Y write lanes, so the stale Y words in
the banks stay.

The rows that every run pays, in mW:

.. code-block:: none

   tiles: tree above the gates        2.581    tiles: tree to ungated registers   1.653
   top: tree above the gates          3.752    top: tree to ungated registers     1.555
   tiles: tree between gates          1.613 (every busy cycle; 0.001 in idle)
   u_in_stage, hold buffers to logic  0.649 in idle (X and Y), on in_data ahead of the lanes

Next causes, by size
--------------------

#. ``u_feed``'s Y capture lanes: 1.15 mW. Loading zero once into the capture lanes of a disabled rail, as the
   input stage does, would hold the rotation mux's Y bytes still. RTL change in ``nsq_feed``; not made.
#. The tile's tree between its root gate and the slot and rail gates: 1.61 mW in every busy cycle, as in
   power-breakdown-1. A root gate per polarization would stop about half of it and the Y registers on
   ``root_clk`` (0.69 mW); an RTL and tile change, not made.
#. The hold buffers on ``in_data`` ahead of the lanes run in all three runs; the input lanes of rebuild-5 sit at
   the mean at FF as well, which changes their number (not yet measured).

Items 1 and 2 together come to about 2.3 mW on these estimates, which would take one_pol to about 84.8 mW
(58.9%).

Not run or not checked
----------------------

* The causes of item 1 were read from the RTL and the tables; no net was traced in the simulation.
* The split of the tile's tree between polarizations is an estimate from the sink counts, as in
  power-breakdown-1.
