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

top-route-10: detailed route of top-exp-31
------------------------------------------

top-exp-31's global-route database went into the detailed-route stage on 14 threads with ``DRT_END_ITER=8``,
so that a routed database came by a fixed time (commit ``fa67de8``; the stage's default runs the router to
its end). The router ran passes 0 to 8 in 105 minutes (peak 25 GB) and wrote the database with the markers
of its last pass; no net is unrouted and check_antennas finds no violation.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-9 (top-exp-30)
     - top-route-10 (top-exp-31)
   * - 0
     - 69,833
     - 43,178, 21.4 minutes
   * - 1
     - 34,490
     - 17,013, 23.9 minutes
   * - 2
     - 32,373
     - 14,343, 11.5 minutes
   * - 3
     - 18,968
     - 3,806, 12.6 minutes
   * - 4
     - 15,911
     - 2,433, 8.6 minutes
   * - 5
     - (stopped)
     - 1,743, 6.6 minutes
   * - 6
     - 
     - 1,527, 6.2 minutes
   * - 7
     - 
     - 1,364, 7.0 minutes
   * - 8
     - 
     - 1,336, 6.8 minutes

The three places that held top-route-9's markers are clean: after pass 8, 7 markers stand at port 2's
corner, none at x = 200 to 260 um or at the west corner. 1,323 of the 1,336 stand in one strip, y = 155 to
160 um, and 916 of them at x = 80 to 92 um, where the last passes take off only a few each. There the
repair's repeaters on stream 1's bus to ``u_slice3`` (from the read multiplexer in stream 1's band at the
west edge to ``u_slice3``'s in_data pins, x = 190 um on) leave the band's east end at its bottom corner,
through the 6 um between port 0's lane 3 (top at y = 156 um) and the band (bottom at y = 162 um): 141
``wire*`` buffers and 64 ``load_slew*`` buffers stand in x = 78 to 92 um, y = 154 to 160 um among lane 3's
data multiplexers. The spread of displaced cells does not reach them, since they stand in free rows; the
next placement's target is that corner (the bus's repeaters, or the band's east end).

ECO stage
~~~~~~~~~

On the routed database with extracted parasitics (``5_3_eco_before.spef``), the ECO stage's edits gave:

.. list-table::
   :header-rows: 1

   * - figure (extracted, before the ECO's reroute)
     - before
     - after the edits
   * - setup at SS, worst and total
     - -111.1 ps, -11.80 ns
     - -95.4 ps, -1.00 ns
   * - hold at SS, worst and total
     - -28.4 ps, -0.25 ns
     - -19.8 ps, -0.08 ns
   * - hold at FF, worst and total
     - -46.6 ps, -1.81 ns
     - -44.3 ps, -0.20 ns
   * - cells swapped to LVT for setup / for slew / to RVT for hold
     - 
     - 1,721 / 26 / 458
   * - cells one drive up / hold cells added
     - 
     - 9 / 297

``insert_buffer`` placed every hold cell without the EST-0104 stop of the dry run. The endpoints left on hold
are those without setup room for a cell: ``axi2_wvalid`` and ``u_axi2.ahead_q[0..2]`` (-42.8 to -44.3 ps at FF,
setup +50.5 to +81.4 ps at SS). The stage then legalized the 306 moved cells (at most 5 um), rerouted their
nets globally and started its detailed route, which reported 4,126,683 markers half-way through its first
pass, at 31 GB and rising, and was stopped. Every net of the design had been given its guides again by
``read_guides`` (the straight AXI4 guides are written for the whole design and read back), which may have
sent the router over every net on top of its existing wires; this has not been checked. The stage now has
``ECO_SWAPS_ONLY``, which keeps the threshold swaps (same footprints, no reroute) and leaves the sizing and
hold cells out, and top-route-10's final database was made that way.

Final stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage was run again with ``ECO_SWAPS_ONLY=1`` on commit ``c59224e`` (setup -111.1 to -95.4 ps, total
-11.80 to -1.00 ns; hold at FF -46.6 ps, total -1.81 to -0.96 ns; 1,721 swaps to LVT for setup, 26 for slew,
458 to RVT for hold), then the final stage (routed timing at SS: setup -95.38 ps, total -1.00 ns, hold -28.8
ps; at FF: hold -46.9 ps, total -0.97 ns), the GDS (280 cells, no error) and the routed picture.
``signoff run signoff/ptc_top.toml`` ran on that database from a checkout of commit ``c59224e`` with 11
cores:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, size, design, structure, equiv, bench, coverage, rtl, gatesim, mutants, crossings, placement,
       power, macros, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass (clocks: its top-route-4 pending row had to go)
     - 
   * - slack
     - open (43 of 54 items)
     - setup -95.4 ps at SS on 36 of 29,378 endpoints (-1.00 ns in all), leg ``full_q`` to
       ``u_slice5/in_valid``; hold -28.8 ps at SS, -40.4 ps at TT, -46.9 ps at FF on 75 endpoints (-0.97 ns),
       ``axi2_bvalid`` to ``u_axi2.b_id_q``
   * - electrical
     - open (16 of 19)
     - 32 pins over 0.32 ns at SS in each mode, worst ``u_axi2.nonzero_q[1]/SI`` at 0.363 ns
   * - lvs
     - open (5 of 7)
     - 48 shorts; 4 database wires on M2 missing from the GDS
   * - drc
     - open (2 of 17)
     - in the deck's 548 sampled windows of 2,738: V1.M2.EN.2 47,711, M3.S.6 6,464, M2.S.6 1,233 and 11
       more rules with up to 46 each; 4 database wires missing from the GDS
   * - grid
     - fail (8 of 9)
     - VDD pin shape on M6 at (735.448, 0.369) um cut off from the grid
   * - ir
     - fail (1 of 3)
     - VSS 3.29% (at most 1.9%); VDD not judged (not in one piece)

The rest of the run (2 hours 27 minutes in all; verdict SIGNOFF FAIL, 20 checks passed):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - levels, goals
     - pass (levels: its top-route-4 pending row had to go)
     - built on slice-route-7's views; outline 269,671 um2 (at most 276,000)
   * - routing
     - open (4 of 46 items)
     - 72,953 markers: minimum area M2 38,431, M3 5,312, M4 7,856, M5 4,042, M6 650; corner spacing M2 1,354,
       M3 8,048, M4 5,058, M5 773; 357 shorts; end-of-line keep-out up to 258 a layer
   * - record
     - open (13 of 20)
     - setup, hold, cell area, power and synthesized cells moved from the recorded top-route-3 figures

The router reported 1,336 markers of its own after pass 8; sign-off's rule checks of the same wires find
52,291 minimum-area and 15,258 corner-spacing markers over the spine. Why the router's own count leaves them
out has not been checked.

The V1 enclosure markers stand all over the spine, not where the router left its 1,336 markers, and the
router reports none of that kind; their cause has not been found. The grid stage now removes the cut-off
pin shape (``flow/top/pdn.tcl``, run on the floorplan database: the one shape goes and the pin keeps its M8
shapes), and sign-off's grid check passes 9 of 9 on a copy of top-route-10's database without that shape
(``--only grid``); the layout itself was not rebuilt.

One line a check of the run is kept in ``runs/top_route_10_signoff.txt``.

Project checks on the final netlists (scripts run directly on top-route-10's files):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at SS and FF (``scripts/run_flat_timing.sh``)
     - fail: func at SS setup -79.3 ps (-0.57 ns), hold -33.4 ps; at FF hold -47.0 ps (-0.97 ns); port skew over
       47 ps at 8 slice port groups at SS (``u_slice2`` inputs -53.2 ps and reset -52.4, ``u_slice3`` inputs
       -52.4, ``u_slice4`` inputs +47.4 and outputs +49.2, ``u_slice5`` inputs -57.9, outputs +63.1 and
       reset -62.1 ps); shift mode hold -30.2 ps at FF
   * - scan flush (``scripts/run_scan_flush.sh``)
     - pass: 29 of 29 top chains, 4 of 4 slice chains
   * - acceptance ``clamp_bypass``, ``no_reset``
     - failed as they must (``sts_idle_q[2]`` unknown; slice outputs never forced)
   * - acceptance ``power_cycle`` (``scripts/run_acceptance.sh``)
     - pass: 1,200 tiles (400 a port, no cycle without a beat inside a burst), slice outputs forced unknown
       for 399 cycles, all 12,551 top flops checked at every clk_core edge after reset; 3,524 s with the two
       bad runs beside it
