top-exp-21 to -26: the input stages of streams 0 and 1 fenced at the west edge
==============================================================================

The detailed route of top-exp-16 (top-route-5) left a third of its markers in a corner at the west edge
(x = 5 to 20 um, y = 145 to 175 um), where stream 1's input stage stood in the rows of its own pins, beside
port 0's first W lane, and its hold cells and port buffers filled the 10 um bins to 0.8 to 0.94. Six
placements on top-exp-16's power grid database (the same netlist, floorplan and grid) gave the input stages
regions of their own. Each ran placement, stitching, the tree and global routing on its branch of the flow
at 4 threads, and was judged at the tree and at global route.

Density is counted in 10 um bins of standard-cell area after the tree stage. Hold cells are the delay cells
(HB1 to HB4) in the tree stage's database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS (ps)
     - after the tree: setup WNS, hold WNS FF (ps)
     - hold cells (west of 100 um)
     - bins over 0.8 (largest)
     - global route
   * - top-exp-16
     - none
     - -16.5
     - -38.9, +0.4
     - 4,227 (2,458)
     - 14 (0.94)
     - overflow 1, setup -295.4 ps
   * - top-exp-21
     - each of the three stages' registers in a band 60 um deep at the west edge
     - -308.1
     - stopped
     - 
     - 
     - 
   * - top-exp-22
     - streams 0 and 1 only, bands 45 um deep
     - -16.5
     - -27.0, -0.2
     - 3,056 (1,284)
     - 10 (0.93)
     - stopped, overflow not cleared after 25 minutes
   * - top-exp-23
     - top-exp-22 with the W lanes filled to 0.35
     - -1.8
     - -69.2, +2.7
     - 3,819 (1,791)
     - 14 (0.99)
     - stopped
   * - top-exp-24
     - top-exp-22 with each stage's read multiplexer in its band
     - -16.5
     - -43.8, -10.5
     - 3,746 (1,962)
     - 15 (0.98)
     - overflow 23,036, setup -364.8 ps
   * - top-exp-25
     - top-exp-24 with the band filled by rank
     - -16.5
     - -25.9, +1.9
     - 3,313 (1,613)
     - 9 (0.93)
     - overflow 9,029, setup -340.3 ps
   * - top-exp-26
     - bands along the fed slices' in_data pins
     - -16.5
     - -47.2, +1.5
     - 4,073 (2,313)
     - 7 (0.93)
     - overflow 176 (1 in the report), setup -122.1 ps

top-exp-21 fenced all three stages' registers. Stream 2's stage then stood 370 um from its leg, and the
leg's ``in_ready`` reaches the stage's full flag in the same cycle: four endpoints at
``u_steer2.u_input.full_q`` failed by up to 308 ps at placement, so stream 2's stage stays beside its leg.

In top-exp-22 the bands held only the registers, since the stage's multiplexer cells have no name of the
stage. The multiplexer stood in a column just east of the bands (one 10 um bin at x = 50 um held 289
NAND2x1, 280 INVx1, 245 OA21x2 and 290 BUFx2 cells with 2,698 pins), and the global router took its ten
rounds without clearing the overflow, then dropped the trunk's spacing rule (GRT-0273) and began again.
The run was stopped. The hold cells fell by a quarter, because the entries no longer stand right at their
pins. top-exp-23 also filled the W lanes to 0.35 instead of 0.5. That made the lanes taller but left their
bins as full once the tree's cells joined them (0.99 at x = 360 um, the slice gap), and setup after the
tree fell to -69 ps, so it was not kept.

top-exp-24 took the multiplexer into the band, as the free logic in front of the in_data pins of the
slices that the stage feeds (2,729 cells and 521 um2 a stage). Each band was filled by mapping the cells'
span onto it, and a few select buffers that the placer had put toward the slices stretched that span, so
the band's western 30 um held 0.8 to 0.98 and its eastern 15 um almost nothing. Filled by rank in x and in y
(top-exp-25), the largest bin after placement is 0.86 (at the slice gap, not in the west). Both runs
overflowed the global route in the west, all of it horizontal::

   top-exp-24: overflow 23,036, 22,974 of it at x = 0 to 50 um (horizontal 22,896)
   top-exp-25: overflow 9,029, 9,021 of it at x = 0 to 50 um, most at x = 40 to 60 um
   srcs: ... net:steer_data\[813\] ... net:cmp2_data[21] net:cmp2_data[219] net:cmp2_data[197] ...
   comment: capacity:30 usage:31 overflow:1

The two bands together filled the west edge from the W lanes to the north clamp bank, and stream 2's 533
inputs, which cross the west edge to its stage beside the leg, had to pass through both stages' wiring. In
top-exp-16 they passed in the nearly empty rows between the two stages (y = 175 to 200 um).

top-exp-26 keeps that passage open. Each band runs along the in_data pins of the nearer slice that its stage
feeds, as wide as their span from the edge (to x = 87.4 um, over ``u_slice2`` for stream 1 and under
``u_slice0`` for stream 0) and as tall as a fill of 0.35 needs: y = 156.3 to 173.9 um above the W lanes and
206.8 to 224.4 um below the north clamp bank. After placement the west bins hold 0.3 to 0.6 and the rows
between the bands under 0.12.

Global route of top-exp-26
--------------------------

The global route cleared its overflow in its first ten rounds (6 minutes 48 seconds), as top-exp-16's did::

   M6             1613159        502275           31.14%             2 /  0 / 176
   Total         13468983       3676161           27.29%             2 /  0 / 176

Failing setup endpoints by class at global route, and after the stage's legalization and reroute (worst ps,
endpoints):

.. list-table::
   :header-rows: 1

   * - class
     - top-exp-16
     - top-exp-26
   * - clamp enables
     - -56.4, 15
     - -112.9, 35
   * - compositor inputs
     - -209.9, 144
     - -28.4, 6
   * - W outputs
     - -134.8, 260
     - -180.1, 233
   * - other
     - -295.4, 258
     - -122.1, 224
   * - setup WNS at global route, after the reroute
     - -295.4, -295.4 ps
     - -122.1, -180.1 ps
   * - hold WNS at FF, TNS
     - -21.6 ps
     - -29.2 ps, -5.2 ns

The compositor inputs and ``u_steer1``'s read pointer into ``u_slice3`` (the worst class of top-exp-16) are
no longer limiting, since their wires no longer detour around the corner. The W outputs are now the worst
class: ``axi0_wdata[357]`` spends 303 ps on the wire from its port buffer (BUFx3, 61.6 fF, 923 ps of slew at
the pin), which the global router sent around rather than straight across ``u_slice2`` on M7. The clamp
enables fail by up to 113 ps. Both are left to the routed timing and the ECO. The tree stage's slice pad
names in this database still carry the pad dictionary (fixed in the flow after this run), which matters
only for a netlist written from it.

The database went on to detailed routing (top-route-6).

The floorplan check (``make check-floorplan-top``, run on top-exp-26's placed database) holds 24 of 25 items,
with the same miss as top-exp-16: cells under ``u_slice1``'s pins fill 92.8% of a 5 um window of the bank
rows.
