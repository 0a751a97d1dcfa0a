top-route-12: hold at the AXI4 inputs and the router's last passes
==================================================================

top-route-11 missed hold at FF by 59.5 ps on 56 endpoints and port register skew by 5 ps, both on port 2's
write-address and B-channel registers, and its LVS check found 83 shorts. This run looks for the cause in the
stage reports of top-route-11 and lays the top out again by make from commit ``eec0217``.

Cause
-----

The tree stage repairs hold on the placement estimate, where these paths met hold. The same path timed on the
tree stage's database and on top-route-11's final database at FF::

   path axi2_bid to u_axi2.b_id_q          tree stage (estimate)   sign-off parasitics
   reference register's clock              450.8 ps                425.1 ps
   axi2_bid pin to its port buffer         52.9 + 34.2 ps          22.9 + 23.1 ps
   b_id_q's clock                          528.2 ps                529.9 ps
   hold slack                              +9.7 ps                 -59.5 ps

The register's clock was estimated right. The estimate read the wire from the south-edge pin to its port
buffer, routed on M7 over straight guides, at about twice its routed delay, and the reference register that the
SDC chooses at the mean clock arrival came 25 ps earlier once routed. At SS the estimate put the mean clock
arrival 33 ps later than the routed tree (754.6 against 721.4 ps), while port 2's control registers moved only
7 ps (``u_axi2.ahead_q[2]`` 766.6 against 773.5 ps), which left them 52 ps after the mean. Hold at
global route (-49.1 ps at FF) already showed the miss, but that stage repairs nothing.

The router stopped after pass 8 with 1,652 markers, still losing 12 to 20% a pass, and the LVS shorts stand
where those markers stand.

Changes
-------

- Tree stage (``257df77``): the leaf nets of the registers that ``awready``, ``bvalid``, ``bid`` and ``bresp``
  reach through logic (9 nets, the write-address and B-channel registers of the three ports) are balanced to
  20 ps ahead of the mean, and hold at the AXI4 inputs is repaired against a minimum input delay lowered by
  60 ps.
- Global route stage (``4bb7014``, ``eec0217``): endpoints under 0 ps of hold at FF on global-route
  parasitics, and those from the AXI4 inputs under 10 ps, take one delay cell each inside the incremental
  route, with the ECO's setup guard (setup slack at least 2.5 times the cell's delay at FF; a smaller cell
  where the guard refuses the needed one). A first try at a 15 ps target for every endpoint would have added
  5,128 cells, and was stopped.
- Detailed route to pass 12 (``drt_end_iteration``).

Layout
------

``make signoff`` on commit ``eec0217`` built the top on the slice of slice-route-9 (its stages were up to date)
from synthesis on, since the stage settings changed, and then ran both sign-offs and the project's checks.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-11
     - top-route-12
   * - placement, setup at SS
     - -1.2 ps
     - -1.6 ps, 408 s
   * - after the tree's repair: setup at SS, hold at FF
     - -54.5 ps, +2.7 ps
     - -43.8 ps, +2.4 ps, 338 s
   * - global route overflow (router's table)
     - 6
     - 3
   * - global route, before the straight guides: setup at SS, hold at FF
     - -74.6 ps, -49.1 ps (-1.25 ns)
     - -129.7 ps, -24.9 ps (-0.65 ns)
   * - clamp enables, W outputs (router's wires), other (ps)
     - -63.4, -156.6, -55.2
     - -15.1, -175.8, -129.7 (``u_slice5``'s ``out_valid`` into port 2's lane gate enables)
   * - hold cells at global route
     -
     - 194; 4 endpoints left by the setup guard (``u_axi2.ahead_q[0..2]``, ``axi2_wvalid``)
   * - detailed route: markers after each pass
     - 45,676 / 18,062 / 16,883 / 5,283 / 3,323 / 2,688 / 2,148 / 1,884 / 1,652 (passes 0 to 8)
     - 44,275 / 17,022 / 15,335 / 3,703 / 2,390 / 1,830 / 1,673 / 1,544 / 1,322 / 1,133 / 685 / 538 / 406
       (passes 0 to 12), 117 minutes on 14 threads, 24.8 GB peak
   * - routed, before the ECO: setup at SS, hold at FF
     - -85.8 ps, -59.4 ps
     - -135.7 ps (-9.32 ns), -25.5 ps (-0.17 ns)
   * - ECO swaps to LVT for setup / for slew / to RVT for hold
     - 1,336 / 37 / 311
     - 1,107 / 46 / 151
   * - final: setup at SS, hold at FF
     - -39.8 ps, -59.4 ps (-1.04 ns)
     - -44.4 ps (-0.68 ns), -25.5 ps (-0.14 ns)
   * - cells (LVT share)
     - 63,247 (27.0%)
     - 63,327 (26.9%)

Of the 406 markers left, 320 stand at x = 80 to 90 um, y = 155 to 160 um, and 405 in the strip y = 150 to
165 um, where stream 1's bus to ``u_slice3`` leaves its band above port 0's lane 3, as in top-route-10 and -11
(206 end-of-line keep-out, 91 shorts).

The placement came out slightly differently from top-route-11's on the same placement script (setup -1.6
against -1.2 ps after placement), since its inputs changed with the stage settings. Setup at global route is
worse (-129.7 against -74.6 ps), on ``u_slice5``'s ``out_valid`` into port 2's lane gate enables, a class that
the added hold cells don't touch (they went in after that figure). The final setup, -44.4 ps, is 4.6 ps worse
than top-route-11's: the worst endpoints are again the stream 2 leg's ``in_ready``, ``full_q`` and ``read_q``
(``slice_enable[5]`` and the leg's read pointer), then port 2's lane gate enables.

Hold at FF is left on 9 endpoints, worst -25.8 ps at ``u_axi2.ahead_q[0]`` (``axi2_awready``). At global
route ``u_axi2.ahead_q[0..2]`` (setup slack 19 to 27 ps) and ``axi2_wvalid`` (40 ps) had too little setup
slack for any delay cell, ``u_axi2.aw_valid_q[0]`` got the 17 ps cell where it needed 23, and ``read_q`` got
cells that covered its global-route shortfall but not the routed one.

Sign-off
--------

``make signoff`` ran both sign-offs and the project's checks in 15,709 s, the top's build included
(``runs/top_route_12_make_signoff.txt``; the top's run in ``runs/top_route_12_signoff.txt``). The slice gave
SIGNOFF PASS. The top gave SIGNOFF OPEN with 22 checks passed, every miss on its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-10
     - top-route-11
     - top-route-12
   * - setup at SS: func, codec_off, output
     - -95.4 ps (36 endpoints)
     - -39.8 ps (37, -0.43 ns), -21.9 ps, -2.7 ps
     - -44.4 ps (35, -0.66 ns), -30.2 ps, -16.8 ps
   * - hold at FF, TT, SS
     - -46.9 ps (75 endpoints, -0.97 ns), -40.4 ps, -28.8 ps
     - -59.5 ps (56, -1.04 ns), -52.3 ps, -45.8 ps
     - -25.8 ps (9, -0.14 ns), -14.8 ps, met
   * - slew over 0.32 ns at SS, TT, FF
     - 32 pins, worst 0.363 ns at SS
     - 30, 6, 24 pins, worst 0.376 ns
     - 42, 13, 17 pins, worst 0.353 ns
   * - clocks
     - passed
     - port register skew 52.1 ps at SS on 3 registers
     - port register skew within 47.15 ps; clock pin slew 60.09 ps at TT on 2 pins
       (``config_hold[134]`` and one more, clk_ring) against 60 ps
   * - routing: markers, shorts
     - 72,953, 357
     - 1,660, 475
     - 406, 89
   * - drc
     - 14 rules
     - 118 markers of 10 rules
     - 36 markers of 7 rules
   * - lvs
     - 48 shorts
     - 83 shorts, one joining VDD and VSS
     - 33 shorts, one of them to VSS; none joins VDD and VSS
   * - ir: VDD, VSS
     - not judged, 3.29%
     - 5.83%, 3.29%
     - 5.42%, 3.37%

The AXI4 paths of the miss are mended: hold at FF falls from -59.5 to -25.8 ps and from 56 endpoints to 9, all
of them on ``axi2_awready`` into ``u_axi2.ahead_q``, ``read_q`` and ``aw_valid_q`` and on ``axi2_wvalid``,
which the global route stage left without a cell or with one too small. Port register skew passes at every corner.
The longer route took the router's markers from 1,652 to 406 and the LVS shorts from 83 to 33, with no short
between the supplies. What stays where the markers stand is the stream 1 band corner (x = 80 to 84 um,
y = 155 to 158 um) that every route of the revised top has shown.

Not mended, or worse than top-route-11:

- Setup: -44.4 against -39.8 ps on the same stream 2 leg class, -30.2 against -21.9 ps in codec_off
  (``u_steer0``'s read pointer into ``u_slice1``'s ``in_valid``), and output setup -16.8 against -2.7 ps
  (``u_axi0.aw_read_q[0]`` to ``axi0_awid``). This layout's global route was worse from the start (-129.7
  against -74.6 ps), on a placement that differed slightly.
- Clock pin slew at TT: 60.09 ps on two clk_ring register pins, against a limit of 60 ps (top-route-11: 50.07
  ps). The ring's leaf that drives them was not looked at.
- Slew: more pins over (42 at SS against 30), although the worst is lower.
- IR: VSS 3.37% against 3.29%; VDD 5.42% against 5.83%. The cause of both is still not found.

Project checks under ``make signoff``: scan flush, acceptance power cycle (4,282 s), threshold share, clamps,
reset fan-out, enables, UPF, top IR script and every bad input passed. The floorplan check held 24 of 25
items (91.7% under ``u_slice1``'s pins, as before). Flat timing failed:

.. list-table::
   :header-rows: 1

   * - flat timing
     - top-route-10
     - top-route-11
     - top-route-12
   * - setup at SS (func)
     -
     - -24.7 ps
     - -36.6 ps (``u_axi2.kind_q[3]`` into port 2's lane 6 gate enable)
   * - hold at FF
     - -47.0 ps
     - -56.9 ps
     - -23.9 ps (``axi2_awready`` into ``u_axi2.ahead_q[0]``)
   * - slice port skew over 47 ps
     - 8 of 18 groups, worst 63.1 ps
     - groups of all six slices, worst 72.4 ps
     - groups of five slices in func at SS (none of ``u_slice3``), worst 68.3 ps at ``u_slice5``'s
       ``out_ready``; at FF only ``u_slice4`` and ``u_slice5``'s ``out_ready`` (54.0 ps)
