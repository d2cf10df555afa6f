tile-cts-1: first clock tree and global route of the tile
==========================================================

``make tile-cts`` and ``make tile-grt`` ran on the placed tile of tile-place-4 at 8 threads (34011ad). The tree
uses LVT buffers from BUFx4 to BUFx12f with ``-balance_levels``, so the ungated port registers get the same
depth as the flops behind the root gate and the slot and rail gates.

- Insertion delay at SS is 341 to 385 ps over all 2,014 register clock pins (placement parasitics), so the tile's
  view carries about 360 ps that the top must give back by clocking the tile pins early.
- The tree cost 43 ps of setup, from +39.8 to +2.9 ps. The worst path still starts at a history tap mask and ends
  in a history stage's partial sum.
- Hold in the functional mode found 799 endpoints at up to -54 ps, all on SI pins, where the chains stitched by
  location cross gated branches. 1,356 hold buffers (+3.6% area) cleared them.
- With ``scan_en`` free, 46 SE pins stayed at -53 ps, and the resizer inserted nothing:

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  The functional SDC gives ``scan_en`` the core clock's 455 ps input budget, so any hold buffer on the enable
  breaks its setup. That setup does not exist in either sign-off mode (the functional mode holds the enable at 0,
  and shift runs at 10 ns), so the second hold pass now runs with ``-allow_setup_violations``, in the tree stage
  and again at global route (e234eab).

.. list-table::
   :header-rows: 1

   * - Figure
     - first run
     - with the enable repaired
   * - Setup WNS at SS after the tree (ps)
     - +2.9
     - -1.7
   * - Hold WNS at FF, shift paths included (ps)
     - -53.1
     - +6.0
   * - Hold buffers (tree stage)
     - 1,356
     - 1,360
   * - Setup WNS at SS after global route (ps)
     - +0.3
     - 0.0
   * - Hold WNS at FF after global route (ps)
     - +5.2
     - +6.0
   * - Global route overflow
     - 0
     - 0
   * - Utilization
     - 64%
     - 64%

Global route is clean on M2 to M6, with M3 the busiest layer at 50% and M6 under 1%. The repair at global route
resized 21 cells for setup and added 424 hold buffers. The first detailed route of this database was stopped
unfinished when the enable's hold was found, so no routed figure belongs to the first run.
