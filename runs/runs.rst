Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with 5% derates
and 30 ps of setup uncertainty, and hold at the FF corner, both with ideal clocks before the clock tree, or on extracted parasitics with the built tree for a routed run.
Overflow is global-route overflow and DRC the router's count, where the run got that far. Area is
standard-cell area without the SRAMs. The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - slice-place-1
     - ptc_slice
     - detailed placement
     - -38.4
     - -3.9
     - -7.9
     - not run
     - not run
     - 51,051 synthesized, 6,879 at floorplan
     - slice_place_1.rst
   * - top-place-1
     - ptc_top
     - timing repair (stopped)
     - -505
     - not read
     - not read
     - not run
     - not run
     - 34,616 synthesized
     - top_place_1.rst
   * - slice-place-2
     - ptc_slice
     - detailed placement
     - -83.8
     - -26.3
     - -7.8
     - not run
     - not run
     - 52,635 placed, 8,132
     - slice_place_2.rst
   * - slice-place-3
     - ptc_slice
     - detailed placement
     - -63.6
     - -1.07
     - -7.9
     - not run
     - not run
     - 52,870 synthesized, 8,209
     - slice_place_3.rst
   * - top-place-2
     - ptc_top
     - detailed placement
     - +1.1
     - 0
     - +5.7
     - not run
     - not run
     - 48,198 placed, 7,572
     - top_place_2.rst
   * - slice-place-4
     - ptc_slice
     - detailed placement
     - -17.1
     - -0.06
     - -7.7
     - not run
     - not run
     - 52,030 synthesized, 50,285 placed
     - slice_place_3.rst
   * - slice-route-1
     - ptc_slice
     - global route (stopped in repair)
     - -282.1
     - -11.1
     - -33.3
     - 225
     - not run
     - 66,034 after the tree
     - slice_route_1.rst
   * - slice-route-2
     - ptc_slice
     - views, sign-off
     - -51.6
     - -0.33
     - +3.0
     - 0
     - 0
     - 60,006 cells, 9,257
     - slice_route_2.rst
   * - slice-route-3
     - ptc_slice
     - ECO and views
     - +1.3
     - 0
     - -2.7
     - 0
     - 0
     - 58,400 cells, 9,155
     - slice_route_3.rst
   * - slice-route-4
     - ptc_slice
     - sign-off, SIGNOFF PASS
     - +1.0
     - 0
     - +1.3
     - 0
     - 0
     - 58,496 cells, 9,165
     - slice_route_4.rst
   * - top-route-1
     - ptc_top
     - global route (trial on the placed slice's view)
     - not meaningful
     - not meaningful
     - not meaningful
     - 288,256, then 332
     - not run
     - not read
     - top_route_1.rst
   * - top-route-2
     - ptc_top
     - GDS, views, full sign-off: SIGNOFF FAIL
     - -427.7
     - -868
     - -102.0
     - 0
     - 9,749
     - 56,736 cells, 8,756
     - top_route_2.rst
   * - top-route-3
     - ptc_top
     - GDS, views, full sign-off: SIGNOFF OPEN
     - -542.5
     - -901
     - -80.8
     - 0
     - 12,078
     - 59,465 cells, 9,357
     - top_route_3.rst
   * - slice-route-5
     - ptc_slice
     - sign-off in ``make signoff``, SIGNOFF FAIL (rtl)
     - +0.5
     - 0
     - +4.7
     - 0
     - 0
     - 58,372 cells, 9,157
     - slice_route_5.rst
   * - top-exp-4
     - ptc_top
     - global route (experiment)
     - -510.9
     - -374
     - -43.2
     - 458
     - not run
     - 57,403 cells, 8,993
     - top_exp_4.rst
   * - top-exp-5
     - ptc_top
     - global route (experiment, flow only)
     - -489.4
     - -723
     - -66.5
     - 272, then 0
     - not run
     - 57,189 cells, 9,002
     - top_exp_5.rst
   * - top-exp-6
     - ptc_top
     - placement (experiment, RTL and flow)
     - -89.9 (ideal clocks)
     - -0.45
     - +6.3
     - not run
     - not run
     - 38,680 synthesized
     - top_exp_6.rst
   * - slice-route-6
     - ptc_slice
     - sign-off, SIGNOFF FAIL (ir; rtl failed only on its stale pending row)
     - +3.6
     - 0
     - +4.4
     - 0
     - 0
     - 58,731 cells, 9,208
     - slice_route_6.rst
   * - slice-route-7
     - ptc_slice
     - sign-off, SIGNOFF PASS
     - +1.1
     - 0
     - +4.2
     - 0
     - 0
     - 58,794 cells, 9,216
     - slice_route_7.rst
   * - slice-route-8
     - ptc_slice
     - sign-off, SIGNOFF FAIL (clocks, electrical)
     - +1.8
     - 0
     - +4.1
     - 0
     - 0
     - 51,537 synthesized
     - slice_route_8.rst
   * - top-synth-1
     - ptc_top
     - synthesis, netlist timing without wires (ideal clocks)
     - +149.0
     - 0
     - not run
     - not run
     - not run
     - 40,275 synthesized, 6,235
     - top_synth_1.rst
   * - top-exp-7
     - ptc_top
     - global route (experiment)
     - -532.0
     - -459.3
     - -165.8
     - 278 in the full route (the stage read 0 in its incremental reroute only)
     - not run
     - 66,517 cells, 10,708
     - top_exp_7.rst
   * - top-exp-8
     - ptc_top
     - global route (experiment)
     - -429.9
     - -311.9
     - -175.6
     - not kept (the stage read 0 in its incremental reroute only)
     - not run
     - 67,035 cells
     - top_exp_8.rst
   * - top-place-3
     - ptc_top
     - placement (flow only, on top7's floorplan and grid)
     - -87.8 (ideal clocks)
     - -1.19
     - not run
     - not run
     - not run
     - 149,266 um2 with the slices
     - top_place_3.rst
   * - top-cts-1
     - ptc_top
     - global route, no repair (clock tree and global route only, on the current placement)
     - -349.6
     - -215.2
     - -12.1
     - 665 (the 0 after it is the incremental reroute only)
     - not run
     - 57,827 cells, 9,664.5
     - top_cts_1.rst
   * - top-exp-9
     - ptc_top
     - global route (experiment)
     - -475.9
     - -233.1
     - -43.8
     - 8,737 (the stage read 0 in its incremental reroute only)
     - not run
     - 63,024 cells
     - top_exp_9.rst
   * - top-exp-10
     - ptc_top
     - global route (experiment, stage stopped after its timing summary)
     - -457.5
     - -75.4
     - -39.4
     - 18,607
     - not run
     - 63,745 cells
     - top_exp_10.rst
   * - top-exp-11
     - ptc_top
     - clock tree (experiment; global route stopped in its second round)
     - -100.8 (tree stage)
     - -2.2
     - -5.8
     - 54,000 in a first pass
     - not run
     - 64,649 cells
     - top_exp_11.rst
   * - top-exp-12
     - ptc_top
     - global route (experiment, on top-exp-11's tree)
     - -402.9
     - -64.7
     - -37.2
     - 7,523
     - not run
     - 64,649 cells
     - top_exp_12.rst
   * - top-exp-13
     - ptc_top
     - global route (the committed flow, from an empty build folder)
     - -379.5
     - -64.7
     - -68.5
     - 7,718
     - not run
     - 64,327 cells
     - top_exp_13.rst
   * - top-exp-14
     - ptc_top
     - clock tree (experiment, rejected)
     - -109.9 (tree stage)
     - -10.0
     - -3.4
     - not run
     - not run
     - not read
     - top_exp_14.rst
   * - top-exp-15
     - ptc_top
     - placement (top-exp-13's flow without the slew limit; recorded in top_exp_13.rst)
     - -100.9
     - -2.19
     - not read
     - not run
     - not run
     - not read
     - top_exp_13.rst
   * - top-exp-16
     - ptc_top
     - global route (leg over ``u_slice4``'s in_data pins, from top-exp-13's grid)
     - -295.4
     - -26.8
     - -21.6
     - 174 (1 in the report)
     - not run
     - 63,257 cells
     - top_exp_16.rst
   * - top-exp-17
     - ptc_top
     - global route only, on top-exp-16's tree (10% of nets timing critical in the router; not kept)
     - -267.9
     - -27.1
     - -20.0
     - 171 (in the router's table)
     - not run
     - 63,257 cells
     - top_exp_16.rst
   * - top-route-5
     - ptc_top
     - detailed route of top-exp-16's global route, stopped after pass 1
     - not read
     - not read
     - not read
     - 174 (1 in the report)
     - 109,028 after pass 0, 69,776 after pass 1
     - 63,257 cells
     - top_route_5.rst
   * - top-exp-18
     - ptc_top
     - global route, from top-exp-16's stitched database (hold cells HB1xp67 and HB2xp67 only; not kept)
     - -249.1
     - -35.5
     - -20.7
     - 173 (the stage's gate stops)
     - not run
     - 64,443 cells
     - top_route_5.rst
   * - top-exp-19
     - ptc_top
     - clock tree, from top-exp-16's stitched database (input-stage entries balanced 25 ps ahead; not kept)
     - -142.6
     - -18.1
     - -62.1
     - not run
     - not run
     - 64,770 cells
     - top_route_5.rst
   * - top-exp-20
     - ptc_top
     - clock tree, from top-exp-16's grid database (soft blockage over stream 1's corner for global placement; not kept)
     - -58.5
     - -1.9
     - -9.9
     - not run
     - not run
     - not read
     - top_route_5.rst
   * - top-netlist-checks-1
     - ptc_top
     - acceptance, scan flush and reset-unknown runs on top-exp-16's global route with slice-route-7's final netlist (all passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 63,257 cells
     - top_netlist_checks_1.rst
   * - top-exp-21
     - ptc_top
     - placement (stopped in the tree stage)
     - -308.1
     - -0.72
     - not read
     - not run
     - not run
     - not read
     - top_exp_21.rst
   * - top-exp-22
     - ptc_top
     - clock tree (global route stopped, overflow not cleared)
     - -27.0
     - -0.40
     - -0.2
     - not read
     - not run
     - 62,135 cells
     - top_exp_21.rst
   * - top-exp-23
     - ptc_top
     - clock tree (global route stopped)
     - -69.2
     - -3.05
     - +2.7
     - not read
     - not run
     - 62,933 cells
     - top_exp_21.rst
   * - top-exp-24
     - ptc_top
     - global route
     - -445.7
     - -109.0
     - -37.4
     - 23,036
     - not run
     - 63,493 cells
     - top_exp_21.rst
   * - top-exp-25
     - ptc_top
     - global route
     - -453.6
     - -113.4
     - -75.7
     - 9,029
     - not run
     - 62,833 cells
     - top_exp_21.rst
   * - top-exp-26
     - ptc_top
     - global route
     - -180.1
     - -18.0
     - -29.2
     - 176 (1 in the report)
     - not run
     - 63,108 cells
     - top_exp_21.rst
   * - top-route-6
     - ptc_top
     - detailed route, stopped in pass 4 (top-exp-26)
     - not read
     - not read
     - not read
     - 176
     - 25,451 after pass 3
     - 63,108 cells
     - top_route_6.rst
   * - top-exp-27
     - ptc_top
     - global route (top-exp-26's tree, two free sites a side, straight AXI4 guides)
     - -210.0
     - -27.1
     - -19.5
     - 348 (3 in the report)
     - not run
     - 63,108 cells
     - top_exp_27.rst
   * - top-exp-28
     - ptc_top
     - global route (free sites from the tree stage on)
     - -223.6
     - -23.8
     - -27.0
     - 468 (1 in the report)
     - not run
     - 63,109 cells
     - top_exp_27.rst
   * - top-exp-29
     - ptc_top
     - global route (W lanes filled by rank)
     - -167.5
     - -13.1
     - -42.0
     - 0
     - not run
     - 63,580 cells
     - top_exp_29.rst
   * - top-exp-30
     - ptc_top
     - global route (W lanes filled by rank at 0.35)
     - -139.8
     - -13.7
     - -31.9
     - 75 (2 in the report)
     - not run
     - 63,555 cells
     - top_exp_29.rst
   * - top-route-7
     - ptc_top
     - detailed route, stopped in pass 0 (top-exp-26, 10 threads)
     - not read
     - not read
     - not read
     - 176
     - not reached
     - 63,108 cells
     - top_route_7.rst
   * - top-route-8
     - ptc_top
     - detailed route, stopped after pass 3 (top-exp-26, straight AXI4 guides)
     - not read
     - not read
     - not read
     - 176
     - 22,857 after pass 3
     - 63,108 cells
     - top_route_7.rst
   * - top-route-9
     - ptc_top
     - detailed route, running at this commit (top-exp-30)
     - not read
     - not read
     - not read
     - 75 (2 in the report)
     - 15,911 after pass 4
     - 63,555 cells
     - top_route_7.rst
   * - top-exp-31
     - ptc_top
     - global route (fences blocked in global placement, displaced cells spread, west buffers along rows)
     - -191.5
     - -12.7
     - -20.4
     - 3 (report)
     - not run
     - 63,031 cells
     - top_exp_31.rst
   * - top-exp-32
     - ptc_top
     - global route (top-exp-31 with the leg drawn in by rank)
     - -157.3
     - -12.8
     - -45.5
     - 7 (report)
     - not run
     - 63,013 cells
     - top_exp_31.rst
   * - top-route-10
     - ptc_top
     - sign-off, FAIL (top-exp-31; detailed route capped at nine passes, ECO of threshold swaps only)
     - -95.4
     - -1.00
     - -46.9
     - 3 (report)
     - 1,336 after pass 8; 48 shorts at sign-off
     - 63,031 cells at global route
     - top_exp_31.rst
   * - slice-route-9
     - ptc_slice
     - sign-off, SIGNOFF PASS (slice-route-7 rebuilt from an empty build folder)
     - +1.0
     - 0
     - +4.0
     - 0
     - 0
     - 58,794 cells, 9,216
     - slice_route_9.rst
   * - top-route-11
     - ptc_top
     - sign-off, FAIL (repaired RTL; make from an empty build folder with the committed settings, make signoff)
     - -39.8
     - -0.43
     - -59.5
     - 6
     - 1,667 after pass 8; 1,660 and 475 shorts at sign-off
     - 63,247 cells, 11,209
     - top_route_11.rst
   * - top-route-12
     - ptc_top
     - sign-off, OPEN (make signoff; AXI4 control registers balanced ahead of the mean, AXI4 input hold repaired with margin, hold cells at global route, route to pass 12)
     - -44.4
     - -0.66
     - -25.8
     - 3
     - 406 after pass 12; 406 and 89 shorts at sign-off
     - 63,327 cells, 11,210
     - top_route_12.rst
   * - top-eco-1
     - ptc_top
     - ECO on top-route-12's ECO database outside the build (clock pins moved, 35 clock buffers, 51 delay cells, changed nets rerouted to pass 12), final stage
     - -63.9
     - -0.79
     - +1.2
     - not run
     - 425 after pass 12
     - 63,413 cells, 11,216
     - top_eco_1.rst
   * - top-eco-2
     - ptc_top
     - sign-off, OPEN (make signoff with the route ECO in the build: slice control registers' clocks one balance buffer earlier, 18 delay cells under a stricter guard, changed nets rerouted to pass 12)
     - -36.6
     - -0.50
     - -25.8
     - not run
     - 419 after pass 12; 419 and 93 shorts at sign-off
     - 63,345 cells, 11,211
     - top_eco_2.rst
