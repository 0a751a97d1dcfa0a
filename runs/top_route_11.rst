top-route-11: the repaired top, laid out by make from an empty build folder
==========================================================================

The top's RTL was repaired on commit ``4ee45eb``: a disable closes a stream at ``cmpK_ready`` only (each
slice's ``cfg_enable`` follows the core reset alone), the ring shows ``idle`` 0 after a configuration
transfer until a snapshot taken after the core's load arrives, the ring's counts and ``idle`` read 0 while
the core is in reset, and the steering's idle is registered like the slices' status. The detailed route's
thread count and last pass and the ECO's swaps-only mode became stage settings in the same commit, and the
routed parasitics got an extract stage of their own (commit ``77d5c38``), so that the ECO no longer writes
back a database from which extraction has dropped the router's patches.

On a new machine with an empty build folder, ``make slice-views`` (slice-route-9, ``runs/slice_route_9.rst``)
and then ``make top-views top-picture-routed`` built the top on commit ``77d5c38`` with the committed
settings and nothing set in the environment: placement, clock tree, global route, detailed route on 14
threads to pass 8, extraction, ECO of threshold swaps, final, GDS and views. ``make signoff`` then ran on
commit ``d82c055`` (the same flow), which found both levels up to date and ran the sign-off of each level
and the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-10 (top-exp-31)
     - top-route-11
   * - placement, setup at SS
     - -66.9 ps
     - -1.2 ps, 450 s
   * - after the tree's repair: setup at SS, hold at FF
     - -96.6 ps, +2.4 ps
     - -54.5 ps, +2.7 ps, 329 s
   * - global route overflow (router's table)
     - 3 (report)
     - 6
   * - global route, before the straight guides: setup at SS, hold at FF
     - -102.5 ps, -20.4 ps
     - -74.6 ps, -49.1 ps, 289 s
   * - clamp enables, W outputs (router's wires), other (ps)
     - -83.4, -191.5, -83.6
     - -63.4, -156.6, -55.2
   * - detailed route: markers after passes 0 to 8
     - 43,178 / 17,013 / 14,343 / 3,806 / 2,433 / 1,743 / 1,527 / 1,364 / 1,336
     - 45,676 / 18,062 / 16,883 / 5,283 / 3,323 / 2,688 / 2,148 / 1,884 / 1,652; 1,667 in the stage's
       report, 98 minutes, 25.4 GB peak
   * - routed, before the ECO: setup at SS, hold at FF
     - -111.1 ps (-11.80 ns), -46.6 ps (-1.81 ns)
     - -85.8 ps (-10.34 ns), -59.4 ps (-1.32 ns)
   * - ECO swaps to LVT for setup / for slew / to RVT for hold
     - 1,721 / 26 / 458
     - 1,336 / 37 / 311
   * - final: setup at SS, hold at SS, hold at FF
     - -95.4 ps (-1.00 ns), -28.8 ps, -46.9 ps (-0.97 ns)
     - -39.8 ps (-0.42 ns), -45.0 ps (-0.37 ns), -59.4 ps (-1.04 ns)
   * - cells at global route (LVT share after the ECO)
     - 63,031
     - 63,247 (27.0%)

The same placement flow gave a much better setup after placement (-1.2 against -66.9 ps) on RTL that
differs by a few registers; the global placer reverted to its iteration 314 (overflow 0.195) after a
divergence warning, which was not compared with top-exp-31's log (that log is gone with the old machine).
Setup closes to -39.8 ps with swaps alone. Hold at FF is worse than top-route-10's, on the same port 2
B-channel registers (``axi2_bid`` and ``axi2_bvalid`` into ``u_axi2.b_id_q`` and ``b_valid_q``), which have
no setup room for a delay cell.

The router's markers stand where top-route-10's did: 767 of the 1,667 in x = 80 to 90 um, y = 155 to 160
um, 1,191 at x under 100 um and y = 150 to 165 um, and 1,642 in the strip y = 150 to 165 um, where stream 1's bus to ``u_slice3`` leaves its band's east
end above port 0's lane 3 (``runs/top_exp_31.rst``). 718 are end-of-line keep-out and 511 shorts.

Sign-off
--------

``make signoff`` ran both sign-offs and the project's own checks in 8,350 s (``runs/top_route_11_make_signoff.txt``;
excerpt of the top's run in ``runs/top_route_11_signoff.txt``). The slice gave SIGNOFF PASS again. The top
gave SIGNOFF FAIL with 20 checks passed, levels and goals among them:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-10
     - top-route-11
   * - slack: setup at SS, hold at FF
     - -95.4 ps on 36 endpoints, -46.9 ps on 75
     - -39.8 ps on 37 (-0.43 ns), -59.5 ps on 56 (-1.04 ns)
   * - electrical: pins over the slew limit at SS
     - 32, worst 0.363 ns
     - 30, worst 0.376 ns
   * - routing: markers, shorts
     - 72,953 (minimum area 52,291, corner spacing 15,258), 357
     - 1,660, 475
   * - drc
     - 14 rules, V1 enclosure by M2 47,711 over the whole spine
     - 10 rules, 118 markers where the router's markers stand
   * - lvs
     - 48 shorts, 4 database wires missing from the GDS
     - 83 shorts; no wire missing
   * - grid
     - one VDD pin shape cut off
     - every net connected
   * - ir (sign-off): VDD, VSS
     - not judged (not in one piece), 3.29%
     - 5.83%, 3.29%
   * - clocks: port register skew
     - passed
     - 52.1 ps at SS on 3 port registers (``u_axi2.ahead_q[2]``)
   * - crossings
     - passed
     - the new synchronizer of the core reset copy unlisted

The minimum-area and corner-spacing markers and the V1 enclosure markers are gone with the router's patches
kept (extract stage), which confirms that cause. What is left in routing, drc and lvs stands where the
router left its markers. The grid check passes every net; it failed only on its pending row, which no
longer had a miss under it. The crossings check failed on the new synchronizer of the core reset copy,
which the configuration did not list. Both were corrected in the configuration afterwards (commit
``71220db``) and passed there with ``signoff run signoff/ptc_top.toml --only grid`` and ``--only
crossings`` (10 of 10 items), each with its own ``--out``. A full ``signoff run signoff/ptc_top.toml -j 11``
of the same layout from commit ``c213c11`` (bench of ``a6ea643``) then gave SIGNOFF OPEN with 22 checks
passed, crossings and grid among them, and every other miss on its pending row
(``runs/top_route_11_signoff_open.txt``).

Sign-off judges VDD for the first time, since its grid is now in one piece: 5.83% at ``output34601``
(508.95, 142.29 um), in the spine's lowest rows beside the lower slices, where the VSS drop also stands and
where the project's own report put VDD at 5.21% on top-route-10 (``runs/ir_reports.rst``). The cause has not
been found.

Project checks (``make signoff``): scan flush, acceptance power cycle (3,041 s), threshold share, clamps,
reset fan-out, enables, UPF, top IR script and every bad input passed. Flat timing failed: setup -24.7 ps
at SS in func, hold -56.9 ps at FF (``axi2_bid`` into ``u_axi2.b_id_q``), and port skew over 47 ps at
slice port groups of all six slices (worst -72.4 ps at ``u_slice5``'s ``out_ready``). The floorplan check
held 24 of its 25 items (91.7% under ``u_slice1``'s pins, as before).

Bench checks of the repairs
---------------------------

The top bench's power_cycle, ring_reset and core_reset runs hold the checks of the three repairs (commit
``a6ea643``). ``signoff run signoff/ptc_top.toml --only design,bench`` passes 16 of 16 items on the
repaired RTL and fails on a copy of the tree with the RTL of commit ``0444115``, in exactly those runs::

   run/test=ring_reset: ERROR cycle 10251: repetition 0: capture 1 after the codec disable reads idle 1 with the tile's writes outstanding
   run/test=core_reset: ERROR cycle 12239: status 40 clk_ring cycles into a core reset after the run: port 0 tile_count 400, expected 0
   run/test=power_cycle: ERROR cycle 28077: stream 0: no frame_done in 12 captures after codec_enable 0, tile writes 439 of 440, header writes 16 of 18

With nothing in flight, the first capture after a ring update that reads ``idle`` 1 comes 13 to 17
clk_ring edges after the update edge over 55 updates whose phase against clk_core is swept (ring_reset run
of commit ``4a1bc96``, ``signoff run --only design,bench``, 16 of 16 items; simulation without
synchronizer uncertainty). This is a measurement, not a bound.

Commit ``d8c5ae7`` adds the three repairs undone, each as a broken RTL copy, to ``make test-bench-bad``
(``drain_gate``, ``stale_idle``, ``reset_view``), which power_cycle, ring_reset and core_reset must reject.
That target was not run to its end on the landed commit: its Verilator builds took over 20 minutes each on
the loaded machine. CI passed 13 of 13 on the merged tree.
