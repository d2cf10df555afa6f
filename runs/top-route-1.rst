top-route-1: the top on the routed tile's views, with a 25 um spine
===================================================================

The top was rebuilt from synthesis (RTL of 3c8a83a) against the views of tile-route-1, with the flow of the top's
tree and global route stages, at 8 threads. The tree stage ended at -18.7 ps of setup (TNS -51.1 ps) and +2.9 ps
of hold, with placement parasitics. Global route then did not converge:

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 31/100

after 45 minutes, each iteration slower than the one before. The earlier run of the same stage on the placed
tile's views (top-cts-1) had needed 12 extra iterations and ended with no overflow.

The cause is the tile's abstract. Written from the routed tile, it blocks M1 to M6 over the whole tile, while the
placed tile's abstract had left M2 to M4 mostly open. The top can now cross a tile on M7 alone, and M7 runs
north-south, so every east-west wire between the west banks, the tiles and the north-east region must run in the
25 um spine or along the die edges. The specification's estimate of about 600 spine wires left out the eight code
buses that run back east in the same spine, and its 910 tracks counted M4 and M6 only.

The run was stopped in global route, and the spine was widened to 45 um (top-route-2). No routed figure belongs to
this run.
