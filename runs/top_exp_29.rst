top-exp-29 and -30: W lanes filled by rank
=========================================

Cause
-----

The dense bins that held most of top-route-6's markers (top-exp-27's record) are there from placement on:
top-exp-26's placed database already has 117 bins of 5 um at 70% cell area or more, 35 of them at 90% or more,
131 of its 166 such bins after the global route stand at y = 140 to 155 um, and half their area is W lane
cells. Mapped at x = 100 to 200 um, the lanes stand in 5 um columns of entry registers and their multiplexers
at 90 to 113% (55 SDFHx1 and 16 OA222x2 in one bin) beside bins with no cell at all. The placement stage sets
the lane fences only after global placement and draws each lane's cells into its region by their placed span,
keeping their order and spacing in x and y: the clumps that the global placer left (around the pins and clamp
outputs each lane connects to) stay clumps, whatever the region's fill. The input stages had the same fault and
are filled by rank in x and in y since top-exp-25.

Change
------

Branch ``route7lanes`` (commit ``912cade`` of ``route7``, that is main with the straight guides and the ECO
changes, and one change): the W lanes are filled by rank in x and in y as the input stages are. top-exp-30
(branch ``route7lanes35``) also fills them to 0.35 instead of 0.5. Both ran place, stitch, tree and global
route from top-exp-26's grid database (build on the views of slice-route-7), on 4 threads at low priority beside
top-route-8.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-exp-26
     - top-exp-29 (rank)
     - top-exp-30 (rank, fill 0.35)
   * - setup at SS after placement
     - -16.5 ps
     - -1.5 ps
     - -4.4 ps
   * - after the tree's repair: setup at SS, hold at FF
     - -47.2 ps, +1.5 ps
     - -40.7 ps, +1.9 ps
     - -47.1 ps, -2.6 ps
   * - global route overflow (congestion report)
     - 1
     - 0
     - 2 (75 in the router's table)
   * - setup at global route, before the stage's reroute
     - -122.1 ps
     - -102.5 ps
     - -118.4 ps
   * - clamp enables
     - -112.9 ps (35)
     - -49.4 ps (12)
     - -66.5 ps (25)
   * - compositor inputs
     - -28.4 ps (6)
     - -23.4 ps (4)
     - -43.8 ps (6)
   * - W outputs (router's own wires, before the straight guides)
     - -180.1 ps (233)
     - -167.5 ps (215)
     - -139.8 ps (191)
   * - other
     - -122.1 ps (224)
     - -102.5 ps (173)
     - -118.4 ps (188)
   * - hold at FF, worst and total
     - -29.2 ps, -5.18 ns
     - -42.0 ps, -2.70 ns
     - -31.9 ps, -0.66 ns
   * - 5 um bins at 70 / 80 / 90% or more after placement
     - 62 / 20 / 35
     - 57 / 26 / 7
     - 18 / 14 / 18
   * - the same after global route
     - 67 / 52 / 47
     - 59 / 55 / 25
     - 50 / 21 / 25
   * - guides straightened
     - 753
     - 755
     - 747
   * - floorplan check
     - 24 of 25
     - 24 of 25 (same miss under ``u_slice1``'s pins, 92.8%)
     - 24 of 25 (the same miss)

Ranked lanes take the worst bins down by three quarters at placement and improve every setup class (the clamp
enables by 63 ps, since their loads no longer stand in clumps). The tree stage's cells, repeaters and hold
cells still fill 80 bins past 80% after the global route, most in the lanes' lower rows at y = 140 to 150 um.

At a fill of 0.35 the lanes are 60 to 72 rows (16 to 19 um) tall against 42 to 51, and their cells spread thinner: after the global route 96 bins
stand at 70% or more (139 in top-exp-29, 166 in top-exp-26) and 46 at 80% or more (80 and 99). Those left
lie mostly above the lanes (y = 150 to 165 um: the lanes push the other spine logic up) and at the west edge,
and only a quarter of their area is lane cells. Weighting each bin by the markers per bin that top-route-6
left after its pass 3 at that density (top-exp-27's record), the dense bins would hold about 8,500 markers
against 12,800 for top-exp-29 and 16,100 for top-exp-26; this is an estimate from one route, not a route.
Setup is 16 to 20 ps worse than top-exp-29 on the clamp, compositor and other classes (the compositor
inputs 15 ps worse than top-exp-26), 28 ps better on the W outputs, and hold is better. The flow keeps top-exp-30's settings, since the detailed route is what has not
converged, and top-route-9 routes it.
