top-exp-16: the stream 2 leg over the in_data pins of u_slice4
================================================================

Every global route of the revised top overflowed in the spine under the notch (design review, F1).
The congestion report of top-exp-13 puts 4,450 of its 4,500 overflowing cells in the 30 um just west
of the gap between ``u_slice4`` and ``u_slice5`` (x = 515 to 545 um), from the notch's edge down into
``u_slice4``, where W nets were pushed over the slice on layers that have no tracks there. The leg's
region stood exactly there, centred between the two slices' in_data pins (467 to 545 um). Counting the
placed nets that cross a vertical cut under the notch, by their first named driver and loads:

.. list-table::
   :header-rows: 1

   * - nets across x = 550.5 um (the gap), top-exp-13
     - count
   * - slice outputs through their clamps into port 2's W lanes
     - 577
   * - slice outputs into port 2's merge and address logic
     - 309
   * - the leg into ``u_slice4``, ``u_slice5`` or both
     - 684
   * - port 2's own logic, resets and the rest
     - 538

Only the leg's bus to ``u_slice5`` (535 wires) and one source of each W bit (576) must cross there.
The leg's region now stands over ``u_slice4``'s in_data pins, as wide as their span (376.0 to 453.1 um),
so its bus to ``u_slice4`` drops straight down and the bus to ``u_slice5`` is the only part of it that
crosses the slices' outputs. The wire to ``u_slice5`` grows to about 200 um against a 330 ps budget to
the slice pins, and at global route 10 of ``u_slice5``'s in_tile pins fail by up to 84 ps and its
in_valid by 42 ps. The floorplan check now holds the leg
registers over that span; on top-exp-13's placement the new item fails with all 1,081 leg registers
outside.

The run took top-exp-13's power grid database (synthesis, scan, floorplan and grid are unchanged by this
change) and ran placement, stitching, the tree and global routing on the committed flow with this change
alone, stage by stage at 4 threads (640, 13, 544 and 534 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-exp-13
     - top-exp-16
   * - nets across a cut under the notch, largest (placed)
     - 2,338 at x = 530 um
     - 1,554 at x = 530 um (1,448 at the gap, 1,265 at 380 um)
   * - placement, ideal clocks: setup WNS, TNS at SS
     - -62.6 ps, -0.36 ns
     - -16.5 ps, -0.02 ns
   * - after the tree's repair: setup at SS, hold at FF
     - -78.6 ps, -1.1 ps
     - -38.9 ps, +0.4 ps
   * - after the tree: registers more than 47 ps from the mean, clock pins over 60 ps
     - 0, 0
     - 0, 1 (86.6 ps)
   * - global route overflow (router's final table; congestion report)
     - 7,718; 7,459
     - 174 (all on M6); 1
   * - global route time
     - 30 minutes
     - 9 minutes
   * - setup at SS at global route, before and after the stage's legalization and reroute
     - -339.6, -379.5 ps (TNS -64.7 ns, 952 endpoints)
     - -295.4, -295.4 ps (TNS -17.3, -26.8 ns, 677 endpoints)
   * - hold at FF at global route
     - -68.5 ps
     - -21.6 ps
   * - at global route: registers more than 5% of the period from the mean, clock pins over 60 ps
     - 381, 86
     - 52, 87 (worst 112.6 ps)
   * - cells after the tree
     - 64,327
     - 63,257

Failing setup endpoints by class at global route (count, TNS, worst): core reset 0; clamp enables 15,
-0.29 ns, -56 ps; ports and slice outputs into clock-gate enables 0; compositor inputs 144, -5.2 ns,
-210 ps; W outputs 260, -10.1 ns, -135 ps; other 258, -11.2 ns, -295 ps.

The overflow is gone and the W outputs are no longer the worst class. The worst paths now run from
``u_steer1``'s input stage into ``u_slice3``'s in_data (84 endpoints, -295 ps): the read pointer copy
``read_q[1]`` reaches its 64 multiplexers through three buffers (236 ps), a NAND2x1 drives the long wire
toward ``u_slice3`` (249 ps), and four repeaters follow. The register itself is clocked 50 ps after the
mean. The compositor input class (``cmp1_data`` into ``u_steer1``'s entries) is the next. The stage's
setup repair and clock balance were off, since they had failed on the congested route (GRT-0232); the
next run turns them on.

The floorplan check passes 24 of 25 items, with the density miss under ``u_slice1``'s pins as in
top-exp-13 (92.8%). The global-route stage's gate reads the congestion report (1), while the router's
own final table gives 174; no detailed route was run.

Global-route stage on top-exp-16's tree (top-exp-17)
-----------------------------------------------------

Three runs of the global-route stage alone took top-exp-16's tree database with a change each, none of which
is in the flow:

- clock balance and repair turned on: the balance added 11 buffers at the tap roots, and the estimate after its
  incremental reroute stopped with EST-0104 (inconsistent parasitics state);
- repair alone inside the incremental route: estimate_parasitics stopped with EST-0005;
- repair moved ahead of the incremental route, as the platform's own flow runs it: repair_timing aborted in
  the database's ECO commit (SIGABRT in the resizer's journal end).

The W nets' detours come from the router's congestion rounds, not from the pins: in top-exp-16's guides 509
of the 1,739 W nets run down the slice gaps on M3 or M5 although each port buffer stands over its pin. With
the constraints read before routing and 10% of the nets given their way as timing critical (top-exp-17,
``-critical_nets_percentage 10``), 508 still do, setup is -267.9 ps (TNS -27.1 ns) against -295.4 ps
(-26.8 ns), and the W outputs stay at -138.7 ps (267 endpoints). The change is not kept.
