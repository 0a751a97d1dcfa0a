top-route-5: detailed route of top-exp-16, stopped after two passes
=====================================================================

The revised top had not been routed in detail. This run took top-exp-16's global route (overflow 174 in
the router's table, 1 in its congestion report; setup -295 ps at SS) through the committed detailed-route
stage on 14 threads, to learn whether the router converges on the revised spine and pins. Timing was not
close enough for a sign-off candidate, so the run was judged only on its markers.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-4 (earlier RTL)
     - top-route-5
   * - 0
     - 39,838 violations, 54 minutes, 23.4 GB
     - 109,028 violations, 37.5 minutes, 24.7 GB
   * - 1
     - 11,189 violations, 60 minutes, 24.9 GB
     - 69,776 violations, 41.8 minutes, 26.7 GB

After pass 1 the markers stand on M2 to M4 (the router's table, count by layer):

.. list-table::
   :header-rows: 1

   * - kind
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - M6
   * - short
     - 5,964
     - 567
     - 4,932
     - 192
     - 4,905
     - 139
     - 1,224
     - 692
   * - end-of-line keep-out
     - 8,643
     - 
     - 6,753
     - 
     - 11,161
     - 
     - 3,129
     - 982
   * - metal spacing
     - 1,454
     - 
     - 3,802
     - 
     - 1,541
     - 
     - 569
     - 195
   * - cut spacing
     - 
     - 
     - 
     - 2,345
     - 
     - 1,744
     - 
     - 

A pass removed about a third of the markers, against three quarters in top-route-4, so the route would not
have ended within the session and was stopped. It was started again with a marker report after every pass
(``-drc_report_iter_step 1``, the same passes at the same thread count gave the same counts) and stopped
again after pass 1, once the map below was read.

Marker map
----------

The router's report after pass 1 lists 41,152 markers (it writes at most 10,000 of a kind, so end-of-line
keep-out and shorts are cut off). Half of them lie within 50 um of the west edge, and most of those in a
corner 15 um wide and 30 um tall:

.. list-table::
   :header-rows: 1

   * - area (um)
     - markers
   * - x = 0 to 50
     - 20,667
   * - of those, x = 5 to 20 and y = 145 to 175
     - 13,868
   * - rest of the spine's south edge (y = 140 to 160, W lanes and clamp banks), each 50 um column
     - 400 to 3,500
   * - upper half of the west spine (y = 180 to 228, x = 0 to 368)
     - 1,593

The nets named in the corner are ``cmp1_data`` (3,179), the input stage's outputs ``steer_data`` (3,062),
unnamed repair and hold-cell nets (18,514), the supplies, port 0's first W lane and the entries' gated
clocks. Stream 1's pins stand at y = 138 to 168 um, at the bottom of the west edge, and its input stage is
placed in the same rows (1,165 of its cells at y = 150 to 170 um), beside port 0's first W lane at the
spine's south edge. Streams 0 and 2, whose pins and stages stand higher, have few markers. The convergence
is therefore limited by one corner, where stream 1's input stage, its hold cells and port 0's W lane 0 are
packed into the bins filled to 0.8 to 0.94 (below). Candidates for the next placement, in this order: a
region for each input stage that reaches 60 um from the edge at about half fill, port 0's W lanes started
east of the input stages, and fewer hold cells on the compositor inputs (a clock branch that takes the
entries early).

Placement density
-----------------

All standard cells stand in the spine (90 um tall in the west half, 45 um under the notch), at 55.9% of
the core's free area overall. Counted in 10 um bins on top-exp-16's global-route database, the densest
bins are filled to 0.8 to 0.94 with 15 to 20 signal pins per um2: the input stages at the west edge
(x = 0 to 50 um, y = 150 to 210 um), then the AXI4 lanes and clamp banks along the spine's south edge
(y = 140 to 160 um).

The west bins are mostly hold cells. The tree stage's hold repair left 4,227 HB4xp67 cells, 2,458 of them
within 100 um of the west edge, on the compositor inputs (1,627 into the three input stages) and on slice
outputs into the W lanes (1,111). On the tree's database with placement parasitics, the first 301
compositor data inputs have a mean hold slack of +41 ps at FF (worst +7 ps) and +135 ps at SS (worst
+65 ps). Their entries are clocked 34 ps (FF) and 54 ps (SS) after the reference register's early arrival,
so each input got one HB4xp67, which is 60 ps at FF and 133 ps at SS on ``cmp1_data[100]``, and the
same cell stands on the input's setup path. That is the compositor input class at global route (-210 ps).

Two changes to the tree stage, each run from top-exp-16's stitched database through the tree and global
route at 4 threads, were tried against this and are not kept:

.. list-table::
   :header-rows: 1

   * - figure
     - top-exp-16
     - top-exp-18: hold cells HB1xp67 and HB2xp67 only
     - top-exp-19: input-stage entry groups balanced 25 ps ahead of the mean
   * - hold cell insertions reported by the tree stage's repair (RSZ-0032)
     - 1,859 (4,227 cells in the database)
     - 5,415
     - 64
   * - after the tree's repair: setup at SS, hold at SS and FF (ps)
     - -38.9, +0.8, +0.4
     - -81.2, +0.8, +0.6
     - -142.6, -75.5, -62.1
   * - gated registers at SS after the balance: range, more than 47 ps from the mean
     - 738.7 to 800.1 ps, 0
     - as top-exp-16
     - 726.4 to 837.3 ps, 1,108
   * - global route: setup at SS, compositor input class
     - -295.4 ps; -209.9 ps, 144 endpoints
     - -249.1 ps; -207.8 ps, 217 endpoints (overflow 173, the stage's gate stops)
     - stopped after the tree

Smaller hold cells gave the same compositor input class with more endpoints and cells. The balance takes a
group more than two steps late up one stage, which for a clock-gate copy joins it to the net of the buffer
above. With the 25 ps lead, 189 groups moved (13 in top-exp-16), the buffers above them slowed under the
added gates, and the gated registers spread to 111 ps. A lead for the entries needs its own clock branch,
taken early from the west tap, rather than the balance's steps.

A first try at the corner (top-exp-20) put a soft placement blockage over it above the lane's region
(x = 0 to 25 um, y = 155 to 178 um) for the timing-driven global placement, and ran placement, stitching
and the tree from top-exp-16's grid database at 4 threads. The placed corner thinned (the bin at 10, 160 um
from 0.70 to 0.33 of its area), but after the tree's hold cells and legalization the corner's lower bins
stood at 0.79 to 0.93 again (0.81 to 0.92 in top-exp-16), and the die still had 14 bins over 0.8. After
the tree's repair setup was -58.5 ps (TNS -1.9 ns) against -38.9 ps, and hold at FF -9.9 ps against
+0.4 ps, with 792 hold cell insertions. The blockage is not kept: the hold cells, placed by legalization
beside their loads, refill the corner whatever the global placer does, so they have to go first.

Open after this run: the placement change in the west corner and a detailed route that ends; the hold cells
on the compositor inputs; the worst setup class (``u_steer1``'s read pointer into ``u_slice3``). The
scripted ECO stage has not run on a routed top.
