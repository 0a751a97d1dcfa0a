top-exp-31 and -32: cells pushed out of the fences
==================================================

Cause
-----

top-route-9 (top-exp-30's placement) kept 15,911 markers after its pass 4, 7,077 of them in 40 um at
x = 500 to 540 um, y = 140 to 160 um, 2,702 in the 20 um bin at (240, 160) and 2,081 in the west corner
(x = 0 to 20 um, y = 200 to 220 um). Read cell by cell in top-exp-30's global-route database:

- At x = 500 to 535 um, y = 150 to 155 um, the bins stand at 98 to 101% of their area, and 318 of the cells
  there are BUFx6f repeaters named ``wire*``: the electrical repair's buffers on 333 nets of the stream 2
  leg's bus to ``u_slice5`` (``steer_tile``, ``steer_valid``), each with a buffer at about x = 371, 440,
  471, 500, 535 and 561 um. The repair sets such buffers on the net's Steiner tree, which runs along
  ``u_slice4``'s port edge inside the clamp bank and the W lanes; those are exclusive regions, so
  legalization pushes each buffer to the first free row above port 2's lanes and packs them there.
- Above that row, port 2's address registers and their logic (``u_axi2.base_q``, ``data_high_q``,
  ``remaining_q``, ring and configuration registers, 1,769 unnamed gates) stand at 51 to 90%, and port 1's
  at x = 240 to 255 um, y = 160 to 170 um at 97 to 101%. The global placer put that logic where the lane
  fences are set after it, and legalization moved it out into the rows above the lanes.
- At the west corner, 428 input buffers of the west pins stand in x = 0 to 20 um, most in the first 6 um:
  ``buffer_ports`` puts each at its pin, and the pins stand 18 to the micron of edge, so legalization packs
  the buffers into columns at the edge (87 to 98%). Stream 0's band starts just above, at y = 206.8 um.

Changes
-------

Branch ``exp31``, from main at ``71ae9e3`` (commit ``fa67de8`` for top-exp-31):

- The timing-driven global placement runs with a hard placement blockage over each fence that the groups
  are drawn into afterwards (W lanes, stream 2 leg, the two input bands), so that it spreads the other
  logic outside them at its density. The blockages go before the fences are set.
- Before each legalization in the placement stage, a cell that stands inside a fence other than its own
  or over a slice is set beside the nearer edge of what it stands in (across stacked fences), in 5 um
  columns at 0.25 of the area, nearest first (``spread_displaced_cells``; 9,399 cells before the first
  legalization of top-exp-31, 3 before the second).
- The west pins' input buffers are laid out along their rows from the core's edge at 0.3 of the area
  (1,606 buffers).

top-exp-32 (commit ``e89ac61``) adds one change: the stream 2 leg is drawn into its region by rank, as
the lanes and bands are, since with its region blocked in the global placement its cells stand round it
and, drawn in by their span, stood at 94 to 102% in eight bins of top-exp-31. Both ran place, stitch, tree
and global route on 4 threads from top-exp-30's grid database (build on the views of slice-route-7).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-exp-30
     - top-exp-31
     - top-exp-32 (leg by rank)
   * - setup at SS after placement
     - -4.4 ps
     - -66.9 ps
     - -77.8 ps
   * - after the tree's repair: setup at SS, hold at FF
     - -47.1 ps, -2.6 ps
     - -96.6 ps, +2.4 ps
     - -99.8 ps, +2.4 ps
   * - global route overflow (congestion report)
     - 2
     - 3
     - 7
   * - setup at global route, before the stage's reroute
     - -118.4 ps
     - -102.5 ps
     - -87.2 ps
   * - clamp enables
     - -66.5 ps (25)
     - -83.4 ps (37)
     - -63.0 ps (9)
   * - compositor inputs
     - -43.8 ps (6)
     - -19.6 ps (7)
     - -16.9 ps (5)
   * - W outputs (router's own wires, before the straight guides)
     - -139.8 ps (191)
     - -191.5 ps (192)
     - -157.3 ps (185)
   * - other
     - -118.4 ps (188)
     - -83.6 ps (184)
     - -87.2 ps (207)
   * - hold at FF at global route, worst and total
     - -31.9 ps, -0.66 ns
     - -20.4 ps, -1.07 ns
     - -45.5 ps, -0.73 ns
   * - 5 um bins at 70 / 80 / 90% or more after placement (highest)
     - 50 / 32 / 18 (105%)
     - 44 / 17 / 5 (102%)
     - 37 / 12 / 2 (93%)
   * - the same after global route
     - 96 / 46 / 25 (111%)
     - 85 / 33 / 12 (102%)
     - 79 / 30 / 7 (101%)
   * - cells
     - 63,555
     - 63,031
     - 63,013
   * - guides straightened
     - 747
     - 758
     - 718
   * - floorplan check
     - 24 of 25
     - 24 of 25 (the same miss under ``u_slice1``'s pins, 92.2%)
     - not run

At port 2 the densest bins after placement fall from 98 to 101% to at most 63%, at (240, 160) from 101% to
under 80%, and at the west corner from 98% to 75%. The setup figures at placement are worse: the worst path of
top-exp-31 after the tree is the leg's ``full_q`` into ``u_slice5/in_valid`` (-96.6 ps), whose driver now
stands at x = 337 um, west of the leg, with two repeaters over 222 um; the global route stage recovers it,
and every class but the clamp enables and the W outputs (which the straight guides replace) is better at
global route than top-exp-30. top-exp-32 is better again at global route on setup (-87.2 ps) and on the
clamp enables, worse on hold at FF (-45.5 ps), and has the fewest dense bins.

top-route-10, the detailed route of top-exp-31, was started before top-exp-32 had finished, and was kept
rather than started again: its pass 0 left 43,178 markers against top-route-9's 69,833. The branch therefore
keeps top-exp-31's placement (commit ``dea8295`` takes the leg change back out), and top-exp-32's change is
the next candidate, not yet routed.
