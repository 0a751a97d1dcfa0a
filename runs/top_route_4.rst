top-route-4: the top of ``make signoff`` from an empty build folder
==================================================================

This run is the top's part of ``make signoff`` on commit ``4b6c694``. It was built in the same empty
build folder as slice-route-5 and reads that run's views. The top flow is the one of top-route-3, so
only the slice views differ. The top reached GDS and its hand-off views in 11,577 s (detailed route
7,183 s, final 333 s, GDS 76 s, views 118 s). The run was then stopped, when the time left was too short
for the top's sign-off. The top's sign-off and the project's own checks on its netlists did not run.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-3
     - top-route-4
   * - synthesis
     - 38,802 cells
     - 38,808 cells, 58 s
   * - placement
     - not compared
     - 947 s
   * - clock tree, after repair: setup at SS (ps)
     - -348.8 (TNS -212 ns)
     - -322.5 (TNS -181 ns), 928 s
   * - global route, after repair: setup at SS (ps)
     - -517.5 (TNS -687 ns)
     - -498.4 (TNS -685 ns), 1,827 s
   * - global route, after repair: hold at SS and FF (ps)
     - not compared, -53.7
     - -11.5, -35.4
   * - global route: clock pins over 60 ps, over 100 ps
     - 134, 42
     - 121, 25
   * - global route: registers more than 47 ps from the mean at SS
     - 518 of 9,479
     - 338 of 9,479
   * - global route: overflow, wire length
     - 0, 2.23 m
     - 160 (156 on M6), 2.21 m
   * - detailed route, pass 0
     - 20 minutes
     - 54 minutes, 39,838 violations, 23.4 GB peak
   * - detailed route, pass 1
     - 24 minutes, 12,078 markers left
     - 60 minutes, 11,189 violations left, 24.9 GB peak
   * - standard cells after global route
     - not compared
     - 59,178, 9,305.7 um2, LVT 18.3%

The worst path at global route starts at ``slice_enable[5]`` and ends at the output port ``scan_out[27]``
(-498.4 ps). Next come ``axi2_wready`` into the enables of ``u_axi2.u_skid_gate``'s clock-gate copies
(-411 ps). These are the classes named in top-route-3's record. On this machine the detailed route ran
about 2.7 times slower than in top-route-3.

Sign-off and own checks
-----------------------

``make signoff`` was started again on commit ``4b6c694`` in the same checkout and build folder. Every
stage up to the views of both levels was taken from the first start, since the content of its inputs had
not changed (slice views 7 s, top views 17 s). The script then ran the slice's sign-off again, the top's
sign-off with ``-j 8`` and the project's own checks beside it. The slice's sign-off gave the verdict of
slice-route-5 again (SIGNOFF FAIL on rtl alone, 2,411 s).

Results of the top's ``signoff run signoff/ptc_top.toml -j 8``, in every mode at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, equiv, coverage, rtl, gatesim, mutants, placement,
       crossings, grid, macros, parasitics, corners, exceptions, constrained, sdc, power, ir
     - passed
   * - slack
     - open: setup -517.4 ps at SS (``u_pwrctl.clamp_q[5]`` to a clock-gate enable in ``u_steer2``,
       6,055 of 24,376 endpoints, TNS -774 ns), output setup -360.8 ps (551 of 1,860 outputs), hold
       -15.9 ps at SS and -36.3 ps at FF (381 endpoints)
   * - electrical
     - open: 2,213 pins over the 0.32 ns slew limit at SS, worst 0.775 ns (``_36656_/A1``)
   * - clocks
     - open: clock slew up to 120 ps on 59 of 10,140 register clock pins at TT (at most 60), port
       registers up to 89 ps from the mean at SS (34 of 5,093 over 47 ps)
   * - routing
     - open: 34 of 38 rule items break in the router's markers (cut shorts on V2 and V3, corner spacing)
   * - lvs
     - open: 716 shorts
   * - drc
     - open: 14 rules break in 548 of the die's 2,738 windows (M4 bends and spacing, M5 spacing, M3 width)
   * - levels
     - failed: the slice's report in the same build folder says FAIL (rtl)
   * - record
     - failed: setup and hold moved by more than 2% of the period from the recorded top-route-3
       figures (-517 against -543 ps, -36 against -81 ps); ``runs/signoff.csv`` was not renewed

The verdict, after 14,396 s::

   SIGNOFF FAIL ptc_top (not signed off): 22 passed; failed: levels, record; open: routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The project's own checks ran beside it on the final netlists of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - ``check-flat-timing``
     - failed: setup -517.4 ps at SS in ``func``, hold -41.6 ps at FF, and port skew over 47 ps at
       every slice (worst 103.8 ps at ``u_slice4`` ``out_data[178]``)
     - 3,916
   * - ``check-flat-timing-bad``
     - passed (the bad input failed)
     - 895
   * - ``test-scan-flush``, ``test-scan-flush-bad``
     - passed
     - 679, 212
   * - ``test-acceptance`` (power cycle, and the two runs that must fail)
     - passed, 3 of 3
     - 3,384
   * - ``check-vt-slice``, ``check-vt-top``, ``check-vt-bad``
     - passed
     - 12, 21, 0
   * - ``check-clamps``, ``check-clamps-bad``
     - passed
     - 7, 7
   * - ``check-floorplan-slice``, ``check-floorplan-top`` and their bad inputs
     - passed
     - 7, 14
   * - ``top-ir``
     - passed the script; drop VDD 0.59%, VDDC 1.20%, VSS 1.14% against 1.9%
     - 609
   * - ``check-upf``, ``check-upf-bad``
     - passed
     - 20, 25

``make signoff`` thus ran to its end for the first time, in two starts: 18 steps passed and 3 failed
(the slice's sign-off, the top's sign-off and flat timing). The second start took 16,814 s, since the
top's sign-off shared the machine with a slice build (slice-route-6). Every sign-off miss above stands in
``signoff/pending``, and the flat timing miss under Open items in the README.
