slice-route-9: slice-route-7's slice rebuilt on a new machine
=============================================================

The build folder was empty, so ``make slice-views`` rebuilt the slice from its RTL to its hand-off
views on commit ``4ee45eb`` (the slice's RTL and flow are those of slice-route-7), and ``signoff run
signoff/ptc_slice.toml -j 4`` signed it off on commit ``77d5c38``. The top of top-route-11 is built on
these views.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-7
     - slice-route-9
   * - synthesized cells, placed cells, cell area
     - 50,173, 58,794, 9,216.1 um2
     - 50,173, 58,794, 9,216.1 um2
   * - global route, after repair: setup at SS, hold at FF (ps)
     - +13.5, +7.0
     - +13.5, +7.0
   * - detailed route
     - 49 min, 0 markers
     - 31 min, 0 markers
   * - routed, before the ECO: setup at SS, hold at FF (ps)
     - -15.5, +0.5
     - -19.0, +0.6
   * - ECO
     - 78 cells swapped for setup, 20 to RVT for hold
     - 60 cells swapped for setup, 14 to RVT for hold
   * - sign-off: setup at SS, hold at FF (ps)
     - +1.1, +4.2
     - +1.0, +4.0
   * - static IR drop at workload power (sign-off)
     - 0.385%
     - 0.385%
   * - power at TT
     - 43.53 mW
     - 43.52 mW

Every stage up to the global route gave the same figures as slice-route-7. The detailed route did not
(31 against 49 minutes, 3.5 ps worse setup before the ECO), and nothing in the flow or RTL had changed,
so the route depends on something outside the repository (the machine or the router's build); this was
not looked into further.

Sign-off (1,046 s to its last check)::

   SIGNOFF PASS ptc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: ``--record`` (``runs/signoff.csv`` keeps slice-route-7's figures).
