top-eco-2: the route ECO in the build, with clocks advanced at the slices' control registers
==========================================================================================

top-eco-1 (``runs/top_eco_1.rst``) showed the route ECO working on top-route-12's database but with two faults
of its rules: its delay cells stacked on port 2's write-address paths and cost them 110 ps of setup, and its
clock buffers on port 2's lane clock-gate enables moved the slice port skew to +89.3 ps. This run puts the
ECO into the build (the final stage reads ``5_4_eco_route.odb``) with its rules changed, and runs ``make
signoff`` on the result (commit ``2992605``, whose build inputs are those of ``bd8f576``).

What changed in the ECO
-----------------------

- Clock advance. ``slice_enable[5]``, ``slice_rst_n[5]``, ``out_ready[5]`` and ``out_ready[4]`` launch into
  the slices' control ports 50 to 68 ps later than the slices capture (flat timing of top-eco-1, whose clocks
  at these registers are top-route-12's), and ``slice_enable[5]`` starts the worst setup path, through
  ``u_slice5``'s ``in_ready`` into the stream 2 leg. Each sits on a net driven by the last of two balance
  buffers; its clock pin moves to the net between them, where the setup slack at its data pin at SS and the
  hold slack of its own paths to loads other than scan inputs at FF leave 15 ps over the earlier clock.
- Clock buffers for setup are left out at registers whose data cone reaches a top port or a slice's pin.
- Delay cells: the site's setup slack at SS must be 3 times the cell's delay at FF and 25 ps more (was 2.5
  times); the worst setup slack through the driver of the site's net, whose every load the reroute moves, must
  be 25 ps; the cell is sized for the endpoint's whole need, and a later round adds none on a path that already
  runs through an added cell (two rounds, was four).
- Up to six route attempts (was four).

What the ECO did
----------------

On top-route-12's database at the ECO stage (``make signoff``, stage ``5_4_eco_route``, 5,138 s):

- clock pins moved to a nearer leaf buffer: ``config_hold[133]`` and ``[134]`` (77 um to 3 um) and
  ``u_ring.shift_q[74]`` (46 um to 5 um), as in top-eco-1;
- clock advance: all four registers moved, ``slice_enable[5]`` and ``slice_rst_n[5]`` 62.6 ps earlier at SS
  (30.3 ps at FF), ``out_ready[5]`` and ``out_ready[4]`` 37.4 ps earlier (18.7 ps at FF)
  (``reports/eco_route_clock_advance.txt``). In OpenSTA at TT on the final database they read 15.9 and
  11.4 ps of clock slew;
- no clock buffer: of the setup-failing registers, 13 reach a slice's pin and 7 a top port;
- 18 delay cells (17 in the first round, 1 in the second), none on a path that had one. The guard left
  ``u_axi2.ahead_q[0..2]``, ``axi2_wvalid`` (-25.5 to -20.9 ps at FF) and ``aw_valid_q[0]`` (-6.5 ps): their
  sites hang on the awready port buffer's net, whose worst setup slack is 3.3 ps;
- 43 nets rerouted. The route ran four times in sessions of their own: the first three stopped on DRT-1231 at
  the scan-enable pins of ``u_axi0.nonzero_q[13]``, ``u_axi1.g_lane[2].g_entry[2].data_n_q[63]`` and
  ``u_axi1.g_lane[1].g_entry[1].data_n_q[20]``, the same three pins as in top-eco-1, so that the fault repeats
  and its cause lies in the database, not in the edits; the fourth ended pass 12 with 419 markers (406
  before), 392 of them in the west band of top-route-12 and 13 each near x = 500 and x = 100 to 150 um,
  y = 100 to 150 um.

Before the reroute, with the changed nets unextracted, setup at SS read -36.6 ps (-44.4 ps before the ECO)
and hold at FF -25.5 ps (total -97.2 ps against -135.3 ps).

Result
------

Flow's timing reports on the final database (``make top-final``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-eco-1
     - top-eco-2
   * - setup at SS
     - -44.4 ps (``slice_enable[5]`` into the stream 2 leg)
     - -63.9 ps
     - -36.6 ps (-0.52 ns), ``u_axi2.kind_q[3]`` into ``g_lane[6].g_entry[2]``'s clock-gate enable
   * - hold at FF
     - -25.5 ps (9 endpoints)
     - +1.2 ps
     - -25.8 ps (6 endpoints, -0.10 ns), ``axi2_awready`` into ``u_axi2.ahead_q[0]``
   * - router's markers after pass 12
     - 406
     - 425
     - 419

``make check-flat-timing`` on the final netlists (under ``make signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-eco-2
   * - setup at SS, func
     - -36.6 ps
     - -36.6 ps (the lane enable above)
   * - setup at SS, codec_off
     - not recorded
     - -15.0 ps (``axi2_wready`` into ``u_axi2.g_lane[2].read_select_q[1]``)
   * - hold at FF
     - -23.9 ps
     - -22.9 ps in func and codec_off, -8.8 ps in shift (``axi2_awready`` into ``u_axi2.ahead_q[0]``)
   * - slice port skew over 47 ps
     - port groups of five slices, worst -68.3 ps (``u_slice5``'s ``out_ready``)
     - 6 of 18 port groups in five slices (func at SS), worst +58.5 ps (``u_slice5``'s ``out_data[21]`` into
       ``u_axi2.nonzero_q[34]``); ``u_slice5``'s ``out_ready`` -21.8 ps, ``rst_n`` +32.6 ps

``make signoff`` (``runs/top_eco_2_make_signoff.txt``, wall time 12,524 s; the slice's sign-off passed and
its views were unchanged): 23 steps passed, flat timing and the floorplan check failed (the floorplan check's
one miss, 91.7% of a 5 um window under ``u_slice1``'s pins, is top-route-12's, since placement did not run
again). The top's sign-off, run with ``--record`` (``runs/top_eco_2_signoff.txt``, 6,575 s), gives SIGNOFF
OPEN with 23 checks passed; ``record`` wrote 18 figures to ``runs/signoff.csv`` and is not applicable in
that run.

.. list-table::
   :header-rows: 1

   * - item
     - top-route-12
     - top-eco-2
   * - setup at SS, func
     - -44.4 ps (35 endpoints, -0.66 ns)
     - -36.6 ps (60 endpoints, -0.50 ns), ``u_axi2.kind_q[3]`` into port 2's lane 6 clock-gate enable
   * - setup at SS, codec_off
     - -30.2 ps
     - -30.4 ps (9 endpoints), ``u_steer0``'s read pointer into ``u_slice1``'s ``in_valid``
   * - output setup at SS
     - -16.8 ps at ``axi0_awid``
     - -16.8 ps at ``axi0_awid``
   * - hold at TT and FF, every mode
     - -14.8 ps, -25.8 ps (9 endpoints)
     - -15.2 ps, -25.8 ps (6 endpoints, -0.10 ns), ``axi2_awready`` into ``u_axi2.ahead_q[0]``
   * - clocks
     - clock pin slew 60.09 ps at TT (open)
     - passed: clock pin slew 57.2 ps at TT (``u_axi2.g_lane[6].tile_from_q[0]``), port register skew
       45.9 ps at SS against 47.15 ps
   * - slew over 0.32 ns at SS, TT, FF
     - 42, 13, 17 pins, worst 0.353 ns
     - unchanged
   * - routing, drc, lvs
     - 406 markers (89 shorts), 36, 33 shorts
     - 419 markers (93 shorts), 36, 36 shorts; of the router's shorts one joins VSS to a signal net, none VDD
       to VSS
   * - ir
     - VDD 5.42%, VSS 3.37%
     - unchanged

Against top-route-10, whose figures the layout repairs must not fall below: setup -36.6 ps (-39.8 ps), hold
at FF -25.8 ps (-46.9 ps), the clocks check passes as it did, flat hold -22.9 ps (-47.0 ps), flat slice port
skew 58.5 ps on 6 groups (63.1 ps on 8 of 18), LVS 36 shorts (48) with none between VDD and VSS, worst slew
0.353 ns (0.363 ns). The router's markers (419 against 1,660) and drc (36 against 118) keep their gains.

What is left and why
--------------------

- Setup. The worst endpoints are port 2's lane clock-gate enables, which capture from ``u_slice5``'s and
  ``u_slice4``'s ``out_valid`` and ``out_kind`` and from ``u_axi2.kind_q[3]``; a later clock there moves the
  slice output port skew, which flat timing already finds at +52.6 ps on ``u_slice4``'s ``out_kind[0]``.
  codec_off's ``u_steer0`` read pointer into ``u_slice1``'s ``in_valid`` and output setup at ``axi0_awid`` were
  not worked on.
- Hold. The six endpoints are port 2's AXI4 inputs. Their sites hang on the port buffers' nets, which the
  guard refuses: the awready buffer's net (13 pins) carries the setup path into ``aw_read_q`` at 3.3 ps, the
  wready buffer's at -10.7 ps. In an OpenSTA session on the ECO stage's database (changed nets unextracted),
  one HB4 in front of the four awready selects' inputs took ``ahead_q[1]``, ``ahead_q[2]`` and ``axi2_wvalid``
  from -21.5 to -20.9 ps to +0.8 to +1.4 ps at FF and raised the buffer's setup slack from 3.3 to 10.0 ps,
  since the buffer drives three loads fewer; ``ahead_q[0]`` stayed at -23.6 ps through the wready select, and
  ``aw_valid_q[0]`` at -8.3 ps. One cell for all of a net's hold loads is the next rule to try.
- The route's DRT-1231 stops cost about 40 minutes in three attempts, on the same three scan-enable pins as
  in top-eco-1; those nets could lose their wiring and get their guides back before the first attempt.
- Flat slice port skew over 47 ps remains at ``u_slice0`` and ``u_slice1``'s ``out_valid`` (-49.7, -51.6
  ps), ``u_slice2``'s ``in_data[387]`` (-50.5 ps, launched by ``u_steer1.u_input.read_q[6]``), ``u_slice4``'s
  ``in_valid`` (+47.2 ps) and ``out_kind[0]`` (+52.6 ps), and ``u_slice5``'s ``out_data[21]`` (+58.5 ps).
